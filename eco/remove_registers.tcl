# Constant register removal on the released layout
source $::env(FLOW_DIR)/common.tcl
read_physical
read_corners
read_db $::env(ECO_START)
puts "flow: loaded $::env(ECO_START)"
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set block [ord::get_db_block]
set db [ord::get_db]
set report_dir $build_dir/edit
file mkdir $report_dir
# Route on 8 threads whatever THREADS is, so that the result repeats
set_thread_count 8
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1
set chain_count 8

# Name a cell as the netlists write it
proc plain_name {name} {
    return [string map {\\ {}} $name]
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

# Take a cell off its nets
# Reset and clock nets are marked dont_touch by the flow, so the mark is lifted while a pin
# leaves them. The names of the nets left behind are returned.
proc disconnect_cell {inst} {
    $inst setDoNotTouch 0
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        set held [$net isDoNotTouch]
        $net setDoNotTouch 0
        $iterm disconnect
        $net setDoNotTouch $held
        lappend nets [$net getName]
    }
    return $nets
}

# Read the registers and clock gates of the patched netlist
set netlist [open $::env(ECO_NETLIST)]
set kept [dict create]
set patched_gates 0
while {[gets $netlist line] >= 0} {
    if {[regexp {^\s*sg13g2_dfrbp\S*\s+\\?(\S+)\s*\(} $line -> name]} {
        dict set kept $name 1
    } elseif {[regexp {^\s*sg13g2_slgcp\S*\s} $line]} {
        incr patched_gates
    }
}
close $netlist
puts "eco: the patched netlist holds [dict size $kept] registers and $patched_gates clock gates"

# Find the registers that the patch removes
# A register of the layout that the patched netlist lacks goes. The layout may gain none,
# since the ECO copies no logic in. Clock gates are counted rather than named, because the
# patch may put a kept gate into a generate block of another name.
set removed {}
set layout_gates 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_slgcp* $master]} {
        incr layout_gates
    } elseif {[regexp {^sg13g2_s?dfrbp} $master]} {
        set name [plain_name [$inst getName]]
        if {[dict exists $kept $name]} {
            dict unset kept $name
        } else {
            lappend removed $inst
        }
    }
}
if {[dict size $kept]} {
    error "eco: [dict size $kept] registers of the patched netlist are not in the layout, first [lindex [dict keys $kept] 0]"
}
if {![llength $removed]} {
    error "eco: the patched netlist removes no register"
}
puts "eco: [llength $removed] registers and [expr {$layout_gates - $patched_gates}] clock gates to remove"

# Take the fill out
# Fill goes back once the new cells are placed, and incremental routing follows every
# net that changes from here on.
remove_fillers
set before [net_pins]
global_route -start_incremental

# Trace the scan chains
# Each chain runs from its scan input port through flops, an optional lockup latch and
# repeaters to the test_mode gate ahead of its scan output port.
proc scan_input {inst} {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_sdfrbp* $master]} {
        return [$inst findITerm SCD]
    } elseif {[string match sg13g2_dllrq* $master]} {
        return [$inst findITerm D]
    }
    return [$inst findITerm B]
}
proc scan_output {inst} {
    return [[$inst findITerm Q] getNet]
}
proc is_scan_input {iterm} {
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    set master [[$inst getMaster] getName]
    return [expr {$pin eq "SCD" || ([string match sg13g2_dllrq* $master] && $pin eq "D")
        || ([string match scan_out_gate_* [$inst getName]] && $pin eq "B")}]
}
proc is_repeater {inst} {
    return [regexp {^sg13g2_(buf|dlygate|inv)} [[$inst getMaster] getName]]
}
proc scan_loads {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[is_scan_input $iterm]} {
            lappend found $inst
        } elseif {[is_repeater $inst]} {
            lappend found {*}[scan_loads [[$inst getFirstOutput] getNet]]
        }
    }
    return $found
}
proc trace_chain {chain} {
    set net [[[ord::get_db_block] findBTerm "scan_in\[$chain\]"] getNet]
    set order {}
    while {1} {
        set next [scan_loads $net]
        if {[llength $next] != 1} {
            error "eco: chain $chain forks or stops after [llength $order] cells"
        }
        set inst [lindex $next 0]
        lappend order $inst
        if {[string match scan_out_gate_* [$inst getName]]} {
            return $order
        }
        set net [scan_output $inst]
    }
}

