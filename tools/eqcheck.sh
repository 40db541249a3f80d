#!/bin/bash
# Equivalence of a layout netlist to the RTL
set -euo pipefail
netlist=$1
design=${DESIGN:-chubut_ddc}
threads=${THREADS:-4}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
stdcell_lib=$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
sram_lib=$kit/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib

# Work in the real folder
# eqcheck refuses paths through a symbolic link and inputs in its own folder, so the
# job runs in the resolved build folder with its inputs one folder below.
work=$(readlink -f "$(dirname "$netlist")/..")/equivalence
rm -rf "$work"
mkdir -p "$work/inputs"
echo "equivalence: working in $work"

# Write the reference without scan outputs
gatesyn ref --top "$design" --lib "$stdcell_lib" --lib "$sram_lib" --remove-port scan_out \
    --threads "$threads" -o "$work/inputs/reference.v" $RTL_FILES > "$work/reference.log" 2>&1 \
    || { tail -20 "$work/reference.log"; exit 1; }

# Copy the netlist without scan outputs
python3 - "$netlist" "$work/inputs/netlist.v" <<'PYTHON'
import re, sys
text = open(sys.argv[1]).read()
head, body = text.split(");", 1)
head = re.sub(r",\s*scan_out\b", "", head)
body = re.sub(r"\boutput\s+(\[7:0\]\s+)?scan_out\s*;", r"wire \1scan_out;", body, count=1)
open(sys.argv[2], "w").write(head + ");" + body)
PYTHON
cp -r "$(readlink -f "$SYNTH_DIR")/stages" "$work/inputs/stages"

# Run the proof
sed -e "s|@DESIGN@|$design|" -e "s|@STDCELL_LIB@|$stdcell_lib|" -e "s|@SRAM_LIB@|$sram_lib|" \
    -e "s|@THREADS@|$threads|" tools/eqcheck.yaml > "$work/job.yaml"
cd "$work"
echo "equivalence: proving $(basename "$netlist") against the RTL"
set +e
eqcheck --config job.yaml > run.log 2>&1
status=$?
set -e
tail -5 run.log
case $status in
    0) echo "equivalence: equal" ;;
    1) echo "equivalence: NOT equal" ;;
    *) echo "equivalence: no answer (exit $status)" ;;
esac
exit $status
