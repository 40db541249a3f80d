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

# Hold repair on routed layouts
# laypnr's repair pads hold ends that already meet the margin once coupling is extracted.
# The ECO stage repairs only the ends under its margin.
export HOLD_REPAIR_OPTIONS := -hold_missed_only

# Antenna repair in detailed routing
# laypnr's router may cure an antenna violation with a diode, which it places and fences
# where the long wire runs, and so put two into an SRAM channel. Metal bridges alone leave
# the channels to their own cells.
export DETAIL_ROUTE_OPTIONS := -bridge_antennas
