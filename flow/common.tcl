# Shared stage setup

set design $::env(DESIGN)
set build_dir $::env(BUILD_DIR)
set stdcell_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_cell RM_IHPSG13_1P_64x64_c2_bm_bist
set clock_gate_cell sg13g2_slgcp_1
set platform_lef_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef
set_thread_count $::env(THREADS)

# Read layers and cells
# The platform's technology LEF is the one that sign-off reads. The kit's copy names a
# TopVia1 array rule that the platform's lacks, and a DEF whose grid uses it cannot be read
# there.
proc read_physical {} {
    read_lef $::platform_lef_dir/sg13g2_tech.lef
    read_lef $::platform_lef_dir/sg13g2_stdcell.lef
    read_lef $::platform_lef_dir/$::sram_cell.lef
}

# Read both timing corners
# The SRAM's fast view is characterized at -55 C, the nearest to the cells' -40 C.
proc read_corners {} {
    define_corners slow fast
    read_liberty -corner slow $::stdcell_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
    read_liberty -corner slow $::sram_dir/lib/${::sram_cell}_slow_1p08V_125C.lib
    read_liberty -corner fast $::stdcell_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
    read_liberty -corner fast $::sram_dir/lib/${::sram_cell}_fast_1p32V_m55C.lib
}

# Load a saved stage
proc load_stage {stage} {
    read_physical
    read_corners
    read_db $::build_dir/$stage/$::design.odb
    puts "flow: loaded $stage"
}

# Save a stage
proc save_stage {stage} {
    file mkdir $::build_dir/$stage
    write_db $::build_dir/$stage/$::design.odb
    write_def $::build_dir/$stage/$::design.def
    puts "flow: saved $stage"
}

# Read constraints, failing on names that match nothing
proc read_constraints {file} {
    utl::redirectStringBegin
    set failed [catch {read_sdc $file} message]
    set log [utl::redirectStringEnd]
    puts -nonewline $log
    if {$failed} {
        error "constraints: $file stopped: $message"
    }
    set unmatched [regexp -all -line -inline {^.*not found.*$} $log]
    if {[llength $unmatched]} {
        error "constraints: [llength $unmatched] names in $file match nothing, first: [lindex $unmatched 0]"
    }
    set cuts {}
    foreach layer [[ord::get_db_tech] getLayers] {
        if {[$layer getType] eq "CUT" && [$layer getResistance] > 0} {
            lappend cuts [$layer getName] [$layer getResistance]
        }
    }
    source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

    # Keep the vias' resistance from the technology LEF
    # The platform's settings give the via layers a tenth of the LEF's resistance, which
    # sign-off's extraction does not. Flow timing then read the reset tree 0.16 ns faster
    # than sign-off, so the LEF's values are put back.
    foreach {name resistance} $cuts {
        set_layer_rc -via $name -resistance [expr {$resistance / 1000.0}]
    }
}

# Add shift mode
# Shift mode is timed on its own at sign-off. scan_clk reaches every register through the
# functional trees, and its ports count from its mean arrival over all of them, so the
# AXI outputs, launched from a tree 0.3 ns ahead of that mean, can miss hold there and not
# in functional mode. Its constraints are read as a second mode, with scenes of its own,
# so that hold repair sees both modes.
proc read_shift_mode {} {
    set_mode shift
    define_scene shift_slow -mode shift -liberty [list $::stdcell_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
        $::sram_dir/lib/${::sram_cell}_slow_1p08V_125C.lib]
    define_scene shift_fast -mode shift -liberty [list $::stdcell_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
        $::sram_dir/lib/${::sram_cell}_fast_1p32V_m55C.lib]
    read_constraints [file dirname $::env(SDC_FILE)]/shift.sdc
}

# Fail on untimed endpoints and inputs
proc check_constraints {} {
    utl::redirectStringBegin
    check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay -loops
    set log [utl::redirectStringEnd]
    puts -nonewline $log
    if {[string match "*Warning*" $log]} {
        error "constraints: check_setup found gaps"
    }
    puts "flow: constraints complete"
}

