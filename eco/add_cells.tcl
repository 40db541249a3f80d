# Canceller centre phase and AXI response ports on release 1.2's layout
source $::env(FLOW_DIR)/common.tcl
read_physical
read_corners
read_db $::env(ECO_START)
puts "flow: loaded $::env(ECO_START)"
set ::clock_tree_built 1
read_constraints $::env(BASE_SDC)
set block [ord::get_db_block]
set db [ord::get_db]
set report_dir $build_dir/edit
file mkdir $report_dir
# Route on 8 threads whatever THREADS is, so that the result repeats
set_thread_count 8
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1

# Name a cell as the netlists write it
proc plain_name {name} {
    return [string map {\\ {}} $name]
}

# Name a new cell or net as the layout stores names
# The layout keeps a backslash ahead of each bracket of a name.
proc layout_name {name} {
    return [string map {[ \\[ ] \\]} $name]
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

# Move a pin to another net
# Reset, clock and scan nets are marked dont_touch by the flow, so the mark is lifted while
# a pin leaves or joins them.
proc move_pin {iterm net} {
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        set held [$old isDoNotTouch]
        $old setDoNotTouch 0
        $iterm disconnect
        $old setDoNotTouch $held
    }
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $held
}

# Index the registers by their RTL names
# A register cell is named after its RTL bit, followed by the register kind after a dollar.
set registers [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^sg13g2_s?dfrbp} [[$inst getMaster] getName]]} {
        set name [plain_name [$inst getName]]
        dict set registers [lindex [split $name \$] 0] $inst
    }
}
proc register {name} {
    if {![dict exists $::registers $name]} {
        error "eco: no register $name in the layout"
    }
    return [dict get $::registers $name]
}
proc output_net {inst} {
    set net [[$inst findITerm Q] getNet]
    if {$net eq "NULL"} {
        error "eco: [$inst getName] drives no net"
    }
    return $net
}
puts "eco: [dict size $registers] registers in the layout"

# Take the fill out
# Fill goes back once the new cells are placed, and incremental routing follows every net
# that changes from here on.
remove_fillers
set before [net_pins]
global_route -start_incremental
set new_cells {}

# Read the centre phase block
# The block's cells come from its own synthesis. Each port bit maps to a net of the
# layout, and each inner net gets a new net.
set netlist_file [open $::env(ECO_BLOCK)]
set netlist [read $netlist_file]
close $netlist_file
set cells [regexp -all -inline {\n\s*(sg13g2_\w+)\s+\\?(\S+)\s*\(([^;]*)\);} $netlist]
if {![llength $cells]} {
    error "eco: no cells in $::env(ECO_BLOCK)"
}

# Map the block's ports
# The phase step is the upper 32 bits of the NCO's 48-bit frequency accumulator, and only
# the whole part of the drift enters.
set port_nets [dict create]
for {set bit 0} {$bit < 32} {incr bit} {
    dict set port_nets "phase\[$bit\]" [output_net [register "u_nco.phase\[$bit\]"]]
    if {$bit < 8} {
        set step [register "u_nco.frequency_low\[[expr {$bit + 16}]\]"]
    } else {
        set step [register "u_nco.frequency_high\[[expr {$bit - 8}]\]"]
    }
    dict set port_nets "step\[$bit\]" [output_net $step]
    if {$bit >= 16} {
        dict set port_nets "drift\[$bit\]" [output_net [register "u_regs.cfg_nco_drift\[$bit\]"]]
    }
    dict set port_nets "centre\[$bit\]" [odb::dbNet_create $block [layout_name "u_lms.centre_phase\[$bit\]"]]
}

