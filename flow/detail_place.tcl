# Repair and detailed placement
source $::env(FLOW_DIR)/common.tcl
load_stage scan_stitch
read_constraints $::env(SDC_FILE)
set block [ord::get_db_block]

# Bar unwanted cells
set_dont_use {sg13g2_sighold sg13g2_lgcp_1 sg13g2_dfrbp_2 sg13g2_sdfrbp_2}

# Find the fence at a place
# A cell outside a fence's group cannot be legalized into its region, so a new cell at a
# place that a fence covers has to join that fence.
proc fence_at {x y} {
    set core [[ord::get_db_block] getCoreArea]
    set x [expr {max([$core xMin], min($x, [$core xMax] - 1))}]
    set y [expr {max([$core yMin], min($y, [$core yMax] - 1))}]
    foreach group [[ord::get_db_block] getGroups] {
        set region [$group getRegion]
        if {$region eq "NULL"} {
            continue
        }
        foreach box [$region getBoundaries] {
            if {[$box xMin] <= $x && $x < [$box xMax] && [$box yMin] <= $y && $y < [$box yMax]} {
                return $group
            }
        }
    }
    return "NULL"
}

# Move the scan output gates to their pins
# Each gate is constant in functional mode, so repair passes over the net that it drives.
# Beside the chain's tail that net crossed the block, and one was over its load limit in
# shift mode. At the pin it is short, and the tail's own net, which repair sees, is long.
proc pin_place {port} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set pin_box [lindex [[lindex [[$block findBTerm $port] getBPins] 0] getBoxes] 0]
    set x [expr {max([$core xMin], min(([$pin_box xMin] + [$pin_box xMax]) / 2, [$core xMax] - 1))}]
    set y [expr {max([$core yMin], min(([$pin_box yMin] + [$pin_box yMax]) / 2, [$core yMax] - 1))}]
    return [list $x $y]
}
for {set chain 0} {$chain < 8} {incr chain} {
    set gate [$block findInst scan_out_gate_$chain]
    $gate setLocation {*}[pin_place "scan_out\[$chain\]"]
}

# Buffer every port
# Clock ports keep their test clock select as the only load. The test controls and scan
# outputs are constant in functional mode, which the port buffering passes over, so they
# get one each.
buffer_ports -inputs -outputs
set dbu [$block getDbUnitsPerMicron]
set case_ports [list test_mode scan_en {*}[lmap chain {0 1 2 3 4 5 6 7} { string cat "scan_out\[$chain\]" }]]
foreach port $case_ports {
    set location [lmap coordinate [pin_place $port] { expr {$coordinate / double($dbu)} }]
    set name [string map {[ _ ] {}} $port]
    insert_buffer -buffer_cell sg13g2_buf_4 -net [[[$block findBTerm $port] getNet] getName] -location $location \
        -buffer_name ${name}_buffer -net_name ${name}_buffered
}

# Keep a buffer at rst_n
# Synthesis leaves two buffers at rst_n, so the port buffering passes it over, and setup
# repair can take one of them out and put the lane reset synchronizers on the port itself.
# rst_n gets a buffer of its own that no repair may remove.
set location [lmap coordinate [pin_place rst_n] { expr {$coordinate / double($dbu)} }]
insert_buffer -buffer_cell sg13g2_buf_4 -net [[[$block findBTerm rst_n] getNet] getName] -location $location \
    -buffer_name rst_n_buffer -net_name rst_n_buffered
set reset_buffer [[lindex [[[$block findBTerm rst_n] getNet] getITerms] 0] getInst]
$reset_buffer setDoNotTouch 1
puts "flow: [$reset_buffer getName] kept at rst_n"