# Split each chain at its lockup latch
# Flops ahead of the latch belong to the chain's head domain, and those after it to the
# core snake. A chain without a latch holds core flops alone. Removed flops leave both.
set removed_set [dict create]
foreach inst $removed {
    dict set removed_set $inst 1
}
set heads {}
set latches {}
set gates {}
set snake {}
set old_lengths {}
set latch_nets {}
set entry_nets {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set order [trace_chain $chain]
    lappend entry_nets [[[scan_input [lindex $order 0]] getNet] getName]
    set flops [lrange $order 0 end-1]
    set latch ""
    foreach inst $flops {
        if {[string match sg13g2_dllrq* [[$inst getMaster] getName]]} {
            set latch $inst
        }
    }
    set split [expr {$latch eq "" ? 0 : [lsearch -exact $flops $latch]}]
    set head [lrange $flops 0 [expr {$split - 1}]]
    set tail [lrange $flops [expr {$latch eq "" ? 0 : $split + 1}] end]
    lappend old_lengths [expr {[llength $head] + [llength $tail]}]
    set kept_head [lmap inst $head {expr {[dict exists $removed_set $inst] ? [continue] : $inst}}]
    if {![llength $kept_head] && [llength $head]} {
        error "eco: chain $chain loses every flop ahead of its lockup latch"
    }
    lappend heads $kept_head
    lappend latches $latch
    lappend gates [lindex $order end]
    foreach inst $tail {
        if {![dict exists $removed_set $inst]} {
            lappend snake $inst
        }
    }

    # Clock the lockup latch from the head's new last flop
    # The latch opens while the head domain's clock is low, so it must take the clock of the
    # last flop ahead of it.
    if {$latch ne "" && [lindex $head end] ne [lindex $kept_head end]} {
        set gate_pin [$latch findITerm GATE_N]
        set clock [[[lindex $kept_head end] findITerm CLK] getNet]
        set old [$gate_pin getNet]
        set held [$old isDoNotTouch]
        $old setDoNotTouch 0
        $gate_pin disconnect
        $old setDoNotTouch $held
        set held [$clock isDoNotTouch]
        $clock setDoNotTouch 0
        $gate_pin connect $clock
        $clock setDoNotTouch $held
        lappend latch_nets [$old getName]
        puts "eco: lockup latch [$latch getName] now clocked with [[lindex $kept_head end] getName]"
    }
}
set total [llength $snake]
foreach head $heads {
    incr total [llength $head]
}
if {$total + [llength $removed] != [tcl::mathop::+ {*}$old_lengths]} {
    error "eco: [llength $removed] removed flops, but the chains lose [expr {[tcl::mathop::+ {*}$old_lengths] - $total}]"
}

# Move the junctions
# The snake is cut anew, with each chain as long as the mean. A chain must not end on a
# synchronizer's first stage, so such a cut moves on by one flop.
set target [expr {int(ceil($total / double($chain_count)))}]
set start 0
set plan {}
set new_lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set head [lindex $heads $chain]
    set size [expr {$chain == $chain_count - 1 ? [llength $snake] - $start : max(0, $target - [llength $head])}]
    set end [expr {$start + $size - 1}]
    if {$chain < $chain_count - 1 && [string match *u_stage1 [[lindex $snake $end] getName]]} {
        incr end
    }
    set tail [lrange $snake $start $end]
    set start [expr {$end + 1}]
    set order $head
    if {[lindex $latches $chain] ne ""} {
        lappend order [lindex $latches $chain]
    }
    lappend order {*}$tail [lindex $gates $chain]
    lappend plan $order
    lappend new_lengths [expr {[llength $head] + [llength $tail]}]
    if {[string match *u_stage1 [[lindex $order end-1] getName]]} {
        error "eco: chain $chain would end on the synchronizer stage [[lindex $order end-1] getName]"
    }
}
puts "eco: chains before [join $old_lengths { }]"
for {set chain 0} {$chain < $chain_count} {incr chain} {
    puts [format "scan: chain %d  %5d flops, ends at %s" $chain [lindex $new_lengths $chain] \
        [[lindex $plan $chain end-1] getName]]
}