# Add the block's cells
# The block's registers become scan flops, as the flow's scan swap makes them. Their
# clock, reset and scan pins are joined once they are placed.
set block_cells {}
set block_registers {}
foreach {all master name pins} $cells {
    if {[regexp {^sg13g2_dfrbp(q?)_(\d+)$} $master -> q size]} {
        set master sg13g2_sdfrbp${q}_$size
    }
    set cell_master [$db findMaster $master]
    if {$cell_master eq "NULL"} {
        error "eco: no cell $master"
    }
    set inst [odb::dbInst_create $block $cell_master [layout_name "u_lms.u_centre.[plain_name $name]"]]
    if {[string match sg13g2_sdfrbp* $master]} {
        lappend block_registers $inst
    }
    foreach {all pin net} [regexp -all -inline {\.(\w+)\(\s*([^)]*?)\s*\)} $pins] {
        set net [string trim [plain_name $net]]
        if {$net in {clk rst_n}} {
            continue
        }
        if {[dict exists $port_nets $net]} {
            set layout_net [dict get $port_nets $net]
        } elseif {[regexp {^(phase|step|drift|centre)\[} $net]} {
            error "eco: block port bit $net has no net in the layout"
        } else {
            set layout_net [$block findNet [layout_name "u_lms.u_centre.$net"]]
            if {$layout_net eq "NULL"} {
                set layout_net [odb::dbNet_create $block [layout_name "u_lms.u_centre.$net"]]
            }
        }
        [$inst findITerm $pin] connect $layout_net
    }
    lappend block_cells $inst
}
lappend new_cells {*}$block_cells
puts "eco: [llength $block_cells] cells of the centre phase block added, [llength $block_registers] of them registers"

# Find the angle subtraction
# The cone of the angle registers' inputs is traced back to registers. A cell belongs to
# the subtraction alone when every load of its output lies in the cone, and its inputs
# from the NCO phase, directly or through repeaters, move to the centre phase.
proc is_sequential {inst} {
    set master [$inst getMaster]
    return [expr {[$master isBlock] || [regexp {^sg13g2_(s?dfrbp|dllrq|slgcp|tie)} [$master getName]]}]
}
proc is_repeater {inst} {
    return [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]
}
set angle_pins {}
dict for {name inst} $registers {
    if {[string match {u_lms.reference_angle*} $name]} {
        lappend angle_pins [$inst findITerm D]
    }
}
if {[llength $angle_pins] != 30} {
    error "eco: [llength $angle_pins] angle registers, 30 expected"
}
set cone [dict create]
set pending [lmap iterm $angle_pins {$iterm getNet}]
while {[llength $pending]} {
    set pending [lassign $pending net]
    set driver [net_driver $net]
    if {$driver eq "NULL" || [is_sequential $driver] || [dict exists $cone $driver]} {
        continue
    }
    dict set cone $driver 0
    foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend pending [$iterm getNet]
        }
    }
}
set angle_set [dict create]
foreach iterm $angle_pins {
    dict set angle_set $iterm 1
}
set changed 1
while {$changed} {
    set changed 0
    dict for {inst own} $cone {
        if {$own} {
            continue
        }
        set own 1
        foreach load [[[$inst getFirstOutput] getNet] getITerms] {
            set reader [$load getInst]
            if {[$load isInputSignal] && ![dict exists $angle_set $load]
                    && !([dict exists $cone $reader] && [dict get $cone $reader])} {
                set own 0
                break
            }
        }
        if {$own} {
            dict set cone $inst 1
            set changed 1
        }
    }
}

# Trace the NCO phase through repeaters and inverters
proc is_inverter {inst} {
    return [string match sg13g2_inv_* [[$inst getMaster] getName]]
}
set phase_bits [dict create]
for {set bit 0} {$bit < 32} {incr bit} {
    set pending [list [dict get $port_nets "phase\[$bit\]"] 0]
    while {[llength $pending]} {
        set pending [lassign $pending net inverted]
        dict set phase_bits $net [list $bit $inverted]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [is_repeater $inst]} {
                lappend pending [[$inst getFirstOutput] getNet] $inverted
            } elseif {[$iterm isInputSignal] && [is_inverter $inst]} {
                lappend pending [[$inst getFirstOutput] getNet] [expr {!$inverted}]
            }
        }
    }
}

