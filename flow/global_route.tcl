# Global routing
source $::env(FLOW_DIR)/common.tcl
load_stage cts
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set block [ord::get_db_block]
set_dont_use {sg13g2_sighold sg13g2_lgcp_1 sg13g2_dfrbp_2 sg13g2_sdfrbp_2}

# Route on the flow's threads
set_thread_count $::env(THREADS)

# Set routing layers
# Signals and clocks take Metal2 to TopMetal1, with Metal1 only inside the cells' pins.
# TopMetal2 belongs to the chip.
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1

# Reduce layer capacity
# Metal2 carries most pin access and crowds detailed routing, so the global router keeps
# it two thirds free and Metal3 half free. Metal4 and Metal5 lose 15%.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# Keep TopMetal1 whole
# Over the SRAM column TopMetal1 is the only layer that runs north to south. A 7.2 um gcell
# there holds two of its wires, and the router rounded any reduction of that down to one,
# so that about 110 wires could cross each bank where 200 to 280 were wanted. The supply
# straps stay blocked without a reduction.
set_global_routing_layer_adjustment TopMetal1 0.0

# Route
set report_dir $build_dir/global_route
file mkdir $report_dir
global_route -congestion_report_file $report_dir/congestion.rpt -verbose
estimate_parasitics -global_routing
report_group_slack
report_worst_slack -min

# Repair antennas
# The diodes keep a margin below the allowed ratios, since detailed routes come out
# longer than global ones.
repair_antennas sg13g2_antennanp -ratio_margin 30
check_antennas -report_file $report_dir/antenna.rpt
global_connect

# Hold the core reset tree
# Repair buffered the tree's nets that cross the SRAM column, and legalizing moved the
# buffers that landed over the macros to the column's edges, so that one reset path
# passed about 60 buffers. The tree of detailed placement already keeps its nets within
# the kit's limits, so its nets are kept from repair here.
set held {}
set pending [list [[[$block findInst u_core_reset_sync.u_stage2] findITerm Q] getNet]]
while {[llength $pending]} {
    set pending [lassign $pending net]
    lappend held $net
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [regexp {^sg13g2_(buf|inv|nor2)_} [[$inst getMaster] getName]]} {
            lappend pending [[$inst getFirstOutput] getNet]
        }
    }
}
set held [lsort -unique $held]
foreach net $held {
    $net setDoNotTouch 1
}
puts "flow: [llength $held] core reset tree nets held"

# Repair timing on global routes
# Setup is repaired at the slow corner and hold at the fast one, both loaded. Hold keeps
# the margin of the tree stage for the SRAM write pins.
global_route -start_incremental
estimate_parasitics -global_routing
repair_design
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 0.1
global_connect
foreach net $held {
    $net setDoNotTouch 0
}

# Legalize and route the changes
join_channels
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $report_dir/congestion_final.rpt
global_connect

# Report
check_supplies
estimate_parasitics -global_routing
report_group_slack
report_worst_slack -min
report_clock_latency
report_design_area

save_stage global_route
