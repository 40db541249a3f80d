# Read the hand-off views back as a chip team would
# Each check runs in a session of its own and stops with an error on any problem it finds:
#   abstract      the abstract LEF and the slow Liberty in a small chip: pins on their sides
#                 and layers, TopMetal2 free, every pin routed to the chip's edge
#   sdc_MODE_CORNER  the resolved constraints of a mode on the hand-off netlist with that
#                 corner's parasitics: no unmatched name, no warning, slacks printed
#   flat_CORNER   the hand-off netlist and parasitics in the func mode, timed at its ports
#                 against the clock pins, one corner loaded; writes the slack of every port
#   model_CORNER  the corner's func model in the same chip, timed alike, compared port by
#                 port with flat_CORNER
#   flat_shift_CORNER, model_shift_CORNER  the same in the shift mode, with the shift models
source $::env(FLOW_DIR)/common.tcl
set check $::env(VIEW_CHECK)
if {![regexp {^(abstract|sdc_(func|shift)_(slow|fast)|(flat|model)_(shift_)?(slow|fast))$} $check]} {
    error "views check: there is no check $check"
}
# VIEW_DIR points the check at another copy of the views, such as a damaged one
set view_dir [expr {[info exists ::env(VIEW_DIR)] ? $::env(VIEW_DIR) : "$build_dir/views"}]
set check_dir $view_dir/check
file mkdir $check_dir
set failures 0
puts "views check: $check"

proc fail {message} {
    incr ::failures
    puts "views check: FAIL $message"
}

# Outputs without an arc
# The func models have no arc at scan_out, which test_mode holds at 0 in that mode, and no
# model has one at an output that a tie cell drives (UNTIMED_OUTPUTS).
set untimed_outputs {}
if {![string match *shift* $check]} {
    set untimed_outputs [lmap chain {0 1 2 3 4 5 6 7} {string cat "scan_out\[" $chain "\]"}]
}
if {[info exists ::env(UNTIMED_OUTPUTS)]} {
    lappend untimed_outputs {*}$::env(UNTIMED_OUTPUTS)
}

# Run a command, failing on any warning or error that it prints
# The timer names one output without an arc and counts the others, so the count must not
# exceed the outputs that may have none.
proc quiet {args} {
    utl::redirectStringBegin
    set failed [catch {uplevel 1 $args} message]
    set log [utl::redirectStringEnd]
    puts -nonewline $log
    if {$failed} {
        fail "[lindex $args 0] stopped: $message"
        return
    }
    foreach line [split $log "\n"] {
        if {[regexp {STA-9716.* pin (\S+) of .*no timing group} $line -> pin]
                && $pin in $::untimed_outputs} {
            set more 0
            regexp {holds in (\d+) more} $line -> more
            if {$more < [llength $::untimed_outputs]} {
                continue
            }
        }
        if {[regexp {WARNING|ERROR|Warning|Error|not found} $line]} {
            fail "[lindex $args 0]: $line"
        }
    }
}

set corner_libraries [dict create \
    slow [list $stdcell_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib $sram_dir/lib/${sram_cell}_slow_1p08V_125C.lib] \
    fast [list $stdcell_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $sram_dir/lib/${sram_cell}_fast_1p32V_m55C.lib]]

# Sides of the block's pins, as the specification places them
proc expected_side {name} {
    if {[regexp {^(lane[0-3]_|core_clk|axi_clk|rst_n|sync)} $name]} { return west }
    if {[regexp {^out_} $name]} { return east }
    if {[regexp {^s_axi_} $name]} { return north }
    if {[regexp {^(scan_|test_mode)} $name]} { return south }
    return unknown
}

# Chip around the block
# A top module that takes every signal pin of the block to a port of its own name.
proc write_chip {master file} {
    set buses {}
    foreach mterm [$master getMTerms] {
        set type [$mterm getSigType]
        if {$type in {POWER GROUND}} continue
        set name [$mterm getName]
        set direction [string tolower [$mterm getIoType]]
        if {[regexp {^(.*)\[([0-9]+)\]$} $name -> base bit]} {
            if {[dict exists $buses $base]} {
                lassign [dict get $buses $base] dir high
                dict set buses $base [list $direction [expr {max($high, $bit)}]]
            } else {
                dict set buses $base [list $direction $bit]
            }
        } else {
            dict set buses $name [list $direction -1]
        }
    }
    set ports {}
    set declarations {}
    set connections {}
    dict for {name value} $buses {
        lassign $value direction high
        lappend ports $name
        if {$high >= 0} {
            lappend declarations "    $direction \[$high:0\] $name;"
        } else {
            lappend declarations "    $direction $name;"
        }
        lappend connections "        .$name\($name\)"
    }
    set channel [open $file w]
    puts $channel "// Chip around the block, written by flow/views_check.tcl"
    puts $channel "module chip ([join $ports {, }]);"
    puts $channel [join $declarations "\n"]
    puts $channel "    $::design u_block (\n[join $connections ",\n"]\n    );"
    puts $channel "endmodule"
    close $channel
    return [dict size $buses]
}