# Find the cell that drives a scan input through repeaters
proc scan_source {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]]} {
            return [lindex [$net getBTerms] 0]
        }
        set driver [net_driver $net]
        if {$driver eq "NULL" || ![is_repeater $driver]} {
            return $driver
        }
        set net [[$driver findITerm A] getNet]
    }
    return "NULL"
}

# Stitch the planned chains
# A cell whose scan input is not fed from the one planned before it is joined straight to
# that cell's output. The first cell of a chain is joined behind the scan input port's
# buffers, to the net that fed the chain's first cell before. Repeaters left without a load
# go with the sweep below.
set touched $latch_nets
set rejoined 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set source [$block findBTerm "scan_in\[$chain\]"]
    foreach inst [lindex $plan $chain] {
        set input [scan_input $inst]
        if {[scan_source $input] ne $source} {
            set old [$input getNet]
            if {$old ne "NULL"} {
                set held [$old isDoNotTouch]
                $old setDoNotTouch 0
                $input disconnect
                $old setDoNotTouch $held
                lappend touched [$old getName]
            }
            if {[string match scan_in* [$source getName]]} {
                $input connect [$block findNet [lindex $entry_nets $chain]]
            } else {
                $input connect [scan_output $source]
            }
            incr rejoined
        }
        set source $inst
    }
}
puts "eco: $rejoined scan inputs joined anew"

# Remove the registers
set places [dict create]
set removed_names {}
foreach inst $removed {
    set net [[$inst findITerm Q] getNet]
    if {$net ne "NULL"} {
        dict set places [$net getName] [list {*}[$inst getLocation] [$inst getOrient]]
    }
    lappend touched {*}[disconnect_cell $inst]
    lappend removed_names [$inst getName]
    odb::dbInst_destroy $inst
}

# Sweep cells left without a load
# Starting from the nets that lost a pin, a cell none of whose outputs is read goes, and
# the nets that fed it are followed in turn. A removed register's output net keeps its
# readers here, since it has no driver. No register that the patched netlist keeps may
# go, and the clock gates left must be as many as it holds.
set swept [dict create]
set swept_names {}
proc sweep {touched} {
    set block [ord::get_db_block]
    while {[llength $touched]} {
        set touched [lassign $touched name]
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            continue
        }
        if {[llength [$net getBTerms]] == 0 && [llength [$net getITerms]] == 0} {
            odb::dbNet_destroy $net
            continue
        }
        set driver [net_driver $net]
        if {$driver eq "NULL" || [[$driver getMaster] isBlock]} {
            continue
        }
        set read 0
        foreach iterm [$driver getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                set out [$iterm getNet]
                if {[llength [$out getBTerms]] || [llength [$out getITerms]] > 1} {
                    set read 1
                }
            }
        }
        if {$read} {
            continue
        }
        set master [[$driver getMaster] getName]
        set driver_name [$driver getName]
        if {[regexp {^sg13g2_(s?dfrbp|dllrq)} $master]} {
            error "eco: $driver_name is left without a load but the patched netlist keeps it"
        }
        dict incr ::swept $master
        if {![string match eco_* $driver_name]} {
            lappend ::swept_names $driver_name
        }
        lappend touched {*}[disconnect_cell $driver]
        if {[string match sg13g2_slgcp* $master]} {
            incr ::layout_gates -1
            puts "eco: remove gate $driver_name"
        }
        odb::dbInst_destroy $driver
    }
}
sweep $touched

