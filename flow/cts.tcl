# Clock tree synthesis
source $::env(FLOW_DIR)/common.tcl
load_stage place
set_mode func
read_constraints $::env(SDC_FILE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set_dont_use {sg13g2_sighold sg13g2_lgcp_1 sg13g2_dfrbp_2 sg13g2_sdfrbp_2}

# Move each test clock select to its pin
# The placer pulls the selects toward scan_clk and test_mode. Each one belongs beside its
# clock pin on the west edge, so that the tree starts there. A select joins the fence that
# covers its pin, or legalizing would push it out, and it is kept from being sized or
# copied by the tree builder.
set clock_ports {core_clk axi_clk lane0_clk lane1_clk lane2_clk lane3_clk}
foreach port $clock_ports {
    set bterm [$block findBTerm $port]
    set select [[lindex [[$bterm getNet] getITerms] 0] getInst]
    set pin_box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set select_y [expr {$pin_y - [[$select getMaster] getHeight] / 2}]
    $select setLocation [$core xMin] $select_y
    $select setPlacementStatus PLACED
    foreach group [$block getGroups] {
        set region [$group getRegion]
        if {$region eq "NULL"} {
            continue
        }
        foreach box [$region getBoundaries] {
            if {[$box yMin] <= $select_y && $select_y < [$box yMax] && [$box xMin] <= [$core xMin]} {
                $group addInst $select
            }
        }
    }
    set_dont_touch [$select getName]
    puts [format "flow: test select %s at the %s pin, y %.1f um" [$select getName] $port [expr {$pin_y / double($dbu)}]]
}
detailed_placement

# Build the lane trees by hand
# A lane's sinks lie in its fence, a strip 50 um wide, so they are cut by height into
# groups of 8, the kit's fanout limit. A buffer drives each group, from the select where
# there are 8 groups or fewer and else through buffers at the middle of 8 groups each.
# The tree builder leaves these nets alone.
proc place_driver {name master loads} {
    set block [ord::get_db_block]
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    set driver [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${name}_buffer]
    set x 0
    set y 0
    foreach iterm $loads {
        lassign [[$iterm getInst] getLocation] load_x load_y
        set x [expr {$x + $load_x}]
        set y [expr {$y + $load_y}]
        $iterm disconnect
        $iterm connect $net
    }
    $driver setLocation [expr {$x / [llength $loads]}] [expr {$y / [llength $loads]}]
    $driver setPlacementStatus PLACED
    [$driver findITerm X] connect $net
    return $driver
}
foreach lane {0 1 2 3} {
    set select [[lindex [[[$block findBTerm lane${lane}_clk] getNet] getITerms] 0] getInst]
    set root [[$select findITerm X] getNet]
    set sinks {}
    foreach iterm [$root getITerms] {
        if {[$iterm isInputSignal]} {
            lappend sinks [list [lindex [[$iterm getInst] getLocation] 1] $iterm]
        }
    }
    set sinks [lmap entry [lsort -integer -index 0 $sinks] { lindex $entry 1 }]
    set leaves {}
    for {set first 0} {$first < [llength $sinks]} {incr first 8} {
        lappend leaves [place_driver lane${lane}_clock_leaf_[llength $leaves] sg13g2_buf_8 \
            [lrange $sinks $first [expr {$first + 7}]]]
    }
    set drivers $leaves
    if {[llength $leaves] > 8} {
        set middles [expr {int(ceil([llength $leaves] / 8.0))}]
        set share [expr {int(ceil([llength $leaves] / double($middles)))}]
        set drivers {}
        for {set first 0} {$first < [llength $leaves]} {incr first $share} {
            set inputs [lmap leaf [lrange $leaves $first [expr {$first + $share - 1}]] { $leaf findITerm A }]
            lappend drivers [place_driver lane${lane}_clock_middle_[llength $drivers] sg13g2_buf_16 $inputs]
        }
    }
    foreach driver $drivers {
        [$driver findITerm A] connect $root
    }
    foreach inst [concat $leaves $drivers] {
        [$select getGroup] addInst $inst
    }
    puts "flow: lane${lane}_clk tree of [llength $sinks] sinks, [llength $leaves] leaf and [llength $drivers] upper buffers"
}

# Find the SRAM pairs
# Banks are stacked in facing pairs, so taken north to south each pair shares a channel.
# The channel spans the pair's width between the facing edges.
set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $sram_cell} {
        lappend banks [list [[$inst getBBox] yMin] $inst]
    }
}
set banks [lmap entry [lsort -integer -decreasing -index 0 $banks] { lindex $entry 1 }]
set channels {}
for {set pair 0} {$pair < [llength $banks] / 2} {incr pair} {
    set upper [[lindex $banks [expr {2 * $pair}]] getBBox]
    set lower [[lindex $banks [expr {2 * $pair + 1}]] getBBox]
    lappend channels [list [expr {min([$upper xMin], [$lower xMin])}] [$lower yMax] \
        [expr {max([$upper xMax], [$lower xMax])}] [$upper yMin]]
}