# Constraints at the ports
# The mode's own constraints with the port budgets against the clock pins, since the chip
# sees only those, and without the input driver, which the model counts into every arc.
proc read_port_constraints {file propagated} {
    set ::clock_tree_built 0
    quiet read_sdc $file
    if {$propagated} {
        set_propagated_clock [all_clocks]
    }
}

# Constraints of the chip
# Commands that name the block's cells or pins are left out. The chip holds none of them,
# and they act on paths inside the model (the shift mode's hold exceptions between the lanes
# and the core).
proc chip_constraints {mode} {
    set channel [open $::view_dir/${mode}_no_driver.sdc]
    set text [read $channel]
    close $channel
    set kept ""
    set left_out 0
    set command ""
    foreach line [split [string trimright $text "\n"] "\n"] {
        append command $line "\n"
        if {![info complete $command]} continue
        if {[regexp {get_cells|get_pins} $command]} {
            incr left_out
        } else {
            append kept $command
        }
        set command ""
    }
    if {$command ne ""} {
        fail "the $mode constraints end inside a command"
    }
    set file $::check_dir/chip_$mode.sdc
    set channel [open $file w]
    puts -nonewline $channel $kept
    close $channel
    puts "views check: $left_out of the $mode commands name cells or pins of the block and are left out in the chip"
    return $file
}

# Worst slack over every path group
proc worst_slack {kind} {
    set ends [find_timing_paths -path_delay $kind -group_path_count 1 -sort_by_slack]
    if {![llength $ends]} {
        fail "no $kind path is timed"
        return 0
    }
    set worst [get_property [lindex $ends 0] slack]
    foreach end $ends {
        set worst [expr {min($worst, [get_property $end slack])}]
    }
    return $worst
}

# Worst slack of each port
proc port_slacks {} {
    set slacks {}
    foreach port [lsort [lmap object [all_inputs] {get_full_name $object}]] {
        foreach kind {max min} {
            set ends [find_timing_paths -from [get_ports $port] -path_delay $kind -group_path_count 1 -endpoint_path_count 1]
            dict set slacks "$port $kind" [expr {[llength $ends] ? [get_property [lindex $ends 0] slack] : "none"}]
        }
    }
    foreach port [lsort [lmap object [all_outputs] {get_full_name $object}]] {
        foreach kind {max min} {
            set ends [find_timing_paths -to [get_ports $port] -path_delay $kind -group_path_count 1 -endpoint_path_count 1]
            dict set slacks "$port $kind" [expr {[llength $ends] ? [get_property [lindex $ends 0] slack] : "none"}]
        }
    }
    return $slacks
}

