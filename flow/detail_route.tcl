# Detailed routing
source $::env(FLOW_DIR)/common.tcl
load_stage global_route
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)

# Route on 8 threads
set_thread_count 8
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1

# Route
# The router follows the guides kept in the database by global routing, and cures
# antenna violations at its end. The tool settings have it cure them with metal alone,
# because a diode of its own was placed and fenced in an SRAM channel.
set report_dir $build_dir/detail_route
file mkdir $report_dir
detailed_route -output_drc $report_dir/drc.rpt -bottom_routing_layer Metal2 -top_routing_layer TopMetal1 -verbose 1 {*}$::env(DETAIL_ROUTE_OPTIONS)

# Check wiring and antennas
set violations [detailed_route_num_drvs]
puts "flow: $violations routing violations left"
check_antennas -report_file $report_dir/antenna.rpt
global_connect

# Save before extraction
# Extraction drops the router's patches, so the layout is written first.
save_stage detail_route
write_verilog $build_dir/detail_route/$design.v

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

# Time on extracted wires
report_group_slack
report_worst_slack -min
report_clock_latency
if {$violations > 0} {
    error "flow: detailed routing left $violations violations"
}
