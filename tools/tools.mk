# Tool commands
# gatesyn synthesizes, laypnr places and routes, eqcheck proves equivalence and poppy
# simulates. The flow's own scripts name none of them.

SYNTH_RUN = gatesyn --run-record $(SYNTH_DIR)/run.json tools/synth.tcl
UNIT_AREA_RUN = gatesyn tools/unit_area.tcl
PNR_RUN = laypnr -exit
REF_RUN = gatesyn ref
EQUIV_RUN = tools/eqcheck.sh
SIM_RUN = poppy sim

TOOL_VERSIONS = gatesyn --version; laypnr -version; eqcheck --version; poppy --version