# Report slow corner slack by path group
proc report_group_slack {} {
    foreach group [sta::path_group_names] {
        if {$group eq "unconstrained"} {
            continue
        }
        set worst [find_timing_paths -path_group [list $group] -path_delay max -corner slow -group_path_count 1]
        if {![llength $worst]} {
            continue
        }
        set total 0.0
        set failing [find_timing_paths -path_group [list $group] -path_delay max -corner slow \
            -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0]
        foreach path $failing {
            set total [expr {$total + [get_property $path slack]}]
        }
        puts [format "timing: %-14s WNS %8.3f ns  TNS %10.3f ns  failing endpoints %d" \
            $group [get_property [lindex $worst 0] slack] $total [llength $failing]]
    }
}

# Check SRAM placement
# Each bank must be fixed inside the core, on the manufacturing grid, unturned or mirrored
# about the x axis only, and clear of the others.
proc check_macros {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros $inst
        }
    }
    foreach inst $macros {
        set box [$inst getBBox]
        set name [$inst getName]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            error "macros: $name is not fixed"
        }
        if {[$inst getOrient] ni {R0 MX}} {
            error "macros: $name is turned to [$inst getOrient]"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
                || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            error "macros: $name lies outside the core"
        }
        if {[$box xMin] % $grid || [$box yMin] % $grid} {
            error "macros: $name is off the manufacturing grid"
        }
        foreach other $macros {
            set near [$other getBBox]
            if {$other ne $inst && [$box xMin] < [$near xMax] && [$near xMin] < [$box xMax]
                    && [$box yMin] < [$near yMax] && [$near yMin] < [$box yMax]} {
                error "macros: $name overlaps [$other getName]"
            }
        }
    }
    puts "macros: [llength $macros] macros legal"
}

# Check supply connections
proc check_supplies {} {
    global_connect
    foreach net {VDD VSS} {
        check_power_grid -net $net
    }
    set open 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                puts "grid: [$inst getName]/[[$iterm getMTerm] getName] has no supply"
                incr open
            }
        }
    }
    if {$open} {
        error "grid: $open supply pins are unconnected"
    }
    puts "grid: every supply pin connected"
}

# Find a lane's band
# The core's rows are cut into four bands of whole rows, lane 0 north. Rows that do not
# divide by four go to the outer bands, so 338 rows give bands of 85, 84, 84 and 85.
proc lane_band {lane} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]
    set core_top [expr {[$core yMax] / double($dbu)}]
    set rows [expr {round(([$core yMax] - [$core yMin]) / double($dbu) / $row_height)}]
    set edges {}
    foreach quarter [list $lane [expr {$lane + 1}]] {
        set edge [expr {$quarter * $rows / 4.0}]
        lappend edges [expr {$quarter < 2 ? ceil($edge) : floor($edge)}]
    }
    lassign $edges top_rows bottom_rows
    return [list [expr {$core_top - $bottom_rows * $row_height}] [expr {$core_top - $top_rows * $row_height}]]
}

