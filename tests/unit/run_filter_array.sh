#!/bin/sh
# Run the filter array unit test at 16, 24 and 32 taps
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
build="$root/build/array"
sram="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
cells="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog"
mkdir -p "$build"

status=0
for taps in ${TAPS:-16 24 32}; do
  echo "building the filter array test at $taps taps"
  verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
    +define+FUNCTIONAL \
    --top-module filter_array_tb -GFINAL_TAPS="$taps" \
    --Mdir "$build/obj_$taps" \
    "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" \
    "$root/rtl/ddc_pkg.sv" "$root/rtl/array_schedule_pkg.sv" "$root/rtl/clock_gate.sv" \
    "$root/rtl/sram_64x64.sv" "$root/rtl/array_unit.sv" "$root/rtl/write_queue.sv" \
    "$root/rtl/filter_array.sv" \
    "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v" \
    "$root/tests/unit/filter_array_tb.sv" > "$build/build_$taps.log" 2>&1 || {
      tail -30 "$build/build_$taps.log"
      echo "build failed at $taps taps"
      status=1
      continue
    }
  echo "running the filter array test at $taps taps"
  "$build/obj_$taps/Vfilter_array_tb" | tee "$build/run_$taps.log"
  if ! grep -Eq '^[0-9]+ passed, 0 failed$' "$build/run_$taps.log"; then
    status=1
  fi
done
exit $status
