#!/bin/sh
# Run the lane front-end unit tests

set -e

root=$(cd "$(dirname "$0")/../.." && pwd)
build="${FRONT_BUILD:-$root/build/front/unit}"
cells="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog"
mkdir -p "$build"

status=0

run_bench() {
  name=$1
  shift
  echo "== $name"
  verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
    --top-module "$name" -Mdir "$build/$name" -o "$name" "$@" > "$build/$name.build.log" 2>&1 \
    || { echo "build of $name failed, see $build/$name.build.log"; status=1; return; }
  "$build/$name/$name" +cases="$build" | tee "$build/$name.log"
  grep -q " 0 failed" "$build/$name.log" || status=1
}

# Lane write side, elastic buffer and deskew
run_bench front_lane_tb \
  "$root/tests/unit/sim_flop_reset.sv" \
  "$root/rtl/sync_2ff.sv" "$root/rtl/reset_sync.sv" \
  "$root/rtl/lane_input.sv" "$root/rtl/elastic_buffer.sv" "$root/rtl/clock_gate.sv" "$root/rtl/deskew.sv" \
  "$root/tests/unit/front_lane_tb.sv" \
  "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v"

# Deskew against release 1.3, and the same bench on two broken copies
sh "$root/tests/unit/run_deskew.sh" || status=1
sh "$root/tests/unit/run_deskew.sh" bad || status=1

# Demodulator and halfbands against the model
echo "== model cases"
python3 "$root/tests/unit/front_filter_cases.py" "$build" || status=1
run_bench front_filter_tb \
  "$root/tests/unit/sim_flop_reset.sv" "$root/rtl/ddc_pkg.sv" \
  "$root/rtl/clock_gate.sv" "$root/rtl/polyphase_demod.sv" "$root/rtl/halfband_front.sv" \
  "$root/tests/unit/front_filter_tb.sv" \
  "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v"

exit $status