# Fence cells by name
proc fence {name x1 y1 x2 y2 patterns} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set region [odb::dbRegion_create $block $name]
    odb::dbBox_create $region [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
        [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
    set group [odb::dbGroup_create $region $name]
    set count 0
    foreach pattern $patterns {
        set found 0
        foreach inst [$block getInsts] {
            if {[string match $pattern [$inst getName]]} {
                $group addInst $inst
                incr found
            }
        }
        if {$found == 0} {
            error "floorplan: fence $name holds no instance of $pattern"
        }
        incr count $found
    }
    puts [format "floorplan: fence %-8s %5d cells in %.1f %.1f %.1f %.1f" $name $count $x1 $y1 $x2 $y2]
}

# Find a bank's channel cells
# These are the cells that drive the bank's inputs, back through repeaters to the
# registers and through gates that serve this bank alone, and the cells that take its read
# data, on through repeaters to the registers. The clock pin is left to the tree, and scan
# data inputs, which the chains join by place, do not count as loads.
proc sequential_master {master} {
    return [regexp {^sg13g2_(s?df|dl[hl])} [$master getName]]
}
proc repeater_master {master} {
    return [regexp {^sg13g2_(buf|inv|dly)} [$master getName]]
}
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return "NULL"
}
proc bank_cells {macro} {
    set members [dict create]
    set backward {}
    set forward {}
    foreach iterm [$macro getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [[$iterm getMTerm] getName] eq "A_CLK"} {
            continue
        }
        if {[$iterm isInputSignal]} {
            set driver [net_driver $net]
            if {$driver ne "NULL" && ![dict exists $members $driver]} {
                dict set members $driver 1
                lappend backward $driver 1
            }
        } elseif {[$iterm isOutputSignal]} {
            foreach load [$net getITerms] {
                if {[$load isInputSignal] && ![dict exists $members [$load getInst]]} {
                    dict set members [$load getInst] 1
                    lappend forward [$load getInst]
                }
            }
        }
    }

    # Follow the read data through repeaters
    while {[llength $forward]} {
        set forward [lassign $forward inst]
        if {![repeater_master [$inst getMaster]]} {
            continue
        }
        foreach load [[[$inst getFirstOutput] getNet] getITerms] {
            if {[$load isInputSignal] && ![dict exists $members [$load getInst]]} {
                dict set members [$load getInst] 1
                lappend forward [$load getInst]
            }
        }
    }

    # Follow the inputs back
    # Repeaters that drive a bank pin lead straight back to a register or a tie cell. The
    # inputs of a gate, such as an enable gate, are taken only when they serve this bank
    # alone.
    while {[llength $backward]} {
        set backward [lassign $backward inst direct]
        if {[sequential_master [$inst getMaster]]} {
            continue
        }
        set through [expr {$direct && [repeater_master [$inst getMaster]]}]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
                continue
            }
            set driver [net_driver $net]
            if {$driver eq "NULL" || [dict exists $members $driver] || [[$driver getMaster] isBlock]} {
                continue
            }
            if {$through} {
                dict set members $driver 1
                lappend backward $driver 1
                continue
            }
            set alone 1
            foreach load [[[$driver getFirstOutput] getNet] getITerms] {
                if {[[$load getMTerm] getName] eq "SCD"} {
                    continue
                }
                if {[$load isInputSignal] && [$load getInst] ne $macro && ![dict exists $members [$load getInst]]} {
                    set alone 0
                    break
                }
            }
            if {$alone} {
                dict set members $driver 1
                lappend backward $driver 0
            }
        }
    }
    return [dict keys $members]
}

# Keep repeaters in the unit fence where they stand
# Repair puts a new buffer into its driver's group or into none, wherever it lands, and
# legalizing then moves it to that group's fence or out of the fence that it stands in.
# That moved 350 buffers from inside the canceller's fence to its west edge, about 250 um
# each, and a register file buffer 1,000 um back to its fence. Before each legalization a
# repeater outside the channels joins the unit fence that covers it, or leaves its group
# when none does. The channels keep their own rule below.
proc follow_unit_fences {} {
    set block [ord::get_db_block]
    set regions {}
    set channel_boxes {}
    foreach group [$block getGroups] {
        foreach box [[$group getRegion] getBoundaries] {
            if {[string match channel* [$group getName]]} {
                lappend channel_boxes $box
            } else {
                lappend regions [list $box $group]
            }
        }
    }
    set moved 0
    foreach inst [$block getInsts] {
        set group [$inst getGroup]
        if {![repeater_master [$inst getMaster]] || [$inst getPlacementStatus] in {FIRM LOCKED}
                || ($group ne "NULL" && [string match channel* [$group getName]])} {
            continue
        }
        lassign [$inst getLocation] x y
        set inside 0
        foreach box $channel_boxes {
            if {[$box xMin] <= $x && $x < [$box xMax] && [$box yMin] <= $y && $y < [$box yMax]} {
                set inside 1
                break
            }
        }
        if {$inside} {
            continue
        }
        set target "NULL"
        foreach entry $regions {
            lassign $entry box region_group
            if {[$box xMin] <= $x && $x < [$box xMax] && [$box yMin] <= $y && $y < [$box yMax]} {
                set target $region_group
                break
            }
        }
        if {$target eq $group} {
            continue
        }
        if {$group ne "NULL"} {
            $group removeInst $inst
        }
        if {$target ne "NULL"} {
            $target addInst $inst
        }
        incr moved
    }
    puts "floorplan: $moved repeaters follow the unit fences where they stand"
}

