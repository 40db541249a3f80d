# Timing repair on the routed layout
source $::env(FLOW_DIR)/common.tcl
load_stage detail_route
set ::clock_tree_built 1
set_mode func
read_constraints $::env(SDC_FILE)
set block [ord::get_db_block]
set_dont_use {sg13g2_sighold sg13g2_lgcp_1 sg13g2_dfrbp_2 sg13g2_sdfrbp_2}
set_thread_count 8
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1
set report_dir $build_dir/eco
file mkdir $report_dir
set rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

# Read a layout's parasitics into both corners of both modes
# Capacitance is scaled by 1.12 for the slow corner and 0.88 for the fast one, the spread
# of the kit's extraction corners around these nominal rules.
proc read_extracted {name} {
    extract_parasitics -ext_model_file $::rules
    write_spef $::report_dir/$name.spef
    set spef [open $::report_dir/$name.spef]
    set nominal [read $spef]
    close $spef
    foreach {corner scale} {slow 1.12 fast 0.88} {
        regsub {\*C_UNIT 1 PF} $nominal "*C_UNIT $scale PF" scaled
        set spef [open $::report_dir/${name}_$corner.spef w]
        puts -nonewline $spef $scaled
        close $spef
        read_spef -corner $corner $::report_dir/${name}_$corner.spef
        read_spef -corner shift_$corner $::report_dir/${name}_$corner.spef
    }

    # Read the constraints again on the extracted tree
    # Port budgets count from the tree's mean arrival, taken when the constraints are
    # read. Read before the parasitics, they came out 45 ps optimistic at the lane ports.
    set_mode shift
    read_constraints [file dirname $::env(SDC_FILE)]/shift.sdc
    set_mode func
    read_constraints $::env(SDC_FILE)
}

# Record each net's pins and places
proc net_pins {} {
    set pins [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] {
            list [[$iterm getInst] getName] [[$iterm getMTerm] getName] [[$iterm getInst] getLocation] \
                [[$iterm getInst] getOrient]
        }]]
    }
    return $pins
}

# Load shift mode
read_shift_mode
set_mode func

# Time the routed layout
define_process_corner -ext_model_index 0 X
read_extracted routed
report_group_slack
report_worst_slack -min
set before [net_pins]

# Repair slew, setup and hold
# Hold keeps the tree stage's margin for the SRAM write pins. On extracted wires the
# repair also padded ends that already met the margin, about 1,100 buffers on scan and
# data inputs with 0.1 to 0.2 ns in hand, against 114 for the ends that missed it. The
# tool settings hold that padding off.
global_route -start_incremental
repair_design
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 0.1 {*}$::env(HOLD_REPAIR_OPTIONS)
global_connect

# Repair hold in shift mode
set_mode shift
report_worst_slack -min
repair_timing -hold -hold_margin 0.05 {*}$::env(HOLD_REPAIR_OPTIONS)
report_worst_slack -min
set_mode func
global_connect

# Legalize the new and resized cells
join_channels
detailed_placement
check_placement -verbose

# Reroute the changed nets
# A net whose pins changed or moved loses its wires, and global routing then gives it new
# guides for the detailed router.
set after [net_pins]
set changed 0
dict for {name pins} $after {
    if {[dict exists $before $name] && [dict get $before $name] eq $pins} {
        continue
    }
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    incr changed
}
global_route -end_incremental
puts "flow: $changed nets changed by repair"
set violations 0
if {$changed} {
    detailed_route -output_drc $report_dir/drc.rpt -bottom_routing_layer Metal2 -top_routing_layer TopMetal1 -verbose 1 {*}$::env(DETAIL_ROUTE_OPTIONS)
    set violations [detailed_route_num_drvs]
}

# Route again from the wires while violations fall
# A call ends once its count stops falling, and a further call goes on from its wires.
# On a layout that one call left with 391 violations, a second call closed in 48 s.
set calls 1
while {$violations > 0 && $calls < 3} {
    detailed_route -output_drc $report_dir/drc.rpt -bottom_routing_layer Metal2 -top_routing_layer TopMetal1 -verbose 1 {*}$::env(DETAIL_ROUTE_OPTIONS)
    set left [detailed_route_num_drvs]
    incr calls
    puts "flow: detailed routing call $calls left $left violations"
    if {$left >= $violations} {
        set violations $left
        break
    }
    set violations $left
}
puts "flow: $violations routing violations left"
check_antennas -report_file $report_dir/antenna.rpt
global_connect

# Save before extraction
save_stage eco

# Time the repaired layout in both modes
read_extracted repaired
report_group_slack
report_worst_slack -min
set_mode shift
puts "timing: shift mode"
report_worst_slack -min
set_mode func
if {$violations > 0} {
    error "flow: routing after repair left $violations violations"
}