# Join a cell to the fence under it
proc join_fence {inst} {
    lassign [$inst getLocation] x y
    foreach group [[ord::get_db_block] getGroups] {
        set region [$group getRegion]
        if {$region eq "NULL"} {
            continue
        }
        foreach box [$region getBoundaries] {
            if {[$box xMin] <= $x && $x < [$box xMax] && [$box yMin] <= $y && $y < [$box yMax]} {
                $group addInst $inst
                return
            }
        }
    }
}

# Drive loads in groups along x
# The loads come in x order. A group closes at 8 loads, or where the next load would
# stretch it a quarter beyond the mean span of a full group, so that sparse stretches
# get shorter groups and the wires under the drivers stay alike.
proc drive_groups {prefix master loads} {
    set xs [lmap iterm $loads { lindex [[$iterm getInst] getLocation] 0 }]
    set limit [expr {1.25 * ([lindex $xs end] - [lindex $xs 0]) * 8 / [llength $loads]}]
    set drivers {}
    set group {}
    foreach iterm $loads x $xs {
        if {[llength $group] == 8 || ([llength $group] && $x - $start > $limit)} {
            lappend drivers [place_driver ${prefix}_[llength $drivers] $master $group]
            set group {}
        }
        if {![llength $group]} {
            set start $x
        }
        lappend group $iterm
    }
    lappend drivers [place_driver ${prefix}_[llength $drivers] $master $group]
    foreach driver $drivers {
        join_fence $driver
    }
    return $drivers
}

# Cut loads into groups of at most 8
# The loads are halved along the longer side of their spread until no part holds more
# than 8, with the parts sized so that as few groups as possible come out. Of the cuts
# that keep that count, the one at the widest gap between loads is taken, so that a gate
# whose registers stand in two places gets no leaf that spans both; a leaf across the
# core once broke the clock slew limit. A gap of more than 200 um is cut wherever it lies,
# at the cost of one more group, because a count-keeping cut once left a leaf of six
# registers with two more 820 um away, which broke the limit too.
proc cut_loads {loads} {
    set count [llength $loads]
    if {$count <= 8} {
        return [list $loads]
    }
    set points [lmap iterm $loads { concat [[$iterm getInst] getLocation] [list $iterm] }]
    set xs [lmap point $points { lindex $point 0 }]
    set ys [lmap point $points { lindex $point 1 }]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
        >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set points [lsort -integer -index $axis $points]
    set groups [expr {int(ceil($count / 8.0))}]
    set balanced [expr {int(round($count * ($groups / 2) / double($groups)))}]
    set lowest [expr {max(1, $count - 8 * ($groups - $groups / 2))}]
    set highest [expr {min($count - 1, 8 * ($groups / 2))}]
    set first $balanced
    set widest -1
    for {set cut $lowest} {$cut <= $highest} {incr cut} {
        set gap [expr {[lindex $points $cut $axis] - [lindex $points [expr {$cut - 1}] $axis]}]
        if {$gap > $widest || ($gap == $widest && abs($cut - $balanced) < abs($first - $balanced))} {
            set widest $gap
            set first $cut
        }
    }

    # Cut a far gap wherever it lies
    set far_gap [expr {200 * [[ord::get_db_block] getDbUnitsPerMicron]}]
    for {set cut 1} {$cut < $count} {incr cut} {
        set gap [expr {[lindex $points $cut $axis] - [lindex $points [expr {$cut - 1}] $axis]}]
        if {$gap > $far_gap && $gap > $widest} {
            set widest $gap
            set first $cut
        }
    }
    set ordered [lmap point $points { lindex $point 2 }]
    return [concat [cut_loads [lrange $ordered 0 [expr {$first - 1}]]] [cut_loads [lrange $ordered $first end]]]
}