# Tie the readers of each removed register
# A removed register either resets to 0 and holds it, or its value reaches no output, so a
# low tie cell in its place drives the readers that remain. Nets read only by other
# removed registers need none.
set tie_master [$db findMaster sg13g2_tielo]
set ties 0
dict for {name place} $places {
    set net [$block findNet $name]
    if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] == 0} {
        continue
    }
    set tie [odb::dbInst_create $block $tie_master eco_tie_[incr ties]]
    [$tie findITerm L_LO] connect $net
    lassign $place x y orient
    $tie setOrient $orient
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED
}
puts "eco: [llength $removed_names] registers removed, $ties tie cells drive their readers"

# Carry the constants through the readers of the ties
# A cell that a tie cell feeds is evaluated from its Liberty function over its other
# inputs. One whose output is constant becomes a tie cell, one that passes an input
# unchanged goes and its loads take that input's net, and one that inverts an input
# becomes an inverter. Its readers are then evaluated in turn, and cells left without a
# load are swept.
proc tie_value {net} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
        return ""
    }
    switch -glob [[$driver getMaster] getName] {
        sg13g2_tielo {return 0}
        sg13g2_tiehi {return 1}
    }
    return ""
}
proc cell_function {master} {
    if {![dict exists $::functions $master]} {
        set pins [dict create]
        foreach pin [get_lib_pins -quiet */$master/*] {
            set name [get_property $pin name]
            if {![dict exists $pins $name]} {
                dict set pins $name [list [get_property $pin direction] [get_property $pin function]]
            }
        }
        set outputs {}
        set inputs {}
        dict for {name pin} $pins {
            lassign $pin direction function
            if {$direction eq "output"} {
                lappend outputs $name $function
            } elseif {$direction eq "input"} {
                lappend inputs $name
            }
        }
        if {[llength $outputs] == 2} {
            dict set ::functions $master [list {*}$outputs $inputs]
        } else {
            dict set ::functions $master [list "" "" $inputs]
        }
    }
    return [dict get $::functions $master]
}
proc evaluate {function values} {
    set expression [string map {* " && " + " || "} $function]
    regsub -all {[A-Za-z_][A-Za-z0-9_]*} $expression {[dict get $values &]} expression
    return [expr [subst $expression]]
}
proc place_at {inst old} {
    lassign [$old getLocation] x y
    $inst setOrient [$old getOrient]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}
set functions [dict create]
set carried [dict create]
set carried_names {}
set added 0
set pending [lmap name [dict keys $places] {expr {[$block findNet $name] eq "NULL" ? [continue] : $name}}]
while {[llength $pending]} {
    set pending [lassign $pending name]
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        continue
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^sg13g2_(s?dfrbp|dllrq|slgcp|tie|antenna|fill)} $master] || [[$inst getMaster] isBlock]} {
            continue
        }
        lassign [cell_function $master] output function inputs
        if {$function eq ""} {
            continue
        }
        set out [[$inst findITerm $output] getNet]
        if {$out eq "NULL"} {
            continue
        }

        # Evaluate over the free inputs
        set values [dict create]
        set free {}
        foreach pin $inputs {
            set value [tie_value [[$inst findITerm $pin] getNet]]
            if {$value eq ""} {
                lappend free $pin
            } else {
                dict set values $pin $value
            }
        }
        if {[llength $free] > 6} {
            continue
        }
        set results {}
        for {set code 0} {$code < (1 << [llength $free])} {incr code} {
            foreach pin $free bit [lrange [split [format %06b $code] ""] end-[expr {[llength $free] - 1}] end] {
                if {$pin ne ""} {
                    dict set values $pin $bit
                }
            }
            lappend results [evaluate $function $values]
        }
        set action ""
        if {[llength [lsort -unique $results]] == 1} {
            set action [list tie [lindex $results 0]]
        }
        foreach pin $free {
            set index [lsearch -exact $free $pin]
            set same 1
            set inverse 1
            for {set code 0} {$code < (1 << [llength $free])} {incr code} {
                set bit [expr {($code >> ([llength $free] - 1 - $index)) & 1}]
                set result [lindex $results $code]
                if {$result != $bit} {
                    set same 0
                }
                if {$result == $bit} {
                    set inverse 0
                }
            }
            if {$action eq "" && $same} {
                set action [list pass $pin]
            } elseif {$action eq "" && $inverse} {
                set action [list invert $pin]
            }
        }
        if {$action eq ""} {
            continue
        }

        # Replace the cell
        lassign $action kind argument
        set source [expr {$kind eq "tie" ? "" : [[$inst findITerm $argument] getNet]}]
        set name [$inst getName]
        set touched [disconnect_cell $inst]
        if {$kind eq "pass" && [llength [$out getBTerms]] == 0} {
            foreach load [$out getITerms] {
                $load disconnect
                $load connect $source
            }
        } else {
            set replacement [dict get {tie0 sg13g2_tielo tie1 sg13g2_tiehi pass sg13g2_buf_1 invert sg13g2_inv_1} \
                [expr {$kind eq "tie" ? "tie$argument" : $kind}]]
            set cell [odb::dbInst_create $block [$db findMaster $replacement] eco_[incr added]]
            place_at $cell $inst
            if {$kind eq "tie"} {
                [$cell findITerm [expr {$argument ? "L_HI" : "L_LO"}]] connect $out
                lappend pending [$out getName]
            } else {
                [$cell findITerm A] connect $source
                [$cell getFirstOutput] connect $out
            }
        }
        dict incr carried "$master to $kind"
        if {![string match eco_* $name]} {
            lappend carried_names $name
        }
        odb::dbInst_destroy $inst
        sweep $touched
        lappend pending $name
        break
    }
}
dict for {change count} $carried {
    puts [format "eco: carried %5d %s" $count $change]
}
if {$layout_gates != $patched_gates} {
    error "eco: $layout_gates clock gates are left, and the patched netlist holds $patched_gates"
}
dict for {master count} $swept {
    puts [format "eco: swept %5d %s" $count $master]
}

# List the removed cells
set list [open $report_dir/removed_registers.txt w]
foreach name $removed_names {
    puts $list [plain_name $name]
}
close $list
set list [open $report_dir/removed_cells.txt w]
foreach name [concat $removed_names $swept_names $carried_names] {
    puts $list [plain_name $name]
}
close $list
puts "eco: [expr {[llength $removed_names] + [llength $swept_names] + [llength $carried_names]}] cells removed in all"

# Legalize the new cells
# Every cell of the released layout is locked, so only the ECO's own cells may move.
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![string match eco_* [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# Reroute the changed nets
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
puts "eco: $changed nets changed"
detailed_route -output_drc $report_dir/drc.rpt -bottom_routing_layer Metal2 -top_routing_layer TopMetal1 -verbose 1
set violations [detailed_route_num_drvs]

# Repair antennas
# Rerouted nets can break the antenna rule again, so diodes are added and the router runs
# again, up to three times.
set antennas [check_antennas -report_file $report_dir/antenna_0.rpt]
for {set round 1} {$antennas && $round <= 3} {incr round} {
    puts "eco: antenna round $round, $violations routing violations, $antennas antenna violations"
    repair_antennas sg13g2_antennanp -ratio_margin 30
    detailed_route -output_drc $report_dir/drc.rpt -bottom_routing_layer Metal2 -top_routing_layer TopMetal1 -verbose 1
    set violations [detailed_route_num_drvs]
    set antennas [check_antennas -report_file $report_dir/antenna_$round.rpt]
}
puts "eco: $violations routing violations, $antennas antenna violations"
global_connect
save_stage edit
if {$violations || $antennas} {
    error "eco: the edit left $violations routing and $antennas antenna violations"
}