# Move port cells into the fences at their pins
set port_cells [lmap chain {0 1 2 3 4 5 6 7} { $block findInst scan_out_gate_$chain }]
foreach bterm [$block getBTerms] {
    if {[$bterm getNet] ne "NULL" && [$bterm getSigType] ni {POWER GROUND}} {
        foreach iterm [[$bterm getNet] getITerms] {
            if {[string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
                lappend port_cells [$iterm getInst]
            }
        }
    }
}
set joined 0
foreach inst $port_cells {
    set group [fence_at {*}[$inst getLocation]]
    if {[$inst getGroup] eq "NULL" && $group ne "NULL"} {
        $group addInst $inst
        incr joined
    }
}
puts "flow: [llength $port_cells] port buffers and scan output gates, $joined joined fences"

# Find the core reset sinks
# The reset synchronizer's output passes the gate that holds it inactive in test mode,
# and then reaches every core register through the buffers of global placement, which
# are taken out. Synthesis may build that gate as a NOR with inverters behind it, since
# the clock gates' enables take the reset's complement, so the reset net is the net
# within three cells of the synchronizer that reaches the most register reset pins.
proc reset_pins {net} {
    set count 0
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            if {[string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
                lappend pending [[[$iterm getInst] getFirstOutput] getNet]
            } elseif {[[$iterm getMTerm] getName] eq "RESET_B"} {
                incr count
            }
        }
    }
    return $count
}
set frontier [list [[[$block findInst u_core_reset_sync.u_stage2] findITerm Q] getNet]]
set reset_net NULL
set reset_count 0
for {set depth 0} {$depth < 3} {incr depth} {
    set next {}
    foreach net $frontier {
        foreach iterm [$net getITerms] {
            set master [[[$iterm getInst] getMaster] getName]
            if {![$iterm isInputSignal] || [regexp {^sg13g2_(s?dfrbp|slgcp|dll|dlh)} $master]} {
                continue
            }
            set output [[$iterm getInst] getFirstOutput]
            if {$output eq "NULL" || [$output getNet] eq "NULL"} {
                continue
            }
            set output [$output getNet]
            lappend next $output
            set count [reset_pins $output]
            if {$count > $reset_count} {
                set reset_net $output
                set reset_count $count
            }
        }
    }
    set frontier $next
}
if {$reset_net eq "NULL"} {
    error "flow: no core reset net found behind the reset synchronizer"
}
# Collect a net's sinks behind its buffers
# The buffers are taken out.
proc tree_sinks {net label} {
    set sinks {}
    set removed {}
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending current]
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
                lappend pending [[$inst getFirstOutput] getNet]
                lappend removed $inst
                continue
            }
            lappend sinks [list {*}[$inst getLocation] $iterm]
        }
    }
    foreach inst $removed {
        set output [[$inst getFirstOutput] getNet]
        foreach iterm [$inst getITerms] {
            $iterm disconnect
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
    }
    puts "flow: [llength $sinks] $label sinks behind [$net getName], [llength $removed] buffers removed"
    return $sinks
}
set sinks [tree_sinks $reset_net "core reset"]

# Build the core reset tree
# Left to repair, this net became a chain of about 25 buffers, whose last registers had
# the worst recovery slack. The sinks are instead cut in halves across the longer side of
# their spread until each part fits under one buffer of the next level, so every level
# takes at most the kit's fanout of 8 and the tree stays about five levels deep. Buffers
# are sized by the spread of their loads and kept from resizing, because setup repair
# does not weigh recovery and shrank them to the smallest buffer.
proc split_sinks {sinks parts} {
    if {$parts == 1} {
        return [list $sinks]
    }
    set xs [lmap sink $sinks { lindex $sink 0 }]
    set ys [lmap sink $sinks { lindex $sink 1 }]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set sinks [lsort -integer -index $axis $sinks]
    set first [expr {$parts / 2}]
    set cut [expr {round([llength $sinks] * $first / double($parts))}]
    return [concat [split_sinks [lrange $sinks 0 [expr {$cut - 1}]] $first] \
        [split_sinks [lrange $sinks $cut end] [expr {$parts - $first}]]]
}
proc build_tree {name sinks} {
    set block [ord::get_db_block]
    if {[llength $sinks] > 8} {
        set reach 8
        while {$reach * 8 < [llength $sinks]} {
            set reach [expr {$reach * 8}]
        }
        set sinks [lmap part [split_sinks $sinks [expr {int(ceil([llength $sinks] / double($reach)))}]] {
            build_tree $name $part
        }]
    }
    set xs [lmap sink $sinks { lindex $sink 0 }]
    set ys [lmap sink $sinks { lindex $sink 1 }]
    set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $sinks]))}]
    set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $sinks]))}]
    set spread [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys]
        - [tcl::mathfunc::min {*}$ys]) / double([$block getDbUnitsPerMicron])}]
    set master [expr {$spread < 100 ? "sg13g2_buf_4" : $spread < 400 ? "sg13g2_buf_8" : "sg13g2_buf_16"}]
    set number [llength [dict get $::tree_buffers $name]]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${name}_buffer_$number]
    set net [odb::dbNet_create $block ${name}_$number]
    foreach sink $sinks {
        set iterm [lindex $sink 2]
        $iterm disconnect
        $iterm connect $net
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm X] connect $net
    set groups [lsort -unique [lmap sink $sinks { [[lindex $sink 2] getInst] getGroup }]]
    if {[llength $groups] == 1 && $groups ne "NULL"} {
        $groups addInst $buffer
    }
    dict lappend ::tree_buffers $name $buffer
    return [list $x $y [$buffer findITerm A]]
}