# Keep channel cells in their fences
# Repair adds buffers and gates between the channel registers and the banks, and a cell
# outside a fence's group is legalized out of an exclusive region, as far as the channel's
# end. Repair also puts a new cell into the group of the region where it lands. Before
# each legalization a channel's fence is therefore set anew: the bank cells, a cell whose
# loads all serve the channel, and a repeater inside the channel that is driven from it.
# Any other cell leaves the fence and is legalized out of the channel. A repeater of a
# bank found in another fence moves to the channel's, and any other bank cell found there
# stops the flow.
#
# Cells whose loads all serve the channel are its hold, reset and clock buffers, and the
# logic in front of its registers: the multiplexers that pick a write port for each data
# and address bit, and the decode of the port's bank. Left outside the exclusive fence,
# the placer spread the 384 data multiplexers round the column, so that each write port
# bit ran to eight places on all four sides of it and global routing overflowed.
proc join_channels {} {
    follow_unit_fences
    set block [ord::get_db_block]
    set channels {}
    set serving [dict create]
    foreach group [$block getGroups] {
        if {[string match channel* [$group getName]]} {
            lappend channels $group
        }
    }
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set group [bank_channel $inst $channels]
        foreach cell [bank_cells $inst] {
            set current [$cell getGroup]
            if {$current ne "NULL" && [$current getName] ne [$group getName]
                    && ![repeater_master [$cell getMaster]]} {
                error "floorplan: [$cell getName] serves [$inst getName] but is fenced in [$current getName]"
            }
            dict set serving $cell $group
        }
    }

    # Keep each channel's clock gates with their registers
    # Once the tree is built a gate drives clock nets, which the rule below leaves to the
    # tree stage. Its enable logic then lost the fence and was legalized out of the channel,
    # up to 450 um from the gate, and the enable paths failed setup after routing. A gate
    # whose registers all serve one channel now serves it too, so that its enable logic
    # follows by its loads.
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $::clock_gate_cell || [dict exists $serving $inst]} {
            continue
        }
        set group [gate_channel $inst $serving]
        if {$group ne "NULL"} {
            dict set serving $inst $group
        }
    }

    # Follow cells at the channels' edges
    set candidates {}
    foreach inst [$block getInsts] {
        set group [$inst getGroup]
        if {[dict exists $serving $inst] || [[$inst getMaster] isBlock]} {
            continue
        }

        # Leave clock tree cells to the tree stage, which fences them by their loads
        set output [$inst getFirstOutput]
        if {$output ne "NULL" && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"} {
            continue
        }
        if {($group ne "NULL" && [string match channel* [$group getName]])
                || ($group eq "NULL" && ![sequential_master [$inst getMaster]] && $output ne "NULL")} {
            lappend candidates $inst
        }
    }
    set changed 1
    while {$changed} {
        set changed 0
        set left {}
        foreach inst $candidates {
            set target [loads_channel $inst $serving $channels]
            if {$target eq "NULL" && [repeater_master [$inst getMaster]]} {
                set target [driver_channel $inst $serving]
            }
            if {$target ne "NULL"} {
                dict set serving $inst $target
                set changed 1
            } else {
                lappend left $inst
            }
        }
        set candidates $left
    }

    # Set each fence anew
    set joined 0
    set dropped 0
    foreach inst $candidates {
        set group [$inst getGroup]
        if {$group ne "NULL"} {
            $group removeInst $inst
            incr dropped
        }
    }
    dict for {inst group} $serving {
        if {[$inst getGroup] eq "NULL"} {
            $group addInst $inst
            incr joined
        } elseif {[[$inst getGroup] getName] ne [$group getName]} {
            [$inst getGroup] removeInst $inst
            $group addInst $inst
            incr joined
        }
    }
    puts "floorplan: [dict size $serving] channel cells, $joined joined their fences, $dropped left them"

    # Bring channel cells that stand outside into their channel
    # Repair cannot place a new cell in an exclusive fence that the cell is not a member of,
    # so it left the hold buffers of the bank pins beside the column, and legalizing took
    # them to the nearest end of the channel. In every build 220 to 250 buffers in front of
    # bank inputs stood over 50 um from their pins, most at the channel ends. A channel cell
    # outside its fence now moves to the middle of the channel cells and bank pins that it
    # connects, inside the fence, and legalizing goes on from there.
    set brought 0
    dict for {inst group} $serving {
        if {![$inst isPlaced] || [$inst getPlacementStatus] in {FIRM LOCKED}} {
            continue
        }
        set box [lindex [[$group getRegion] getBoundaries] 0]
        lassign [$inst getLocation] x y
        if {[$box xMin] <= $x && $x < [$box xMax] && [$box yMin] <= $y && $y < [$box yMax]} {
            continue
        }
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
                continue
            }
            foreach other [$net getITerms] {
                set cell [$other getInst]
                if {$cell eq $inst} {
                    continue
                }
                if {[[$cell getMaster] isBlock]} {
                    set pin [$other getBBox]
                    lappend xs [expr {([$pin xMin] + [$pin xMax]) / 2}]
                    lappend ys [expr {([$pin yMin] + [$pin yMax]) / 2}]
                } elseif {[dict exists $serving $cell] && [[dict get $serving $cell] getName] eq [$group getName]} {
                    lassign [$cell getLocation] cell_x cell_y
                    if {[$box xMin] <= $cell_x && $cell_x < [$box xMax] && [$box yMin] <= $cell_y && $cell_y < [$box yMax]} {
                        lappend xs $cell_x
                        lappend ys $cell_y
                    }
                }
            }
        }
        if {[llength $xs]} {
            set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
            set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
        }
        set width [[$inst getMaster] getWidth]
        set height [[$inst getMaster] getHeight]
        set x [expr {max([$box xMin], min(round($x), [$box xMax] - $width))}]
        set y [expr {max([$box yMin], min(round($y), [$box yMax] - $height))}]
        $inst setLocation $x $y
        incr brought
    }
    if {$brought} {
        puts "floorplan: $brought channel cells brought into their channels"
    }
}

