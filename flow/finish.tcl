# Fill, final checks and layout output
source $::env(FLOW_DIR)/common.tcl
load_stage eco
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set block [ord::get_db_block]
set report_dir $build_dir/final
file mkdir $report_dir
set_dont_use {sg13g2_sighold sg13g2_lgcp_1 sg13g2_dfrbp_2 sg13g2_sdfrbp_2}
set_thread_count 8
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1

# Record each net's pins and places
proc net_pins {} {
    set pins [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ni {POWER GROUND}} {
            dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] {
                list [[$iterm getInst] getName] [[$iterm getInst] getLocation] [[$iterm getInst] getOrient]
            }]]
        }
    }
    return $pins
}

# Repair slew after the repair's rerouting
# Rerouting the nets that repair changed also moves some of their neighbours, and a few
# of those went round the SRAM column instead of over it, past the slew limit. The
# rerouted layout's parasitics are read, those nets are buffered, and only the nets that
# changed are routed again. Repair keeps no margin here, since every net that it changes
# can move more neighbours. Extraction would drop the router's patches, so this is done
# on the saved layout rather than in the repair stage. A slew buffer can land on a timed
# path: three of them on the core reset tree once took a clock gate's enable to -0.056 ns
# at sign-off, so setup is repaired on the same parasitics, with 0.05 ns in hand for the
# difference between the flow's timer and sign-off's on the rerouted nets.
foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/eco/repaired_$corner.spef
}
report_check_types -max_slew -max_capacitance -violators
set before [net_pins]
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0.05 -repair_tns 100
global_connect
join_channels
detailed_placement
check_placement -verbose
set changed 0
dict for {name pins} [net_pins] {
    if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        incr changed
    }
}
global_route -end_incremental
puts "flow: $changed nets changed by slew repair"
if {$changed} {
    detailed_route -output_drc $report_dir/route_drc.rpt -bottom_routing_layer Metal2 -top_routing_layer TopMetal1 -verbose 1 {*}$::env(DETAIL_ROUTE_OPTIONS)
    puts "flow: [detailed_route_num_drvs] routing violations left"
}
global_connect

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
# The constraints are read again, so that port budgets count from the extracted tree.
read_constraints $::env(SDC_FILE)
report_group_slack
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators
report_clock_latency
report_design_area

# Fail on faults
if {$routing_faults || $antenna_faults} {
    error "flow: the final layout has $routing_faults wiring and $antenna_faults antenna faults"
}