# Join the fence that holds every load
# A subtree cell joins a fence only when all its loads lie in that fence's group, so a
# gate whose registers straddle a channel's edge is legalized outside the channel.
proc join_loads_fence {inst loads} {
    set groups [lsort -unique [lmap iterm $loads { [$iterm getInst] getGroup }]]
    if {[llength $groups] == 1 && $groups ne "NULL"} {
        $groups addInst $inst
    }
}

# Build a subtree under each clock gate
# The kit's gate comes in one drive strength, about that of sg13g2_buf_1, and its delay
# grew to 0.6 ns at the slow corner with six leaves on its output. A gate with more than
# 8 registers therefore drives one sg13g2_buf_16 beside it, which drives the subtree. The
# registers are cut into nearby groups of at most 8, each under a sg13g2_buf_8 at the
# group's middle, and the leaves are grouped again under sg13g2_buf_16 cells until 8 or
# fewer remain for the gate's buffer. A gate with 8 registers or fewer drives them
# directly. The gate moves to the middle of what it drives. The tree builder times each
# gate with the subtree behind it when it balances the core tree.
set gate_registers [dict create]
set gate_count 0
foreach gate [$block getInsts] {
    if {[[$gate getMaster] getName] ne $clock_gate_cell} {
        continue
    }
    set gated_net [[$gate findITerm GCLK] getNet]
    $gated_net setSigType CLOCK
    set loads [lmap iterm [$gated_net getITerms] { if {[$iterm isInputSignal]} { set iterm } else { continue } }]
    set registers $loads
    dict set gate_registers [$gate getName] [lmap iterm $loads { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]
    set level 0
    set master sg13g2_buf_8
    set cells {}
    if {[llength $loads] > 8} {
        while {[llength $loads] > 8} {
            set drivers {}
            foreach group [cut_loads $loads] {
                lappend drivers [place_driver [$gate getName]_clock_${level}_[llength $drivers] $master $group]
            }
            lappend cells {*}$drivers
            set loads [lmap driver $drivers { $driver findITerm A }]
            set master sg13g2_buf_16
            incr level
        }
        set driver [place_driver [$gate getName]_clock_driver sg13g2_buf_16 $loads]
        lappend cells $driver
        set loads [list [$driver findITerm A]]
    }
    foreach iterm $loads {
        $iterm connect $gated_net
    }
    set x 0
    set y 0
    foreach iterm $loads {
        lassign [[$iterm getInst] getLocation] load_x load_y
        set x [expr {$x + $load_x}]
        set y [expr {$y + $load_y}]
    }
    $gate setLocation [expr {$x / [llength $loads]}] [expr {$y / [llength $loads]}]
    $gate setPlacementStatus PLACED
    foreach cell [concat $cells [list $gate]] {
        join_loads_fence $cell $registers
    }
    incr gate_count
    puts [format "gate: %s clocks %d registers through %d levels and %s" [$gate getName] \
        [llength $registers] $level [expr {[llength $cells] ? "a driver" : "no driver"}]]
}
puts "flow: $gate_count clock gates with subtrees"

# Build a branch for each SRAM channel
# The tree builder fed the channel registers across the banks through weak leaves, so
# they came out among the latest registers of the block, and the SRAM clocks, set against
# the mean of all registers, led them by up to 0.55 ns. Each channel's registers now get
# a branch of their own, cut by x into leaves of at most 8 under levels of at most 8 up
# to one top buffer, with a lead buffer and an entry buffer above it. The SRAM clocks are
# tapped between entry and lead buffer once the tree is built, and leave it until then.
set core_select [[lindex [[[$block findBTerm core_clk] getNet] getITerms] 0] getInst]
set core_root [[$core_select findITerm X] getNet]
set branches {}
set channel_registers [dict create]
for {set pair 0} {$pair < [llength $channels]} {incr pair} {
    lassign [lindex $channels $pair] left bottom right top
    set sinks {}
    foreach iterm [$core_root getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || [[$inst getMaster] isBlock]} {
            continue
        }
        if {[dict exists $gate_registers [$inst getName]]} {
            set group [$inst getGroup]
            if {$group eq "NULL" || [$group getName] ne "channel$pair"} {
                continue
            }
        }
        lassign [$inst getLocation] x y
        if {$left <= $x && $x < $right && $bottom <= $y && $y < $top} {
            lappend sinks [list $x $iterm]
        }
    }
    foreach bank [lrange $banks [expr {2 * $pair}] [expr {2 * $pair + 1}]] {
        [$bank findITerm A_CLK] disconnect
    }
    if {![llength $sinks]} {
        error "flow: channel $pair holds no core_clk register"
    }
    set loads [lmap entry [lsort -integer -index 0 $sinks] { lindex $entry 1 }]
    set registers {}
    set gates {}
    set free {}
    foreach iterm $loads {
        set name [[$iterm getInst] getName]
        if {[dict exists $gate_registers $name]} {
            lappend registers {*}[dict get $gate_registers $name]
            lappend gates $iterm
        } else {
            lappend registers $name/[[$iterm getMTerm] getName]
            lappend free $iterm
        }
    }
    dict set channel_registers $pair $registers

    # Balance the ungated channel registers against the gated ones
    # The bank's enable, write and address registers are not gated, and they drive the
    # same macro pins as the gated data registers, so they must be clocked with them.
    # They get the same subtree as a gate's registers, with a sg13g2_buf_1 standing in
    # for the gate, whose drive is alike.
    if {[llength $gates] && [llength $free]} {
        set leaves [lmap group [cut_loads $free] { place_driver channel${pair}_clock_free_[incr leaf_count($pair)] sg13g2_buf_8 $group }]
        set driver [place_driver channel${pair}_clock_free_driver sg13g2_buf_16 [lmap leaf $leaves { $leaf findITerm A }]]
        set balance [place_driver channel${pair}_clock_balance sg13g2_buf_1 [list [$driver findITerm A]]]
        foreach cell [concat $leaves [list $driver $balance]] {
            join_fence $cell
        }
        set loads [lsort -command {apply {{a b} {expr {[lindex [[$a getInst] getLocation] 0] - [lindex [[$b getInst] getLocation] 0]}}}} \
            [concat $gates [list [$balance findITerm A]]]]
    }
    set master sg13g2_buf_8
    set level 0
    while {[llength $loads] > 1} {
        set drivers [drive_groups channel${pair}_clock_${level} $master $loads]
        set loads [lmap driver $drivers { $driver findITerm A }]
        set master sg13g2_buf_16
        incr level
    }
    set lead [place_driver channel${pair}_clock_lead sg13g2_buf_8 $loads]
    set entry [place_driver channel${pair}_clock_entry sg13g2_buf_16 [list [$lead findITerm A]]]
    join_fence $lead
    join_fence $entry
    lappend branches $entry
    puts "flow: channel $pair clock branch of [llength $registers] registers behind [llength $gates] gates and a balance buffer, $level levels under its lead and entry"
}

