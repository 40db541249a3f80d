# Timing repair, fill and output of the ECO
source $::env(FLOW_DIR)/common.tcl
load_stage edit
set ::clock_tree_built 1
set_mode func
read_constraints $::env(SDC_FILE)
set block [ord::get_db_block]
set report_dir $build_dir/final
file mkdir $report_dir
set_dont_use {sg13g2_sighold sg13g2_lgcp_1 sg13g2_dfrbp_2 sg13g2_sdfrbp_2}
# Route on 8 threads whatever THREADS is, so that the result repeats
set_thread_count 8
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

# Read a layout's parasitics into both corners of both modes
# Capacitance is scaled by 1.12 for the slow corner and 0.88 for the fast one, the spread
# of the kit's extraction corners around these nominal rules. The constraints are read
# again afterwards, so that port budgets count from the extracted tree.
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

# Record each cell's master
proc cell_masters {} {
    set masters [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    return $masters
}

# Legalize new and resized cells alone
# Every other cell is locked around detailed placement, so it keeps its place.
proc place_changed {masters} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name]
                && [dict get $masters $name] eq [[$inst getMaster] getName]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    join_channels
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
    puts "eco: [llength $locked] cells held in place"
}

# Reroute the nets whose pins changed or moved
proc reroute {before label} {
    set block [ord::get_db_block]
    set changed 0
    dict for {name pins} [net_pins] {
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
    puts "eco: $changed nets changed by $label"
    if {$changed} {
        detailed_route -output_drc $::report_dir/drc_$label.rpt -bottom_routing_layer Metal2 \
            -top_routing_layer TopMetal1 -verbose 1
    }
    return $changed
}

# Load shift mode
read_shift_mode
set_mode func

# Time the edited layout
define_process_corner -ext_model_index 0 X
read_extracted edited
report_group_slack
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format end -corner slow
report_checks -path_delay max -corner slow -fields {fanout cap slew}
report_worst_slack -min
set_mode shift
report_worst_slack -min
set_mode func

# Hold the released cells
# Repair may only add cells, so that every cell of the released layout keeps its master
# and its place.
set released {}
foreach inst [$block getInsts] {
    if {![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend released $inst
    }
}

# Repair slew, setup and hold
# Hold is repaired without margin. The released layout reads 0.00 ns of hold slack here
# and +0.028 ns at sign-off, and the released flow's margins would buffer over a thousand
# endpoints that the ECO does not touch.
set masters [cell_masters]
set before [net_pins]
global_route -start_incremental
repair_design
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 0.0
set_mode shift
repair_timing -hold -hold_margin 0.0
set_mode func
global_connect
place_changed $masters
reroute $before repair
global_connect

# Repair slew after rerouting
# Rerouting can move neighbouring nets, so the rerouted layout is extracted and its slew
# repaired once more.
read_extracted rerouted
report_check_types -max_slew -max_capacitance -violators
set masters [cell_masters]
set before [net_pins]
global_route -start_incremental
repair_design
global_connect
place_changed $masters
reroute $before slew
global_connect

# Free the released cells
foreach inst $released {
    $inst setDoNotTouch 0
}

# Repair antennas
# Rerouted long nets can break the antenna rule again, so diodes are added and the router
# runs again, up to three times.
set antennas [check_antennas -report_file $report_dir/antenna_0.rpt]
for {set round 1} {$antennas && $round <= 3} {incr round} {
    repair_antennas sg13g2_antennanp -ratio_margin 30
    detailed_route -output_drc $report_dir/drc_antenna.rpt -bottom_routing_layer Metal2 \
        -top_routing_layer TopMetal1 -verbose 1
    set antennas [check_antennas -report_file $report_dir/antenna_$round.rpt]
    puts "eco: antenna round $round, $antennas violations left"
}

# Fill empty sites
# Plain fill cells only, since the kit's decap cells break rule M1.b.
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

# Extract the final layout
read_extracted final
foreach corner {slow fast} {
    file rename -force $report_dir/final_$corner.spef $report_dir/${design}_$corner.spef
}
file rename -force $report_dir/final.spef $report_dir/$design.spef

# Report final timing
report_group_slack
report_worst_slack -min
set_mode shift
puts "timing: shift mode"
report_worst_slack -min
set_mode func
report_check_types -max_slew -max_capacitance -violators
report_clock_latency
report_design_area

# Fail on faults
if {$routing_faults || $antenna_faults} {
    error "flow: the final layout has $routing_faults wiring and $antenna_faults antenna faults"
}
