# Scan stitch by location
source $::env(FLOW_DIR)/common.tcl
load_stage global_place
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set chain_count 8

# Find the domain of a clock pin
# The clock net is followed back through buffers to the test clock select that drives it.
proc clock_domain {iterm} {
    for {set depth 0} {$depth < 16} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver $other
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        if {[regexp {u_(\w+)_clock_mux} [$inst getName] -> domain]} {
            return $domain
        }
        set iterm ""
        foreach input [$inst getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                set iterm $input
            }
        }
        if {$iterm eq ""} {
            return ""
        }
    }
    return ""
}

# Sort flops along a snake
# Bands 40 um tall run north to south, west to east in even bands and back in odd ones.
proc snake {flops} {
    set keyed {}
    foreach inst $flops {
        lassign [$inst getLocation] x y
        set band [expr {-int($y / (40.0 * $::dbu))}]
        set along [expr {$band % 2 ? -$x : $x}]
        lappend keyed [list $band $along $inst]
    }
    return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }]
}

# Group flops by clock domain
set domains [dict create]
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} {
        continue
    }
    set domain [clock_domain [$inst findITerm CLK]]
    if {$domain eq ""} {
        error "scan: no test clock select drives [$inst getName]"
    }
    dict lappend domains $domain $inst
}
set total 0
dict for {domain flops} $domains {
    puts [format "scan: %-6s %6d flops" $domain [llength $flops]]
    incr total [llength $flops]
}

# Keep synchronizer first stages off the end of a segment
# A segment that ended on one would pass its metastable bit to the lockup latch or to
# scan_out, and the first stage must feed its second stage alone. The last flop that is no
# first stage moves to the end, since the snake can put several first stages last.
proc stage_off_end {flops} {
    for {set index [expr {[llength $flops] - 1}]} {$index >= 0} {incr index -1} {
        if {![string match *u_stage1 [[lindex $flops $index] getName]]} {
            set flop [lindex $flops $index]
            return [concat [lreplace $flops $index $index] [list $flop]]
        }
    }
    return $flops
}

# Plan chain heads
# Chains 0 to 3 begin in lanes 0 to 3 and chain 4 in the AXI domain. Each then continues
# in the core domain, and chains 5 to 7 hold core flops only.
set target [expr {int(ceil($total / double($chain_count)))}]
set heads {lane0 lane1 lane2 lane3 axi {} {} {}}
set core_flops [snake [dict get $domains core]]
set start 0
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set head [lindex $heads $chain]
    set head_flops [expr {$head eq "" ? {} : [snake [dict get $domains $head]]}]
    set size [expr {$chain == $chain_count - 1 ? [llength $core_flops] - $start : max(0, $target - [llength $head_flops])}]
    set tail_flops [lrange $core_flops $start [expr {$start + $size - 1}]]
    incr start $size
    lappend chains [list [stage_off_end $head_flops] [stage_off_end $tail_flops]]
}

# Connect a scan input
proc net_of {iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $iterm connect $net
    }
    return $net
}

# Place a new cell beside another
proc place_beside {inst near} {
    lassign [$near getLocation] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# Stitch each chain
set lockup_master [$db findMaster sg13g2_dllrq_1]
set gate_master [$db findMaster sg13g2_and2_1]
set high_master [$db findMaster sg13g2_tiehi]
set test_mode [[$block findBTerm test_mode] getNet]
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    lassign [lindex $chains $chain] head_flops tail_flops
    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set last ""

    # Enter the core through a lockup latch
    # The latch is open while the head domain's clock is low, so a core flop clocked later
    # than the head domain's last flop still takes the old bit.
    foreach inst $head_flops {
        [$inst findITerm SCD] connect $previous
        set previous [net_of [$inst findITerm Q] scan_${chain}_[llength $lengths]_[$inst getId]]
        set last $inst
    }
    if {[llength $head_flops] && [llength $tail_flops]} {
        set lockup [odb::dbInst_create $block $lockup_master scan_lockup_$chain]
        set high [odb::dbInst_create $block $high_master scan_lockup_tie_$chain]
        set high_net [odb::dbNet_create $block scan_lockup_high_$chain]
        [$high findITerm L_HI] connect $high_net
        [$lockup findITerm RESET_B] connect $high_net
        [$lockup findITerm D] connect $previous
        [$lockup findITerm GATE_N] connect [[$last findITerm CLK] getNet]
        set previous [odb::dbNet_create $block scan_lockup_out_$chain]
        [$lockup findITerm Q] connect $previous
        place_beside $lockup $last
        place_beside $high $last
    }
    foreach inst $tail_flops {
        [$inst findITerm SCD] connect $previous
        set previous [net_of [$inst findITerm Q] scan_${chain}_[$inst getId]]
        set last $inst
    }

    # Check the tail
    if {[string match *u_stage1 [$last getName]]} {
        error "scan: chain $chain ends on the synchronizer stage [$last getName]"
    }

    # Gate the tail with test_mode
    set port [$block findBTerm "scan_out\[$chain\]"]
    set old_net [$port getNet]
    set out_net [odb::dbNet_create $block scan_out_gated_$chain]
    $port disconnect
    $port connect $out_net
    set gate [odb::dbInst_create $block $gate_master scan_out_gate_$chain]
    [$gate findITerm A] connect $test_mode
    [$gate findITerm B] connect $previous
    [$gate findITerm X] connect $out_net
    place_beside $gate $last
    lappend lengths [expr {[llength $head_flops] + [llength $tail_flops]}]
    puts [format "scan: chain %d  %5d flops, head %-5s ends at %s" $chain [lindex $lengths end] \
        [expr {[llength $head_flops] ? [lindex $heads $chain] : "core"}] [$last getName]]
}

# Remove the old scan output ties
# The RTL drives scan_out with constants, whose tie cells and buffers now drive nothing.
set removed 1
while {$removed} {
    set removed 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![regexp {^sg13g2_(tielo|tiehi|buf_\d+|inv_\d+)$} $master]} {
            continue
        }
        set used 0
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                set net [$iterm getNet]
                if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
                    set used 1
                }
            }
        }
        if {!$used} {
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                $iterm disconnect
                if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
                    odb::dbNet_destroy $net
                }
            }
            odb::dbInst_destroy $inst
            incr removed
        }
    }
}

# Check balance
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
puts [format "scan: chains %d to %d flops, spread %.1f%%" $shortest $longest [expr {100.0 * ($longest - $shortest) / $longest}]]
if {$longest - $shortest > 0.1 * $longest} {
    error "scan: chains differ by more than 10%"
}

save_stage scan_stitch
