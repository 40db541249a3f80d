#!/usr/bin/env bash
# Four-state reset check in Poppy
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/four_state}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
mkdir -p "$build"

# List the sources
{
  echo "$root/rtl/ddc_pkg.sv"
  ls "$root"/rtl/*.sv | grep -v '/ddc_pkg.sv$'
  echo "$sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v"
  echo "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  echo "$cells/sg13g2_udp.v"
  echo "$cells/sg13g2_stdcell.v"
  echo "$root/tools/four_state/four_state_tb.sv"
} > "$build/files.f"

# Run from unknown flops and check the outputs
echo "four_state: simulating $(wc -l < "$build/files.f") files"
cd "$build"
set +e
poppy sim -f "$build/files.f" --top four_state_tb --seed 1 "$@" 2>&1 | tee "$build/sim.log"
status=${PIPESTATUS[0]}
set -e
if [ "$status" -ne 0 ] || ! grep -q "FOUR-STATE PASS" "$build/sim.log"; then
  echo "four_state: FAIL"
  exit 1
fi
echo "four_state: PASS"