# Give each channel a subtree of its own
# A buffer whose loads straddle a channel's edge stood in one channel while it served
# another, and reset reached some channel registers from 400 um away. Each channel's
# registers now get their own subtree, whose buffers join the channel's fence, and the
# subtree roots join the other sinks. A buffer joins a fence only when all its loads
# stand in it.
proc build_channel_tree {name sinks} {
    dict set ::tree_buffers $name {}
    set channel_sinks [dict create]
    set other_sinks {}
    foreach sink $sinks {
        set group [[[lindex $sink 2] getInst] getGroup]
        if {$group ne "NULL" && [string match channel* [$group getName]]} {
            dict lappend channel_sinks [$group getName] $sink
        } else {
            lappend other_sinks $sink
        }
    }
    dict for {channel part} $channel_sinks {
        lappend other_sinks [build_tree $name $part]
    }
    return [build_tree $name $other_sinks]
}
set tree_buffers [dict create]
set root [build_channel_tree core_reset $sinks]
[lindex $root 2] connect $reset_net
foreach buffer [dict get $tree_buffers core_reset] {
    $buffer setDoNotTouch 1
}
puts "flow: core reset tree of [llength [dict get $tree_buffers core_reset]] buffers"

# Build the scan enable tree
# Global placement left this net as a tree of buffers and inverters up to 22 cells deep,
# placed without regard to the SRAM column. Over the banks only TopMetal1 runs north to
# south, and its branches to the channel registers took 22 of the wires across the outer
# banks, where global routing overflowed. Its buffers and inverters are taken out, and
# every scan enable pin must lie behind an even number of them. It is built anew like the
# reset tree, with a subtree for each channel, and left to repair for sizing.
proc scan_enable_sinks {net} {
    set sinks {}
    set removed {}
    set pending [list $net 0]
    while {[llength $pending]} {
        set pending [lassign $pending current inverted]
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^sg13g2_(buf|inv)_} $master]} {
                lappend pending [[$inst getFirstOutput] getNet] [expr {$inverted ^ [string match sg13g2_inv_* $master]}]
                lappend removed $inst
                continue
            }
            if {$inverted} {
                error "flow: [$inst getName]/[[$iterm getMTerm] getName] takes the scan enable inverted"
            }
            lappend sinks [list {*}[$inst getLocation] $iterm]
        }
    }
    foreach inst $removed {
        set output [[$inst getFirstOutput] getNet]
        foreach iterm [$inst getITerms] {
            $iterm disconnect
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
    }
    puts "flow: [llength $sinks] scan enable sinks behind [$net getName], [llength $removed] buffers and inverters removed"
    return $sinks
}
set scan_buffer [[lindex [[[$block findBTerm scan_en] getNet] getITerms] 0] getInst]
set scan_net [[$scan_buffer findITerm X] getNet]
set root [build_channel_tree scan_enable [scan_enable_sinks $scan_net]]
[lindex $root 2] connect $scan_net
puts "flow: scan enable tree of [llength [dict get $tree_buffers scan_enable]] buffers"

# Repair slew, load and fanout
# The kit's cells allow a fanout of 8.
set_max_fanout 8 [current_design]
estimate_parasitics -placement
repair_design
global_connect

# Repair setup
repair_timing -setup -repair_tns 100
global_connect

# Legalize
join_channels
detailed_placement

# Repair setup again after legalizing
# Legalizing moves a cell that repair left inside a channel, and that does not serve it,
# to the channel's end. Paths through such cells are repaired once more.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
global_connect
join_channels
detailed_placement
optimize_mirroring
check_placement -verbose

# Check the placed design
check_macros
check_supplies
estimate_parasitics -placement
check_constraints
report_group_slack
report_design_area

# Save netlist and layout
save_stage place
write_def $build_dir/place/placed.def
write_verilog $build_dir/place/$design.v