# Feed the channel entries from one trunk
# The tree builder reached the four entries by paths of their own, whose delays grew
# apart by up to 0.1 ns from the placement estimate to the global routes. A trunk 20 um
# west of the column, clear of the keep-out at its ends, feeds them instead, each buffer
# at the middle height of the two it drives, so that every entry is reached through
# equal lengths of wire. The trunk's root is the one sink that the tree builder sees for
# all channels.
set column_left [tcl::mathfunc::min {*}[lmap box $channels { lindex $box 0 }]]
set trunk_x [expr {$column_left - round(20.0 * $dbu)}]
set loads [lmap entry $branches { $entry findITerm A }]
set level 0
while {[llength $loads] > 1} {
    set drivers {}
    for {set first 0} {$first < [llength $loads]} {incr first 2} {
        set pair_loads [lrange $loads $first [expr {$first + 1}]]
        set driver [place_driver channel_trunk_${level}_[llength $drivers] sg13g2_buf_16 $pair_loads]
        set y [expr {[tcl::mathop::+ {*}[lmap iterm $pair_loads { lindex [[$iterm getInst] getLocation] 1 }]] / [llength $pair_loads]}]
        $driver setLocation $trunk_x $y
        join_fence $driver
        lappend drivers $driver
    }
    set loads [lmap driver $drivers { $driver findITerm A }]
    incr level
}
[lindex $loads 0] connect $core_root
puts "flow: channel trunk of $level levels at x [format %.1f [expr {$trunk_x / double($dbu)}]] um"