# Recognize scan inputs
# A chain enters a flop at SCD, a lockup latch at D and the scan output gate at B.
proc is_scan_input {iterm} {
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    set master [[$inst getMaster] getName]
    return [expr {$pin eq "SCD" || ([string match sg13g2_dllrq* $master] && $pin eq "D")
        || ([string match scan_out_gate_* [$inst getName]] && $pin eq "B")}]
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
        } elseif {[is_repeater $inst] || [is_inverter $inst]} {
            lappend found {*}[scan_loads [[$inst getFirstOutput] getNet]]
        }
    }
    return $found
}

# Give the centre phase an inverted copy where needed
proc centre_net {bit inverted} {
    set name [layout_name [expr {$inverted ? "u_lms.centre_phase_n\[$bit\]" : "u_lms.centre_phase\[$bit\]"}]]
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
        set inverter [odb::dbInst_create $::block [$::db findMaster sg13g2_inv_1] "u_lms.u_centre.invert_$bit"]
        [$inverter findITerm A] connect [dict get $::port_nets "centre\[$bit\]"]
        [$inverter findITerm Y] connect $net
        lappend ::block_cells $inverter
        lappend ::new_cells $inverter
    }
    return $net
}

# Move the subtraction's phase inputs
# The move is made where the subtraction takes the phase from a net that other logic
# reads too. Repeaters and inverters of the subtraction's own follow it unchanged.
set moved 0
set moved_bits [dict create]
dict for {inst own} $cone {
    if {!$own} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL" || ![dict exists $phase_bits $net]} {
            continue
        }
        set driver [net_driver $net]
        if {$driver ne "NULL" && [dict exists $cone $driver] && [dict get $cone $driver]} {
            continue
        }
        lassign [dict get $phase_bits $net] bit inverted
        move_pin $iterm [centre_net $bit $inverted]
        dict incr moved_bits $bit
        incr moved
    }
}
dict for {inst own} $cone {
    if {$own || [is_repeater $inst] || [is_inverter $inst]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [dict exists $phase_bits [$iterm getNet]]} {
            error "eco: [$inst getName] reads the NCO phase and also feeds logic outside the angle subtraction"
        }
    }
}
if {[dict size $moved_bits] != 32} {
    error "eco: the angle subtraction reads [dict size $moved_bits] NCO phase bits, 32 expected"
}
puts "eco: [dict size $cone] cells in the angle cone, $moved phase inputs moved to the centre phase"

# Find a port's buffered net
# The input buffer at a port drives the net that the logic reads.
proc port_net {name} {
    set net [[[ord::get_db_block] findBTerm $name] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [is_repeater [$iterm getInst]]} {
            return [[[$iterm getInst] getFirstOutput] getNet]
        }
    }
    return $net
}

# Add the port reset
# The response port copies are cleared by s_axi_aresetn itself, held off by test_mode.
set port_reset [odb::dbNet_create $block axi_port_rst_n]
set reset_gate [odb::dbInst_create $block [$db findMaster sg13g2_or2_1] eco_axi_port_reset]
[$reset_gate findITerm A] connect [port_net s_axi_aresetn]
[$reset_gate findITerm B] connect [port_net test_mode]
[$reset_gate findITerm X] connect $port_reset
lappend new_cells $reset_gate

# Tell whether a net reaches a port
proc net_has_port {net port} {
    return [expr {$port in [lmap bterm [$net getBTerms] {$bterm getName}]}]
}

# Split each response register
# The released register keeps driving its port and now takes the port reset. A new twin on
# the same clock net and next state, with the synchronized reset, feeds every other reader
# and follows it on its scan chain.
set twins {}
foreach {port state} {s_axi_bvalid u_regs.write_response s_axi_rvalid u_regs.read_response} {
    set copy [register "u_regs.$port"]
    set copy_out [output_net $copy]
    set twin [odb::dbInst_create $block [$copy getMaster] "$state\$_DFF_PP0_"]
    set twin_out [odb::dbNet_create $block $state]
    foreach pin {D CLK RESET_B SCE} {
        move_pin [$twin findITerm $pin] [[$copy findITerm $pin] getNet]
    }
    [$twin findITerm Q] connect $twin_out

    # Keep the port path on the copy
    # The copy's output reaches the port through its buffer. Every other reader, the next
    # scan cell included, moves to the twin, and the twin's scan input takes the copy.
    set port_loads 0
    foreach iterm [$copy_out getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[is_repeater $inst] && [net_has_port [[$inst getFirstOutput] getNet] $port]} {
            incr port_loads
            continue
        }
        move_pin $iterm $twin_out
    }
    if {[net_has_port $copy_out $port]} {
        incr port_loads
    }
    if {$port_loads != 1} {
        error "eco: [$copy getName] reaches $port by $port_loads paths, 1 expected"
    }
    move_pin [$twin findITerm SCD] $copy_out
    move_pin [$copy findITerm RESET_B] $port_reset
    lassign [$copy getLocation] x y
    $twin setLocation $x $y
    $twin setOrient [$copy getOrient]
    $twin setPlacementStatus PLACED
    lappend twins $copy $twin
    lappend new_cells $twin
    puts "eco: [$copy getName] drives $port alone, [$twin getName] takes its other readers"
}

