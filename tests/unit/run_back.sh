#!/bin/sh
# Build and run the unit tests of the NCO mixer, LMS canceller, framer and register file
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
build="$root/build/back"
mkdir -p "$build"
total_passed=0
total_failed=0

run_unit() {
  name=$1
  shift
  echo "== $name: building"
  if ! verilator --binary --timing -Wno-fatal -Wno-WIDTH -Wno-lint --top-module "${name}_tb" \
       -Mdir "$build/$name" "$@" "$root/tests/unit/${name}_tb.sv" > "$build/$name.build.log" 2>&1; then
    echo "== $name: build failed, see $build/$name.build.log"
    total_failed=$((total_failed + 1))
    return
  fi
  echo "== $name: running"
  "$build/$name/V${name}_tb" > "$build/$name.log" 2>&1
  grep -v '^- ' "$build/$name.log"
  summary=$(grep -E "^$name: [0-9]+ passed, [0-9]+ failed" "$build/$name.log" | tail -1)
  if [ -z "$summary" ]; then
    echo "== $name: no result line"
    total_failed=$((total_failed + 1))
    return
  fi
  passed=$(echo "$summary" | sed -E 's/.*: ([0-9]+) passed.*/\1/')
  failed=$(echo "$summary" | sed -E 's/.* ([0-9]+) failed.*/\1/')
  total_passed=$((total_passed + passed))
  total_failed=$((total_failed + failed))
}

rtl="$root/rtl"
run_unit nco "$rtl/ddc_pkg.sv" "$rtl/sine_table.sv" "$rtl/pipelined_multiplier.sv" "$rtl/clock_gate.sv" "$rtl/nco_mixer.sv" \
  "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v" "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v"
run_unit lms "$rtl/ddc_pkg.sv" "$rtl/sine_table.sv" "$rtl/pipelined_multiplier.sv" "$rtl/clock_gate.sv" "$rtl/phase_centre.sv" \
  "$rtl/lms_canceller.sv" \
  "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v" "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v"
run_unit framer "$rtl/clock_gate.sv" "$rtl/framer.sv" \
  "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v" "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v"
run_unit axi "$rtl/ddc_pkg.sv" "$rtl/clock_gate.sv" "$rtl/axi_regs.sv" \
  "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v" "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v"

echo "$total_passed passed, $total_failed failed"
[ "$total_failed" -eq 0 ]