# Build the core and AXI trees
# The kit's fanout limit of 8 holds on clock nets too, so no cluster is larger. The skew
# bound keeps the tree from spending skew on data paths. The builder is given the strong
# cells only, because its sg13g2_buf_4 leaves and an sg13g2_buf_1 level grew slower than
# the rest from the placement estimate to the routed wires, by up to 0.14 ns.
set tree_roots {}
foreach port {core_clk axi_clk} {
    set select [[lindex [[[$block findBTerm $port] getNet] getITerms] 0] getInst]
    lappend tree_roots [[[$select findITerm X] getNet] getName]
}
clock_tree_synthesis -clk_nets $tree_roots -buf_list {sg13g2_buf_8 sg13g2_buf_16 sg13g2_inv_8 sg13g2_inv_16} \
    -sink_clustering_size 8 -max_skew 0.25
set ::clock_tree_built 1
set_propagated_clock [all_clocks]

# Pull tree cells into their fences
# The tree builder puts its cells into no fence, so they land outside the lane and
# register file fences, up to 150 um from their sinks. A tree cell whose loads all lie in
# one fence joins it, at the middle of its loads, leaves first and then the levels above.
set moved 1
set joined 0
while {$moved} {
    set moved 0
    foreach inst [$block getInsts] {
        if {![string match clkbuf* [$inst getName]] || [$inst getGroup] ne "NULL"} {
            continue
        }
        set groups {}
        set x 0
        set y 0
        set loads 0
        foreach iterm [[[$inst getFirstOutput] getNet] getITerms] {
            if {[$iterm isInputSignal]} {
                lappend groups [[$iterm getInst] getGroup]
                lassign [[$iterm getInst] getLocation] load_x load_y
                set x [expr {$x + $load_x}]
                set y [expr {$y + $load_y}]
                incr loads
            }
        }
        set groups [lsort -unique $groups]
        if {[llength $groups] == 1 && $groups ne "NULL"} {
            $groups addInst $inst
            $inst setLocation [expr {$x / $loads}] [expr {$y / $loads}]
            incr moved
            incr joined
        }
    }
}
join_channels
detailed_placement
puts "flow: $joined tree cells moved into fences"

# Estimate wires
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
estimate_parasitics -placement

# Buffer small trees
# A clock with ten registers or fewer may be left without a tree, which the tree check fails.
foreach port $clock_ports {
    set select [[lindex [[[$block findBTerm $port] getNet] getITerms] 0] getInst]
    set root [[$select findITerm X] getNet]
    set unbuffered 0
    foreach iterm [$root getITerms] {
        if {[$iterm isInputSignal] && ![regexp {^sg13g2_(buf|inv)} [[[$iterm getInst] getMaster] getName]]} {
            incr unbuffered
        }
    }
    if {$unbuffered} {
        insert_buffer -buffer_cell sg13g2_buf_8 -net [$root getName] -buffer_name ${port}_root -net_name ${port}_root
        puts "flow: buffered the $unbuffered sinks at the root of $port"
    }
}

# Measure the core registers' mean clock arrival
estimate_parasitics -placement
set register_arrival [mean_clock_arrival core_clk slow]
puts [format "timing: core_clk mean register arrival %.3f ns at the slow corner" $register_arrival]

