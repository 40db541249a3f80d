# Global placement
source $::env(FLOW_DIR)/common.tcl
load_stage power_grid
read_constraints $::env(SDC_FILE)

# Place timing driven
# Both corners are loaded, so the placer weighs nets by slow corner setup slack.
set_dont_use {sg13g2_sighold sg13g2_lgcp_1 sg13g2_dfrbp_2 sg13g2_sdfrbp_2}
global_placement -timing_driven -density 0.60 -pad_left 1 -pad_right 1

# Clear the channels
# The placer keeps each channel's cells inside its fence but lets other cells spread into
# it. Legalizing moves those out, as far as the channel's ends, so it is done here, ahead
# of repair, which then sees where they really stand.
detailed_placement
estimate_parasitics -placement
report_group_slack

save_stage global_place
