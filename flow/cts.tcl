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

# Build the core and AXI trees
# The kit's fanout limit of 8 holds on clock nets too, so no cluster is larger. The skew
# bound keeps the tree from spending skew on data paths.
set tree_roots {}
foreach port {core_clk axi_clk} {
    set select [[lindex [[[$block findBTerm $port] getNet] getITerms] 0] getInst]
    lappend tree_roots [[[$select findITerm X] getNet] getName]
}
clock_tree_synthesis -clk_nets $tree_roots -sink_clustering_size 8 -max_skew 0.25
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

# Find the SRAM channels
# Banks are stacked in facing pairs, so taken north to south each pair shares a channel.
set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $sram_cell} {
        lappend banks [list [[$inst getBBox] yMin] $inst]
    }
}
set banks [lmap entry [lsort -integer -decreasing -index 0 $banks] { lindex $entry 1 }]

# Measure the core registers' mean clock arrival
set register_arrival [mean_clock_arrival core_clk slow]
puts [format "timing: core_clk mean register arrival %.3f ns at the slow corner" $register_arrival]

# Read a pin's clock arrival at the slow corner
# The arrival is taken midway between its early and late values, as the port budgets are.
proc clock_arrival {pin} {
    with_output_to_variable text { report_arrival -scene slow -digits 4 $pin }
    regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late
    return [expr {($early + $late) / 2}]
}

# Hang the SRAM clocks on an early branch
# The read data leave a macro 5.2 ns after its clock, so the read path needs the macro
# clock about 0.4 ns ahead of the registers, which also eases hold at the write pins.
# Each channel's two clock pins get a driver of their own, whose input climbs the tree.
# On each net a driver alone and a driver behind one more buffer are tried, and the
# nearest to the target arrival is kept. The driver is a buffer on nets of the leaf's
# polarity and an inverter on the others. A net whose driver already has the kit's
# fanout of 8 is passed over.
set sram_lead 0.4
set target [expr {$register_arrival - $sram_lead}]
proc hang_sram_clock {pair net inverted delayed sram_net x y} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster [expr {$inverted ? "sg13g2_inv_8" : "sg13g2_buf_8"}]]
    set driver [odb::dbInst_create $block $master sram_clock_driver_$pair]
    $driver setLocation $x $y
    $driver setPlacementStatus PLACED
    [$driver findITerm [expr {$inverted ? "Y" : "X"}]] connect $sram_net
    set cells [list $driver]
    if {$delayed} {
        set delay_net [odb::dbNet_create $block sram_clock_delay_$pair]
        $delay_net setSigType CLOCK
        set delay [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] sram_clock_delay_driver_$pair]
        $delay setLocation $x $y
        $delay setPlacementStatus PLACED
        [$delay findITerm X] connect $delay_net
        [$delay findITerm A] connect $net
        [$driver findITerm A] connect $delay_net
        lappend cells $delay $delay_net
    } else {
        [$driver findITerm A] connect $net
    }
    return $cells
}
proc unhang_sram_clock {cells} {
    foreach object $cells {
        if {[$object getTypeName] eq "dbInst"} {
            odb::dbInst_destroy $object
        } else {
            odb::dbNet_destroy $object
        }
    }
}
for {set pair 0} {$pair < [llength $banks] / 2} {incr pair} {
    set clock_pins [lmap inst [lrange $banks [expr {2 * $pair}] [expr {2 * $pair + 1}]] { $inst findITerm A_CLK }]
    set pin_name [[[lindex $clock_pins 0] getInst] getName]/A_CLK
    set leaf [[lindex $clock_pins 0] getNet]
    set sram_net [odb::dbNet_create $block sram_clock_$pair]
    $sram_net setSigType CLOCK
    set x 0
    set y 0
    foreach iterm $clock_pins {
        $iterm disconnect
        $iterm connect $sram_net
        lassign [$iterm getAvgXY] found pin_x pin_y
        set x [expr {$x + $pin_x / 2}]
        set y [expr {$y + $pin_y / 2}]
    }

    # Try each net up the tree
    set tried {}
    set net $leaf
    set inverted 0
    set early 0
    while {!$early} {
        if {[llength [$net getITerms]] <= 8 || $net eq $leaf} {
            foreach delayed {0 1} {
                set cells [hang_sram_clock $pair $net $inverted $delayed $sram_net $x $y]
                estimate_parasitics -placement
                set arrival [clock_arrival $pin_name]
                lappend tried [list $net $inverted $delayed [expr {abs($arrival - $target)}]]
                unhang_sram_clock $cells
                if {!$delayed && $arrival < $target} {
                    set early 1
                }
            }
        }
        set upper [$net getFirstOutput]
        if {$upper eq "NULL"} {
            break
        }
        set master [[[$upper getInst] getMaster] getName]
        if {[string match sg13g2_inv* $master]} {
            set inverted [expr {!$inverted}]
        } elseif {![string match sg13g2_buf* $master]} {
            break
        }
        set net [[[$upper getInst] findITerm A] getNet]
    }

    # Keep the nearest
    lassign [lindex [lsort -real -index 3 $tried] 0] net inverted delayed
    hang_sram_clock $pair $net $inverted $delayed $sram_net $x $y
    estimate_parasitics -placement
    set arrival [clock_arrival $pin_name]
    puts [format "timing: SRAM channel %d clock %.3f ns, %.3f ns ahead of the registers, fed from %s%s" \
        $pair $arrival [expr {$register_arrival - $arrival}] [$net getName] [expr {$delayed ? " through one more buffer" : ""}]]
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

# Check the clock tree stage
check_supplies
estimate_parasitics -placement
check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay -loops
report_group_slack
report_worst_slack -min
report_design_area

save_stage cts