# Read a pin's late clock arrival at the slow corner
# Arrivals are the late ones, as the clock report counts them.
proc clock_arrival {pin} {
    with_output_to_variable text { report_arrival -scene slow -digits 4 $pin }
    if {![regexp {\^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} {
        error "flow: no rising clock arrival at $pin"
    }
    return $late
}

# Find the latest register outside the channels
set channel_pins {}
dict for {pair registers} $channel_registers {
    lappend channel_pins {*}$registers
}
set channel_pins [lsort $channel_pins]
set latest 0.0
foreach pin [all_registers -rise_clock core_clk -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    if {[lsearch -sorted $channel_pins $name] < 0
            && ![[[$block findInst [get_full_name [get_cells -of_objects $pin]]] getMaster] isBlock]} {
        set latest [expr {max($latest, [clock_arrival $name])}]
    }
}
puts [format "timing: core_clk latest register outside the channels %.3f ns at the slow corner" $latest]

# Size the channel entries
# The SRAM clocks lead their channel registers, so the core skew, the SRAM pins included,
# is that lead plus the spread of the registers above the channel registers. Each entry
# buffer drives only the lead buffer next to it, so its size sets the branch's delay in
# small steps without long wires. The size that brings the channel registers' mean
# arrival nearest to the latest register outside the channels is kept, which puts every
# channel at the late end of the tree and all four together.
set channel_arrivals {}
for {set pair 0} {$pair < [llength $branches]} {incr pair} {
    set entry [lindex $branches $pair]
    set sum 0.0
    foreach pin [dict get $channel_registers $pair] {
        set sum [expr {$sum + [clock_arrival $pin]}]
    }
    set mean [expr {$sum / [llength [dict get $channel_registers $pair]]}]
    foreach iterm [[[$entry findITerm X] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            set top_input [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        }
    }
    set base [clock_arrival $top_input]
    set tried {}
    foreach size {16 8 4 2} {
        $entry swapMaster [[ord::get_db] findMaster sg13g2_buf_$size]
        estimate_parasitics -placement
        lappend tried [list $size [expr {abs($mean + [clock_arrival $top_input] - $base - $latest)}]]
    }
    set size [lindex [lsort -real -index 1 $tried] 0 0]
    $entry swapMaster [[ord::get_db] findMaster sg13g2_buf_$size]
    estimate_parasitics -placement
    lappend channel_arrivals [expr {$mean + [clock_arrival $top_input] - $base}]
    puts [format "timing: channel %d registers at %.3f ns behind a sg13g2_buf_%d entry, %d of them" \
        $pair [lindex $channel_arrivals end] $size [llength [dict get $channel_registers $pair]]]
}

# Hang the SRAM clocks on the channel entries
# The read data leave a macro 5.2 ns after its clock, so the read path needs the macro
# clock about 0.4 ns ahead of the channel registers that capture the data, which also
# eases hold at the write pins fed from that channel. Each channel's two clock pins get a
# driver of their own at their middle, on the entry's output beside the lead buffer, so
# that the lead buffer and the branch's levels lie between them and the registers. Every
# pair aims 0.4 ns ahead of the latest channel's mean arrival, so that no SRAM pin leads
# the latest registers by more than that. Each size of driver is tried, and the nearest
# is kept.
set sram_lead 0.4
set target [expr {[tcl::mathfunc::max {*}$channel_arrivals] - $sram_lead}]
for {set pair 0} {$pair < [llength $branches]} {incr pair} {
    set clock_pins [lmap inst [lrange $banks [expr {2 * $pair}] [expr {2 * $pair + 1}]] { $inst findITerm A_CLK }]
    set pin_name [[[lindex $clock_pins 0] getInst] getName]/A_CLK
    set sram_net [odb::dbNet_create $block sram_clock_$pair]
    $sram_net setSigType CLOCK
    set x 0
    set y 0
    foreach iterm $clock_pins {
        $iterm connect $sram_net
        lassign [$iterm getAvgXY] found pin_x pin_y
        set x [expr {$x + $pin_x / 2}]
        set y [expr {$y + $pin_y / 2}]
    }
    set driver [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] sram_clock_driver_$pair]
    $driver setLocation $x $y
    $driver setPlacementStatus PLACED
    join_fence $driver
    [$driver findITerm X] connect $sram_net
    [$driver findITerm A] connect [[[lindex $branches $pair] findITerm X] getNet]

    # Try each size of driver, behind more delay buffers while it stays early
    # With the channel's gated registers behind their gates, even the weakest driver
    # left the banks over 1 ns ahead of them. Buffers in front of the driver, beside
    # it, delay the banks in steps of about 0.1 ns until the smallest size is no
    # longer early, and the nearest of all the tries is kept.
    set tried {}
    set delays {}
    set input_net [[$driver findITerm A] getNet]
    while {1} {
        foreach size {16 8 4 2 1} {
            $driver swapMaster [[ord::get_db] findMaster sg13g2_buf_$size]
            estimate_parasitics -placement
            lappend tried [list [llength $delays] $size [expr {abs([clock_arrival $pin_name] - $target)}] \
                [expr {[clock_arrival $pin_name] - $target}]]
        }
        if {[lindex $tried end 3] >= 0.0 || [llength $delays] >= 8} {
            break
        }
        set delay [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] sram_clock_delay_${pair}_[llength $delays]_buffer]
        $delay setLocation $x $y
        $delay setPlacementStatus PLACED
        join_fence $delay
        set delay_net [odb::dbNet_create $block sram_clock_delay_${pair}_[llength $delays]]
        $delay_net setSigType CLOCK
        [$driver findITerm A] disconnect
        [$delay findITerm A] connect $input_net
        [$delay findITerm X] connect $delay_net
        [$driver findITerm A] connect $delay_net
        set input_net $delay_net
        lappend delays $delay
    }

    # Keep the nearest
    lassign [lindex [lsort -real -index 2 $tried] 0] count size
    while {[llength $delays] > $count} {
        set delay [lindex $delays end]
        set delays [lrange $delays 0 end-1]
        set upstream [[$delay findITerm A] getNet]
        set downstream [[$delay findITerm X] getNet]
        [$driver findITerm A] disconnect
        odb::dbInst_destroy $delay
        odb::dbNet_destroy $downstream
        [$driver findITerm A] connect $upstream
    }
    $driver swapMaster [[ord::get_db] findMaster sg13g2_buf_$size]
    estimate_parasitics -placement
    set arrival [clock_arrival $pin_name]
    puts [format "timing: SRAM channel %d clock %.3f ns by a sg13g2_buf_%d behind %d delay buffers, %.3f ns ahead of its registers" \
        $pair $arrival $size [llength $delays] [expr {[lindex $channel_arrivals $pair] - $arrival}]]
}

# Delay the AXI tree toward the core tree
# The AXI registers are few and near the pins, so their tree is shorter than the core's.
# Buffers behind the AXI select bring it within 0.3 ns of the core tree, inside the
# specification's 0.6 ns.
set select [[lindex [[[$block findBTerm axi_clk] getNet] getITerms] 0] getInst]
for {set added 0} {$added < 8} {incr added} {
    set axi_arrival [mean_clock_arrival axi_clk slow]
    if {$register_arrival - $axi_arrival < 0.3} {
        break
    }
    set loads {}
    foreach iterm [[[$select findITerm X] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        }
    }
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $loads -buffer_name axi_clock_delay -net_name axi_clock_delay
    estimate_parasitics -placement
}
puts [format "timing: axi_clk mean register arrival %.3f ns, %.3f ns before core_clk, after %d delay buffers" \
    [mean_clock_arrival axi_clk slow] [expr {$register_arrival - [mean_clock_arrival axi_clk slow]}] $added]

# Buffer the test controls
# Case analysis holds test_mode and scan_en in this mode, so repair passes over their
# fanout. It is lifted for one repair, which gives both a buffer tree.
unset_case_analysis [get_ports {test_mode scan_en}]
repair_design

# Time with the built tree
# The constraints are read again, so that port budgets count from the tree's mean arrival.
read_constraints $::env(SDC_FILE)
estimate_parasitics -placement
report_clock_latency
foreach port $clock_ports {
    foreach corner {slow fast} {
        puts [format "timing: %-9s %s mean register arrival %.3f ns" $port $corner [mean_clock_arrival $port $corner]]
    }
}

# Repair slew, load and fanout
set_max_fanout 8 [current_design]
repair_design
global_connect

# Repair setup then hold
# Hold into the SRAM pins needs a margin, since their hold times are long and the
# estimate is optimistic there.
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 0.1
global_connect

# Repair hold in shift mode
read_shift_mode
estimate_parasitics -placement
repair_timing -hold -hold_margin 0.05
report_worst_slack -min
set_mode func
global_connect

# Legalize
join_channels
detailed_placement
check_placement -verbose

# Check the channel branches
# A branch cell that lost its channel fence is legalized out of it, far from its loads,
# which spreads the channel registers and the SRAM lead.
for {set pair 0} {$pair < [llength $channels]} {incr pair} {
    lassign [lindex $channels $pair] left bottom right top
    foreach inst [$block getInsts] {
        if {![string match channel${pair}_clock_* [$inst getName]] && [$inst getName] ne "sram_clock_driver_$pair"} {
            continue
        }
        lassign [$inst getLocation] x y
        if {$x < $left || $x >= $right || $y < $bottom || $y >= $top} {
            error "flow: [$inst getName] was placed out of channel $pair"
        }
    }
}
puts "flow: every channel branch cell in its channel"

# Check the clock tree stage
check_supplies
estimate_parasitics -placement
check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay -loops
report_group_slack
report_worst_slack -min
report_design_area

save_stage cts