# Place the port reset gate beside the write response
lassign [[register u_regs.s_axi_bvalid] getLocation] x y
$reset_gate setLocation $x $y
$reset_gate setPlacementStatus PLACED

# Place the block's cells
# Each cell starts at the mean place of the pins on its nets, taken over a few rounds, so
# the block settles between the NCO registers and the angle subtraction.
proc pin_place {iterm} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set is_new [dict create]
foreach inst $block_cells {
    dict set is_new $inst 1
}
set places [dict create]
foreach inst $block_cells {
    dict set places $inst {0 0}
}
for {set round 0} {$round < 40} {incr round} {
    foreach inst $block_cells {
        set sum_x 0.0
        set sum_y 0.0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
                continue
            }
            foreach other [$net getITerms] {
                set reader [$other getInst]
                if {$reader eq $inst} {
                    continue
                }
                if {[dict exists $is_new $reader]} {
                    if {$round == 0} {
                        continue
                    }
                    lassign [dict get $places $reader] px py
                } else {
                    lassign [pin_place $other] px py
                }
                set sum_x [expr {$sum_x + $px}]
                set sum_y [expr {$sum_y + $py}]
                incr count
            }
        }
        if {$count} {
            dict set places $inst [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
        }
    }
}
foreach inst $block_cells {
    lassign [dict get $places $inst] x y
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
}

# Legalize the new cells
# Every cell of the released layout is locked, so only the ECO's own cells may move.
set new_set [dict create]
foreach inst $new_cells {
    dict set new_set $inst 1
}
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $new_set $inst]} {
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
set spread 0
foreach inst $block_cells {
    lassign [dict get $places $inst] x y
    lassign [$inst getLocation] px py
    set spread [expr {max($spread, abs($px - $x) + abs($py - $y))}]
}
puts [format "eco: %d cells placed, farthest %.1f um from its start" [llength $new_cells] \
    [expr {$spread / double([$block getDbUnitsPerMicron])}]]

# Follow the scan path from a net
# Scan inputs are found through repeaters and inverters. A net is scan-only when nothing
# but such a path reads it.
proc scan_pins {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[is_scan_input $iterm]} {
            lappend found $iterm
        } elseif {[is_repeater $inst] || [is_inverter $inst]} {
            lappend found {*}[scan_pins [[$inst getFirstOutput] getNet]]
        }
    }
    return $found
}
proc scan_only {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || [is_scan_input $iterm]} {
            continue
        }
        set inst [$iterm getInst]
        if {!([is_repeater $inst] || [is_inverter $inst]) || ![scan_only [[$inst getFirstOutput] getNet]]} {
            return 0
        }
    }
    return 1
}

# Put a new flop on a scan chain behind another
# The scan path that left the flop ahead now leaves the new one.
proc insert_on_chain {ahead inst} {
    set ahead_out [[$ahead findITerm Q] getNet]
    set out [[$inst findITerm Q] getNet]
    foreach iterm [$ahead_out getITerms] {
        set load [$iterm getInst]
        if {![$iterm isInputSignal] || $load eq $inst} {
            continue
        }
        if {[is_scan_input $iterm]} {
            move_pin $iterm $out
        } elseif {[is_repeater $load] || [is_inverter $load]} {
            set below [scan_pins [[$load getFirstOutput] getNet]]
            if {![llength $below]} {
                continue
            } elseif {[scan_only [[$load getFirstOutput] getNet]]} {
                move_pin $iterm $out
            } else {
                foreach pin $below {
                    move_pin $pin $out
                }
            }
        }
    }
    move_pin [$inst findITerm SCD] $ahead_out
}