# Find the one channel that all loads of a cell serve
proc loads_channel {inst serving channels} {
    set target "NULL"
    foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
            continue
        }
        foreach load [[$output getNet] getITerms] {
            if {![$load isInputSignal] || [[$load getMTerm] getName] eq "SCD"} {
                continue
            }
            set cell [$load getInst]
            if {[[$cell getMaster] isBlock]} {
                set group [bank_channel $cell $channels]
            } elseif {[dict exists $serving $cell]} {
                set group [dict get $serving $cell]
            } else {
                return "NULL"
            }
            if {$target ne "NULL" && [$group getName] ne [$target getName]} {
                return "NULL"
            }
            set target $group
        }
    }
    return $target
}

# Find the one channel that all registers behind a clock gate serve
# The gated clock is followed through the gate's subtree of buffers.
proc gate_channel {gate serving} {
    set target "NULL"
    set registers 0
    set pending [list [[$gate findITerm GCLK] getNet]]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        if {$net eq "NULL"} {
            continue
        }
        foreach load [$net getITerms] {
            if {![$load isInputSignal]} {
                continue
            }
            set cell [$load getInst]
            if {[repeater_master [$cell getMaster]]} {
                lappend pending [[$cell getFirstOutput] getNet]
                continue
            }
            if {![dict exists $serving $cell]} {
                return "NULL"
            }
            set group [dict get $serving $cell]
            if {$target ne "NULL" && [$group getName] ne [$target getName]} {
                return "NULL"
            }
            set target $group
            incr registers
        }
    }
    return [expr {$registers ? $target : "NULL"}]
}

# Find the channel that drives a repeater standing inside it
proc driver_channel {inst serving} {
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set driver [net_driver [$iterm getNet]]
        if {$driver eq "NULL" || ![dict exists $serving $driver]} {
            return "NULL"
        }
        set group [dict get $serving $driver]
        set box [lindex [[$group getRegion] getBoundaries] 0]
        lassign [$inst getLocation] x y
        if {[$box xMin] <= $x && $x < [$box xMax] && [$box yMin] <= $y && $y < [$box yMax]} {
            return $group
        }
        return "NULL"
    }
    return "NULL"
}

# Find the channel that a bank faces
# The upper bank of a pair stands on its channel and the lower one ends less than a row
# below it.
proc bank_channel {bank channels} {
    set box [$bank getBBox]
    set nearest "NULL"
    foreach group $channels {
        set region [lindex [[$group getRegion] getBoundaries] 0]
        set distance [expr {max([$region yMin] - [$box yMax], [$box yMin] - [$region yMax])}]
        if {$distance >= 0 && ($nearest eq "NULL" || $distance < $nearest_distance)} {
            set nearest $group
            set nearest_distance $distance
        }
    }
    return $nearest
}
