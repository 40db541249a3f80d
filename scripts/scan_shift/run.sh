#!/usr/bin/env bash
# Scan shift simulation of the routed netlist
set -euo pipefail
netlist=$1
layout=$2
work=$3
stitch_log=${4:-}
here=$(cd "$(dirname "$0")" && pwd)
mkdir -p "$work"

# Make cell models from the typical Liberty file
# The kit's own flop models leave delayed_RESET_B undriven in Verilator, which ignores
# their timing checks, so the cells are taken from their Liberty functions instead.
# That leaves the clock gate out, and the project's own model of it stands in.
echo "scan: cell models from Liberty"
yosys -q -p "read_liberty -ignore_miss_func $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib; write_verilog -noattr $work/cells.v"

# Trace the chains in the layout
python3 "$here/chains.py" "$layout" "$work/chains.svh" ${stitch_log:+--stitch-log "$stitch_log"}

# Build and run
# The SRAM's own behavioural model stands in for the macro. Its enable is held low in
# this mode, and its outputs reach only functional data inputs.
echo "scan: building the simulation"
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
verilator --binary --timing -j 8 -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN --x-initial unique \
  --top-module scan_shift_tb -Mdir "$work/obj" -I"$work" \
  "$here/scan_shift_tb.sv" "$netlist" "$work/cells.v" "$here/../../tests/unit/sim_clock_gate.sv" \
  "$sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  > "$work/build.log" 2>&1 || { tail -30 "$work/build.log"; exit 1; }
echo "scan: running"
"$work/obj/Vscan_shift_tb" +verilator+rand+reset+2