# Find the free core clock's leaf nets
# The tree is followed down from its root through clock buffers alone, so that gated
# subtrees are left out. A leaf net is one that reaches a register's clock pin, since the
# nets that feed only clock gates are branches that the tree made early on purpose.
proc clock_root {net} {
    while {1} {
        set driver [net_driver $net]
        if {$driver eq "NULL" || ![string match sg13g2_buf* [[$driver getMaster] getName]]} {
            return $net
        }
        set net [[$driver findITerm A] getNet]
    }
}
proc is_register {inst} {
    return [regexp {^sg13g2_s?dfrbp} [[$inst getMaster] getName]]
}
proc leaf_nets {root} {
    set leaves {}
    set pending [list $root]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        set sinks 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[string match sg13g2_buf* [[$inst getMaster] getName]]} {
                lappend pending [[$inst getFirstOutput] getNet]
            } elseif {[[$iterm getMTerm] getName] eq "CLK" && [is_register $inst]} {
                incr sinks
            }
        }
        if {$sinks} {
            lappend leaves $net
        }
    }
    return $leaves
}
proc net_loads {net} {
    return [llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? 1 : [continue]}}]]
}
proc nearest {x y candidates} {
    set best ""
    set best_distance 0
    foreach other $candidates {
        lassign [$other getLocation] ox oy
        set distance [expr {abs($ox - $x) + abs($oy - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $other
            set best_distance $distance
        }
    }
    return $best
}

# Give the centre phase registers leaf buffers of their own
# The leaf nets near the canceller already drive 8 pins, the kit's fanout limit. The
# registers are taken in groups of 8 by place, and each group gets a copy of the nearest
# leaf buffer whose parent net has room, on that parent, so that the new leaf sees the
# same insertion delay as its sibling.
set spur_registers {}
dict for {name inst} $registers {
    if {[string match {u_lms.spur_phase_fine*} $name]} {
        lappend spur_registers $inst
    }
}
set core_root [clock_root [[[lindex $spur_registers 0] findITerm CLK] getNet]]
set siblings {}
foreach net [leaf_nets $core_root] {
    set driver [net_driver $net]
    if {$driver ne "NULL" && [string match sg13g2_buf* [[$driver getMaster] getName]]} {
        lappend siblings $driver
    }
}
set ordered [lsort -command {apply {{a b} {
    lassign [$a getLocation] ax ay
    lassign [$b getLocation] bx by
    expr {$ay != $by ? ($ay < $by ? -1 : 1) : ($ax < $bx ? -1 : ($ax > $bx ? 1 : 0))}
}}} $block_registers]
set clock_pairs {}
set leaf_buffers {}
for {set group 0} {$group * 8 < [llength $ordered]} {incr group} {
    set members [lrange $ordered [expr {$group * 8}] [expr {$group * 8 + 7}]]
    set sum_x 0
    set sum_y 0
    foreach inst $members {
        lassign [$inst getLocation] x y
        incr sum_x $x
        incr sum_y $y
    }
    set x [expr {$sum_x / [llength $members]}]
    set y [expr {$sum_y / [llength $members]}]
    set open [lmap buffer $siblings {expr {[net_loads [[$buffer findITerm A] getNet]] < 8 ? $buffer : [continue]}}]
    set sibling [nearest $x $y $open]
    if {$sibling eq ""} {
        error "eco: no leaf buffer of the core clock has room on its parent net"
    }
    set parent [[$sibling findITerm A] getNet]
    set buffer [odb::dbInst_create $block [$sibling getMaster] "u_lms.u_centre.clock_leaf_buffer_$group"]
    set leaf [odb::dbNet_create $block "u_lms.u_centre.clock_leaf_$group"]
    move_pin [$buffer findITerm A] $parent
    [$buffer getFirstOutput] connect $leaf
    $leaf setSigType CLOCK
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend leaf_buffers $buffer
    lappend new_cells $buffer
    foreach iterm [[[$sibling getFirstOutput] getNet] getITerms] {
        if {[$iterm isInputSignal] && [is_register [$iterm getInst]]} {
            set reference [$iterm getInst]
            break
        }
    }
    foreach inst $members {
        move_pin [$inst findITerm CLK] $leaf
        lappend clock_pairs $reference $inst
    }
    puts "eco: leaf buffer [$buffer getName] beside [$sibling getName] drives [llength $members] centre phase registers"
}

# Legalize the leaf buffers
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $leaf_buffers $inst] < 0} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Stitch the centre phase registers
# Each register takes the reset and scan enable of the nearest spur phase register, which
# runs on the free core clock too, and follows it on its scan chain.
set chain_tail [dict create]
foreach inst $block_registers {
    lassign [$inst getLocation] x y
    set neighbour [nearest $x $y $spur_registers]
    foreach pin {RESET_B SCE} {
        move_pin [$inst findITerm $pin] [[$neighbour findITerm $pin] getNet]
    }
    set ahead [expr {[dict exists $chain_tail $neighbour] ? [dict get $chain_tail $neighbour] : $neighbour}]
    insert_on_chain $ahead $inst
    dict set chain_tail $neighbour $inst
    lappend twins $neighbour $inst
}
puts "eco: [llength $block_registers] centre phase registers stitched behind [dict size $chain_tail] spur phase registers"