# Abstract and Liberty in the router and timer
if {$check eq "abstract"} {
    read_lef $platform_lef_dir/sg13g2_tech.lef
    read_lef $platform_lef_dir/sg13g2_stdcell.lef
    quiet read_lef $view_dir/$design.lef
    quiet read_liberty $view_dir/${design}_slow.lib
    set db [ord::get_db]
    set master [$db findMaster $design]
    if {$master eq "NULL"} {
        error "views check: the LEF holds no macro $design"
    }
    set dbu [[$db getTech] getDbUnitsPerMicron]
    set width [expr {[$master getWidth] / double($dbu)}]
    set height [expr {[$master getHeight] / double($dbu)}]
    puts "views check: macro $design [format %.2f $width] x [format %.2f $height] um"

    # Pins on their sides and layers
    set table [open $check_dir/pins.csv w]
    puts $table "pin,direction,use,side,layer,x_um,y_um,width_um,height_um"
    set signal_pins 0
    set supply_shapes 0
    foreach mterm [$master getMTerms] {
        set name [$mterm getName]
        set type [$mterm getSigType]
        set shapes 0
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                set layer [[$box getTechLayer] getName]
                set x0 [expr {[$box xMin] / double($dbu)}]
                set y0 [expr {[$box yMin] / double($dbu)}]
                set x1 [expr {[$box xMax] / double($dbu)}]
                set y1 [expr {[$box yMax] / double($dbu)}]
                incr shapes
                if {$type in {POWER GROUND}} {
                    incr supply_shapes
                    if {$layer ne "TopMetal1"} {
                        fail "supply pin $name has a shape on $layer"
                    }
                    puts $table "$name,inout,[string tolower $type],top,$layer,[format %.2f [expr {($x0 + $x1) / 2}]],[format %.2f [expr {($y0 + $y1) / 2}]],[format %.2f [expr {$x1 - $x0}]],[format %.2f [expr {$y1 - $y0}]]"
                    continue
                }
                if {$x0 == 0} {
                    set side west
                } elseif {abs($x1 - $width) < 0.001} {
                    set side east
                } elseif {$y0 == 0} {
                    set side south
                } elseif {abs($y1 - $height) < 0.001} {
                    set side north
                } else {
                    set side inside
                }
                if {$side ne [expected_side $name]} {
                    fail "pin $name is on the $side side, the specification puts it [expected_side $name]"
                }
                if {$layer ni {Metal2 Metal3}} {
                    fail "pin $name is on $layer"
                }
                puts $table "$name,[string tolower [$mterm getIoType]],signal,$side,$layer,[format %.3f [expr {($x0 + $x1) / 2}]],[format %.3f [expr {($y0 + $y1) / 2}]],[format %.2f [expr {$x1 - $x0}]],[format %.2f [expr {$y1 - $y0}]]"
            }
        }
        if {$shapes == 0} {
            fail "pin $name has no shape"
        }
        if {$type ni {POWER GROUND}} {
            incr signal_pins
        }
    }
    close $table
    puts "views check: $signal_pins signal pins on their sides, $supply_shapes supply straps on TopMetal1"

    # TopMetal2 free
    set top_shapes 0
    foreach obstruction [$master getObstructions] {
        if {[[$obstruction getTechLayer] getName] eq "TopMetal2"} {
            incr top_shapes
        }
    }
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                if {[[$box getTechLayer] getName] eq "TopMetal2"} {
                    incr top_shapes
                }
            }
        }
    }
    if {$top_shapes} {
        fail "the abstract has $top_shapes shapes on TopMetal2"
    } else {
        puts "views check: TopMetal2 free"
    }

    # Liberty against the LEF
    set liberty_pins {}
    foreach port [get_lib_pins ${design}_slow/$design/*] {
        lappend liberty_pins [get_property $port name]
    }
    set lef_pins {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            lappend lef_pins [$mterm getName]
        }
    }
    foreach name $lef_pins {
        if {$name ni $liberty_pins} {
            fail "LEF pin $name is not in the Liberty model"
        }
    }
    foreach name $liberty_pins {
        if {$name ni $lef_pins} {
            fail "Liberty pin $name is not in the LEF"
        }
    }
    puts "views check: [llength $lef_pins] LEF signal pins, [llength $liberty_pins] Liberty pins"

    # The block in a chip, routed to the chip's edge
    # The chip leaves 60 um round the block; its ports are placed on the chip's edge and
    # routed to the block's pins.
    set ports [write_chip $master $check_dir/chip.v]
    quiet read_verilog $check_dir/chip.v
    quiet link_design chip
    set margin 60.0
    initialize_floorplan -die_area [list 0 0 [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]] \
        -core_area [list 10 10 [expr {$width + 2 * $margin - 10}] [expr {$height + 2 * $margin - 10}]] \
        -site CoreSite
    set block [ord::get_db_block]
    set instance [$block findInst u_block]
    $instance setLocation [expr {round($margin * $dbu)}] [expr {round($margin * $dbu)}]
    $instance setPlacementStatus FIRM
    source $::env(FLOW_HOME)/platforms/ihp-sg13g2/make_tracks.tcl
    place_pins -hor_layers Metal3 -ver_layers Metal2 -min_distance 1 -min_distance_in_tracks
    set_routing_layers -signal Metal2-Metal5
    # The chip's routing estimate has no extraction rules, and says so
    global_route
    detailed_route -output_drc $check_dir/chip_drc.rpt -verbose 0
    set violations [detailed_route_num_drvs]
    if {$violations} {
        fail "routing the block in the chip left $violations violations"
    }
    set routed 0
    set unrouted 0
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        if {[$net getWire] eq "NULL"} {
            incr unrouted
            fail "net [$net getName] is not routed"
        } else {
            incr routed
        }
    }
    if {$routed != $signal_pins} {
        fail "$routed nets routed for $signal_pins signal pins"
    }
    puts "views check: $routed nets from the chip's edge to the block's pins ($ports ports and buses), $violations violations, $unrouted unrouted"
}

# Resolved constraints on the hand-off netlist
if {[regexp {^sdc_(func|shift)_(slow|fast)$} $check -> mode corner]} {
    read_physical
    foreach library [dict get $corner_libraries $corner] {
        read_liberty $library
    }
    quiet read_verilog $view_dir/$design.v
    quiet link_design $design
    quiet read_sdc $view_dir/${design}_$mode.sdc
    quiet read_spef $view_dir/${design}_$corner.spef
    set setup [worst_slack max]
    set hold [worst_slack min]
    report_checks -path_delay max -group_path_count 1 -format end
    report_checks -path_delay min -group_path_count 1 -format end
    puts "views check: $mode at $corner setup [format %.3f $setup] ns, hold [format %.3f $hold] ns"
    quiet check_setup -verbose -multiple_clock -no_clock -loops -generated_clocks
}

# The block flat, at its ports
if {[regexp {^flat_((?:shift_)?(slow|fast))$} $check -> view corner]} {
    set mode [expr {[string match shift_* $view] ? "shift" : "func"}]
    read_physical
    foreach library [dict get $corner_libraries $corner] {
        read_liberty $library
    }
    quiet read_verilog $view_dir/$design.v
    quiet link_design $design
    read_port_constraints $view_dir/${mode}_no_driver.sdc 1
    quiet read_spef $view_dir/${design}_$corner.spef
    set slacks [port_slacks]
    if {[info exists ::env(VIEW_CHECK_PORT)]} {
        report_checks -through [get_ports $::env(VIEW_CHECK_PORT)] -path_delay min_max -format full_clock_expanded -fields {slew cap input_pins}
    }
    set channel [open $check_dir/flat_$view.txt w]
    dict for {key slack} $slacks {
        puts $channel "$key $slack"
    }
    close $channel
    puts "views check: [dict size $slacks] port slacks of the flat block in $mode at $corner"
}

# The Liberty model in the chip, against the flat block
# The chip keeps the block's derates, which the timer applies to the model's delay arcs. The
# chip's clocks are propagated, as after the chip's own tree; with ideal clocks the timer
# takes the model's clock tree path off every arc.
if {[regexp {^model_((?:shift_)?(slow|fast))$} $check -> view corner]} {
    set mode [expr {[string match shift_* $view] ? "shift" : "func"}]
    read_lef $platform_lef_dir/sg13g2_tech.lef
    quiet read_lef $view_dir/$design.lef
    quiet read_liberty $view_dir/${design}_$view.lib
    set master [[ord::get_db] findMaster $design]
    write_chip $master $check_dir/chip_$view.v
    quiet read_verilog $check_dir/chip_$view.v
    quiet link_design chip
    read_port_constraints [chip_constraints $mode] 1
    set slacks [port_slacks]
    # VIEW_CHECK_PORT names a port whose paths are printed in full
    if {[info exists ::env(VIEW_CHECK_PORT)]} {
        report_checks -through [get_ports $::env(VIEW_CHECK_PORT)] -path_delay min_max -format full_clock_expanded -fields {slew cap input_pins}
    }
    set flat [dict create]
    set channel [open $check_dir/flat_$view.txt]
    while {[gets $channel line] >= 0} {
        dict set flat "[lindex $line 0] [lindex $line 1]" [lindex $line 2]
    }
    close $channel
    set compared 0
    set worst_optimism 0.0
    set worst_pessimism 0.0
    set report [open $check_dir/model_$view.txt w]
    dict for {key slack} $slacks {
        if {![dict exists $flat $key]} {
            fail "port $key is not in the flat block's timing"
            continue
        }
        set block_slack [dict get $flat $key]
        if {$slack eq "none" || $block_slack eq "none"} {
            if {$slack ne $block_slack} {
                fail "port $key: model [expr {$slack eq "none" ? "has no arc" : "times it"}], the flat block [expr {$block_slack eq "none" ? "has no path" : "times it"}]"
            }
            continue
        }
        # rst_n is asynchronous: the block bounds its paths by a maximum delay that leaves out
        # clock latency, which no Liberty arc can hold, so the model's recovery arc against
        # core_clk is printed and not compared. The integration notes say how to treat it.
        if {$key eq "rst_n max"} {
            puts "views check: rst_n max not compared, model [format %.3f $slack] ns, block [format %.3f $block_slack] ns"
            continue
        }
        incr compared
        set difference [expr {$slack - $block_slack}]
        puts $report "$key model [format %.3f $slack] block [format %.3f $block_slack] difference [format %+.3f $difference]"
        set worst_optimism [expr {max($worst_optimism, $difference)}]
        set worst_pessimism [expr {min($worst_pessimism, $difference)}]
        # The model may be pessimistic, never optimistic by more than 10 ps
        if {$difference > 0.010} {
            fail "port $key: the model's slack [format %.3f $slack] ns is [format %.3f $difference] ns better than the block's [format %.3f $block_slack] ns"
        }
    }
    close $report
    if {$compared == 0} {
        fail "no port was compared"
    }
    puts "views check: $compared port slacks compared in $mode at $corner, model at most [format %+.3f $worst_optimism] ns optimistic, [format %+.3f $worst_pessimism] ns pessimistic"
}

if {$failures} {
    error "views check: $check failed with $failures problems"
}
puts "views check: $check passed"
