# Repair and detailed placement
source $::env(FLOW_DIR)/common.tcl
load_stage scan_stitch
read_constraints $::env(SDC_FILE)
set block [ord::get_db_block]

# Repair slew, load and fanout
# The kit's cells allow a fanout of 8, which also builds the scan enable tree.
set_dont_use {sg13g2_sighold sg13g2_lgcp_1 sg13g2_dfrbp_2 sg13g2_sdfrbp_2}
set_max_fanout 8 [current_design]
estimate_parasitics -placement
repair_design
global_connect

# Repair setup
repair_timing -setup -repair_tns 100
global_connect

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose

# Check the placed design
check_macros
check_supplies
estimate_parasitics -placement
check_constraints
report_group_slack
report_design_area

# Save netlist and layout
save_stage place
write_def $build_dir/place/placed.def
write_verilog $build_dir/place/$design.v