# Trace the scan chains
# Each chain runs from its scan input port through flops, an optional lockup latch and
# repeaters to the test_mode gate ahead of its scan output port. Every new register must
# now lie on the chain of the register that it follows.
set on_chain [dict create]
for {set chain 0} {$chain < 8} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set flops 0
    set last ""
    while {1} {
        set next [scan_loads $net]
        if {[llength $next] != 1} {
            error "eco: chain $chain forks or stops after $flops flops"
        }
        set inst [lindex $next 0]
        if {[string match scan_out_gate_* [$inst getName]]} {
            break
        }
        if {[regexp {^sg13g2_s?dfrbp} [[$inst getMaster] getName]]} {
            incr flops
            set last $inst
            dict set on_chain $inst $chain
        }
        set net [[$inst findITerm Q] getNet]
    }
    puts [format "scan: chain %d  %5d flops, ends at %s" $chain $flops [$last getName]]
}
foreach {copy twin} $twins {
    if {![dict exists $on_chain $twin] || [dict get $on_chain $twin] != [dict get $on_chain $copy]} {
        error "eco: [$twin getName] is not on the scan chain of [$copy getName]"
    }
}

# List the new cells
set list [open $report_dir/added_cells.txt w]
foreach inst $new_cells {
    puts $list [plain_name [$inst getName]]
}
close $list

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

# Check the new registers' clocks
# Each new register shares the clock net of a register of the released layout, so the two
# must see the same clock arrival within 50 ps, latest and earliest, a twelfth of the
# core tree's skew limit.
estimate_parasitics -global_routing
foreach {copy twin} [concat [lrange $twins 0 3] $clock_pairs] {
    foreach kind {arrival_max_rise arrival_min_rise} {
        set arrivals {}
        foreach inst [list $copy $twin] {
            set pin [get_pins "[$inst getName]/CLK"]
            if {[llength $pin] != 1} {
                error "eco: no single clock pin on [$inst getName]"
            }
            lappend arrivals [get_property $pin $kind]
        }
        puts [format "eco: clock %s at %s and %s: %.3f and %.3f ns" [lindex [split $kind _] 1] \
            [$copy getName] [$twin getName] {*}$arrivals]
        if {abs([lindex $arrivals 0] - [lindex $arrivals 1]) > 0.05} {
            error "eco: [$twin getName] is clocked apart from [$copy getName]"
        }
    }
}
save_stage edit
if {$violations || $antennas} {
    error "eco: the edit left $violations routing and $antennas antenna violations"
}
