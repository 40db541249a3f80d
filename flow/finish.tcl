# Fill, final checks and layout output
source $::env(FLOW_DIR)/common.tcl
load_stage eco
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set block [ord::get_db_block]
set report_dir $build_dir/final
file mkdir $report_dir

# Fill empty sites
# Plain fill cells only, since the kit's decap cells break rule M1.b.
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $fill_cells
global_connect
check_placement -verbose

# Check routing, antennas and supplies
set routing_faults [check_wiring]
drt::check_drc -output_file $report_dir/drc.rpt
set antenna_faults [check_antennas -report_file $report_dir/antenna.rpt]
check_supplies
puts "flow: $routing_faults wiring faults, $antenna_faults antenna faults"

# Write layout and netlists
# The DEF is what sign-off reads. Extraction below drops the router's patches, so the
# layout is written first.
save_stage final
write_verilog -remove_cells $fill_cells $report_dir/$design.v
write_verilog -remove_cells $fill_cells -include_pwr_gnd $report_dir/${design}_power.v

# Extract parasitics
# Capacitance is scaled by 1.12 for the slow corner and 0.88 for the fast one, the spread
# of the kit's extraction corners around these nominal rules.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
write_spef $report_dir/$design.spef
set spef [open $report_dir/$design.spef]
set nominal [read $spef]
close $spef
foreach {corner scale} {slow 1.12 fast 0.88} {
    regsub {\*C_UNIT 1 PF} $nominal "*C_UNIT $scale PF" scaled
    set spef [open $report_dir/${design}_$corner.spef w]
    puts -nonewline $spef $scaled
    close $spef
    read_spef -corner $corner $report_dir/${design}_$corner.spef
}
unset nominal scaled

# Report final timing
report_group_slack
report_worst_slack -min
report_clock_latency
report_design_area

# Fail on faults
if {$routing_faults || $antenna_faults} {
    error "flow: the final layout has $routing_faults wiring and $antenna_faults antenna faults"
}
