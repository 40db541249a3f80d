# Floorplan and macro placement
source $::env(FLOW_DIR)/common.tcl

# Read netlist
read_physical
read_corners
read_verilog $::env(NETLIST)
link_design $design
read_constraints $::env(SDC_FILE)
check_constraints
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Report starting utilization
# Flops count at the size of their scan twins, since every flop is swapped before placement.
proc scan_area {inst} {
    set master [$inst getMaster]
    if {[regexp {^sg13g2_(dfrbpq?_\d)$} [$master getName] -> flop]} {
        set master [[ord::get_db] findMaster sg13g2_s$flop]
    }
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set macro_area [expr {$macro_area + [scan_area $inst]}]
    } else {
        set cell_area [expr {$cell_area + [scan_area $inst]}]
    }
}

# Set the frozen outline
# Fixed at release 2.0's RTL freeze by scripts/outline.py from the synthesis of that day:
# 922,465 um2 of cells (flops as scan flops) and 403,913 um2 of SRAMs over 52% gave
# 2,550,726 um2, which at 1.6:1 is 2020.32 um (4209 sites) by 1262.52 um (334 rows).
set site_width 0.48
set row_height 3.78
set core_width 2020.32
set core_height 1262.52
puts [format "floorplan: cells %.0f um2, macros %.0f um2, %.1f%% of the %.2f x %.2f um core" \
    $cell_area $macro_area [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}] \
    $core_width $core_height]

# Make die and rows
# The margin between die and core leaves room for the pins and their first wires.
set margin_x [expr {24 * $site_width}]
set margin_y [expr {3 * $row_height}]
initialize_floorplan -site CoreSite \
    -die_area [list 0 0 [expr {$core_width + 2 * $margin_x}] [expr {$core_height + 2 * $margin_y}]] \
    -core_area [list $margin_x $margin_y [expr {$core_width + $margin_x}] [expr {$core_height + $margin_y}]]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

# Make routing tracks
# The cells' pins sit on 0.48 um columns and 0.42 um rows, so every layer up to Metal5
# takes those pitches rather than the LEF's.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1

# Collect SRAM banks north to south
set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $sram_cell} {
        regexp {bank\D*(\d+)} [$inst getName] -> number
        lappend banks [list $number $inst]
    }
}
set banks [lmap entry [lsort -integer -index 0 $banks] { lindex $entry 1 }]
if {[llength $banks] != 8} {
    error "floorplan: expected 8 SRAM banks, found [llength $banks]"
}

# Size the SRAM column in whole rows
# Every bank stands on a row line and takes the rows that it covers, 18 for its 64.36 um.
# A pair faces across its channel, the upper bank R0 with pins south and the lower MX with
# pins north. The channel is 26 whole rows. Rows stop 2 um above and below a macro, whose Metal1
# obstruction covers its whole outline, so the row under the upper bank is cut, and the
# lower bank's 18th row, which it covers by 0.10 um, is cut too. Above the upper bank the
# rest of its 18th row lies in the gap or the margin.
set master [[lindex $banks 0] getMaster]
set macro_width [expr {[$master getWidth] / double($dbu)}]
set macro_height [expr {[$master getHeight] / double($dbu)}]
set macro_rows [expr {int(ceil($macro_height / $row_height))}]
set channel_rows 26
set gap_rows 3
set pair_rows [expr {2 * $macro_rows + 1 + $channel_rows}]
set column_rows [expr {4 * $pair_rows + 3 * $gap_rows}]
set rows [expr {round($core_height / $row_height)}]
if {$column_rows > $rows - 2} {
    error "floorplan: SRAM column of $column_rows rows does not fit the core's $rows rows"
}

# Centre the column
# The column is centred on the banks' edges, whole sites from the west and whole rows
# from the north.
set column_left [expr {$core_left + $site_width * round(($core_width - $macro_width) / 2 / $site_width)}]

# Put a supply strap in each end keep-out
# The power grid's TopMetal1 straps, 4 um wide every 50 um from 25 um inside the core, drop
# a via stack onto each rail that they cross, which leaves a third of Metal2 and Metal4 in
# their 7.2 um of routing grid. The wires that pass the column run along its ends, and
# a strap beside a keep-out crossed the rows there. The column moves from the middle by
# whole sites, east and west in turn and at most 25 um, until the 10 um keep-out at each
# end holds a strap whole, so that no rail runs under it.
set halo 10.0
set strap_first [expr {$core_left + 25.0}]
proc holds_strap {left right first} {
    set strap [expr {$first + 50.0 * ceil(($left - $first - 2.0) / 50.0)}]
    return [expr {$strap - 2.0 >= $left && $strap + 2.0 <= $right}]
}
set centred_left $column_left
set step 0
while {!([holds_strap [expr {$column_left - $halo}] $column_left $strap_first]
        && [holds_strap [expr {$column_left + $macro_width}] [expr {$column_left + $macro_width + $halo}] $strap_first])} {
    incr step
    set column_left [expr {$centred_left + $site_width * ($step % 2 ? ($step + 1) / 2 : -$step / 2)}]
    if {abs($column_left - $centred_left) > 25.0} {
        error "floorplan: no column place within 25 um of the middle has a strap in each end keep-out"
    }
}
set column_right [expr {$column_left + $macro_width}]
puts [format "floorplan: column %+.2f um east of the middle, straps in both end keep-outs" [expr {$column_left - $centred_left}]]
set unused_top [expr {$macro_rows * $row_height - $macro_height}]
set north_rows [expr {round(($rows - $column_rows - $unused_top / $row_height) / 2)}]
set column_rows_top [expr {$core_top - $north_rows * $row_height}]
set column_top [expr {$column_rows_top - $unused_top}]
set column_bottom [expr {$column_rows_top - $column_rows * $row_height}]
puts [format "floorplan: SRAM column %.2f x %.2f um, %d rows north and %d rows south, channels of %d rows" \
    $macro_width [expr {$column_top - $column_bottom}] $north_rows [expr {$rows - $north_rows - $column_rows}] \
    $channel_rows]

# Place SRAM pairs
set pair_top $column_rows_top
set pair_boxes {}
for {set pair 0} {$pair < 4} {incr pair} {
    set upper [lindex $banks [expr {2 * $pair}]]
    set lower [lindex $banks [expr {2 * $pair + 1}]]
    set upper_bottom [expr {$pair_top - $macro_rows * $row_height}]
    set lower_bottom [expr {$pair_top - $pair_rows * $row_height}]
    place_macro -macro_name [$upper getName] -location [list $column_left $upper_bottom] -orientation R0 -exact
    place_macro -macro_name [$lower getName] -location [list $column_left $lower_bottom] -orientation MX -exact
    $upper setPlacementStatus FIRM
    $lower setPlacementStatus FIRM
    lappend pair_boxes [list $lower_bottom $upper_bottom [expr {$upper_bottom + $macro_height}]]
    set pair_top [expr {$lower_bottom - $gap_rows * $row_height}]
}

# Cut rows under the macros
# Rows stop 2 um above and below a macro and 10 um beside it, the keep-out at the column's
# ends. There they would carry only supply rails, and the TopMetal1 straps at 636.5 and
# 1436.5 um drop a via stack onto each rail, which took two thirds of Metal2 and Metal4
# where the wires that pass the column run along its ends.
cut_rows -halo_width_x $halo -halo_width_y 2.0

# Block pair gaps and macro ends
# Keep cells out of the 15 um gaps, where they could reach no pin, and 10 um off the ends
# and backs of the column. The channels stay open for the bank registers. Rows under a
# keep-out are cut too, for the same reason as beside the macros: they would carry only
# rails, onto which the TopMetal1 straps drop their via stacks.
proc cut_rows_under {x1 y1 x2 y2} {
    set block [ord::get_db_block]
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMax] <= $y1 || [$box yMin] >= $y2 || [$box xMax] <= $x1 || [$box xMin] >= $x2} {
            continue
        }
        set site [$row getSite]
        set site_width [$site getWidth]
        lassign [$row getOrigin] origin_x origin_y
        set name [$row getName]
        set orient [$row getOrient]
        set sites [$row getSiteCount]
        set west_sites [expr {max(0, ($x1 - $origin_x) / $site_width)}]
        set east_start [expr {min($sites, ($x2 - $origin_x + $site_width - 1) / $site_width)}]
        odb::dbRow_destroy $row
        if {$west_sites > 0} {
            odb::dbRow_create $block ${name}_w $site $origin_x $origin_y $orient HORIZONTAL $west_sites $site_width
        }
        if {$east_start < $sites} {
            odb::dbRow_create $block ${name}_e $site [expr {$origin_x + $east_start * $site_width}] $origin_y \
                $orient HORIZONTAL [expr {$sites - $east_start}] $site_width
        }
    }
}
proc block_area {name x1 y1 x2 y2} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set box [lmap value [list $x1 $y1 $x2 $y2] { expr {round($value * $dbu)} }]
    odb::dbBlockage_create [ord::get_db_block] {*}$box
    cut_rows_under {*}$box
    puts [format "floorplan: blockage %-12s %.2f %.2f %.2f %.2f" $name $x1 $y1 $x2 $y2]
}
for {set pair 0} {$pair < 4} {incr pair} {
    lassign [lindex $pair_boxes $pair] pair_bottom upper_bottom pair_top
    block_area west_end$pair [expr {$column_left - $halo}] $pair_bottom $column_left $pair_top
    block_area east_end$pair $column_right $pair_bottom [expr {$column_right + $halo}] $pair_top
    if {$pair < 3} {
        block_area gap$pair [expr {$column_left - $halo}] [lindex $pair_boxes [expr {$pair + 1}] 2] \
            [expr {$column_right + $halo}] $pair_bottom
    }
}
block_area north_back [expr {$column_left - $halo}] $column_top [expr {$column_right + $halo}] [expr {$column_top + $halo}]
block_area south_back [expr {$column_left - $halo}] [expr {$column_bottom - $halo}] [expr {$column_right + $halo}] $column_bottom

# Give each constant bank pin its own tie cell
# Synthesis ties the constant pins of all eight banks to one cell per value. Each pin gets
# a tie cell of its own, which stands in its bank's channel beside the pin. With one pair
# for each bank, repair copied the ties where the shared cell stood, at the channel's ends,
# and 215 tie wires of 30 to 400 um ran along the channels, most in the two middle ones,
# whose ends then overflowed global routing.
set tie_masters {sg13g2_tiehi L_HI sg13g2_tielo L_LO}
set tie_count 0
foreach bank $banks {
    set wrapper [regsub {\.[^.]*$} [$bank getName] ""]
    set index 0
    foreach iterm [$bank getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isInputSignal]} {
            continue
        }
        set driver [net_driver $net]
        if {$driver eq "NULL" || [set master [[$driver getMaster] getName]] ni {sg13g2_tiehi sg13g2_tielo}} {
            continue
        }
        set suffix [expr {$master eq "sg13g2_tiehi" ? "high" : "low"}]
        set tie [odb::dbInst_create $block [[ord::get_db] findMaster $master] $wrapper.tie_${suffix}_$index]
        set tie_net [odb::dbNet_create $block $wrapper.tied_${suffix}_$index]
        [$tie findITerm [dict get $tie_masters $master]] connect $tie_net
        $iterm disconnect
        $iterm connect $tie_net
        incr index
        incr tie_count
    }
}
puts "floorplan: $tie_count tie cells, one for each constant bank pin"

# Fence each channel's bank cells
# A pair's channel holds only the registers under its two banks' pins, their read data
# registers and the gates and ties that serve those banks. Nets between the array logic
# and a bank then leave the channel at its ends, and no other logic crowds it.
for {set pair 0} {$pair < 4} {incr pair} {
    set channel_top [expr {[lindex $pair_boxes $pair 1] - $row_height}]
    set channel_bottom [expr {$channel_top - $channel_rows * $row_height}]
    set region [odb::dbRegion_create $block channel$pair]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region [expr {round($column_left * $dbu)}] [expr {round($channel_bottom * $dbu)}] \
        [expr {round($column_right * $dbu)}] [expr {round($channel_top * $dbu)}]
    odb::dbGroup_create $region channel$pair
    puts [format "floorplan: fence %-8s channel of banks %d and %d, %.2f %.2f %.2f %.2f" channel$pair \
        [expr {2 * $pair}] [expr {2 * $pair + 1}] $column_left $channel_bottom $column_right $channel_top]
}
join_channels

# Fence lane groups by the west pins
# Lane 0 is north. Each write side stays within 50 um of the west edge over its band, and
# its core side sits just east of it, so the Gray pointer bits reach their first
# synchronizers together. The core side's fence is centred on the lane's pins and holds
# its registers at 30% density in whole rows, which leaves the rest of the band to the
# front end.
proc named_area {patterns} {
    set area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach pattern $patterns {
            if {[string match $pattern [$inst getName]]} {
                set area [expr {$area + [scan_area $inst]}]
                break
            }
        }
    }
    return $area
}
for {set lane 0} {$lane < 4} {incr lane} {
    lassign [lane_band $lane] band_bottom band_top
    fence lane$lane $core_left $band_bottom [expr {$core_left + 50.0}] $band_top \
        [list u_lane$lane.* u_lane${lane}_reset_sync.*]
    set core_side [list u_ebuf$lane.* u_lane${lane}_ready_sync.*]
    set side_height [expr {$row_height * ceil([named_area $core_side] / 0.3 / 100.0 / $row_height)}]
    set side_bottom [expr {$core_bottom + $row_height * round((($band_bottom + $band_top - $side_height) / 2
        - $core_bottom) / $row_height)}]
    fence ebuf$lane [expr {$core_left + 50.0}] $side_bottom [expr {$core_left + 150.0}] \
        [expr {$side_bottom + $side_height}] $core_side
}

# Find the logic of a unit
# After synthesis only the registers carry their unit's name. A combinational cell belongs
# to the unit when every load that it drives does, so the unit grows back from its
# registers through the logic that serves it alone.
proc unit_cells {pattern} {
    set members [dict create]
    set pending {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $pattern [$inst getName]]} {
            dict set members $inst 1
            lappend pending $inst
        }
    }
    while {[llength $pending]} {
        set pending [lassign $pending inst]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {![$iterm isInputSignal] || $net eq "NULL" || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
                continue
            }
            set driver [net_driver $net]
            if {$driver eq "NULL" || [dict exists $members $driver] || [[$driver getMaster] isBlock]
                    || [sequential_master [$driver getMaster]]} {
                continue
            }
            set alone 1
            foreach load [$net getITerms] {
                if {[$load isInputSignal] && ![dict exists $members [$load getInst]]} {
                    set alone 0
                    break
                }
            }
            if {$alone} {
                dict set members $driver 1
                lappend pending $driver
            }
        }
    }
    return [dict keys $members]
}

# Fence a unit's cells
proc unit_fence {name boxes cells} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set region [odb::dbRegion_create $block $name]
    foreach box $boxes {
        lassign $box x1 y1 x2 y2
        odb::dbBox_create $region [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
            [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
        puts [format "floorplan: fence %-9s box %.2f %.2f %.2f %.2f" $name $x1 $y1 $x2 $y2]
    }
    set group [odb::dbGroup_create $region $name]
    foreach inst $cells {
        $group addInst $inst
    }
}
proc cells_area {cells} {
    return [tcl::mathop::+ 0.0 {*}[lmap inst $cells { scan_area $inst }]]
}

# Fence the register file under the AXI pins
# The AXI pins span the north edge of the west strip, and so does the fence. Its depth
# holds the register file's registers, as scan flops, at 30% density in whole rows. Their
# outputs, the configuration of the NCO, the canceller and the lanes, leave the fence
# through its south and east edges, and at half density global routing overflowed along
# them. The read multiplexer and the write decode serve the register file alone and join
# its fence, which then holds about 40% of cells. Placed outside, they gathered along the
# fence's east edge beside the column's north-west corner, and their wires to the fenced
# registers overflowed global routing there.
set regs_left [expr {$core_left + 150.0}]
set regs_right [expr {$column_left - $halo}]
set regs_area [named_area u_regs.*]
set regs_depth [expr {$row_height * ceil($regs_area / 0.3 / ($regs_right - $regs_left) / $row_height)}]
set regs_cells [unit_cells u_regs.*]
puts [format "floorplan: register file %.0f um2 of registers, %d cells of %.0f um2 with its logic, fence %.1f x %.1f um" \
    $regs_area [llength $regs_cells] [cells_area $regs_cells] [expr {$regs_right - $regs_left}] $regs_depth]
unit_fence regs [list [list $regs_left [expr {$core_top - $regs_depth}] $regs_right $core_top]] $regs_cells

# Leave a routing band under the register file
# Three rows without cells give the wires that leave the fence southward room.
block_area regs_band $regs_left [expr {$core_top - $regs_depth - 3 * $row_height}] $regs_right \
    [expr {$core_top - $regs_depth}]

# Keep cells off the column's outer corners
# Wires that turn round the column crowd its corners, where global routing overflowed.
# Each corner gets an L of keep-out, 20 um wide, along both halos.
set corner 20.0
foreach {x side_x} [list [expr {$column_left - $halo}] -1 [expr {$column_right + $halo}] 1] {
    foreach {y side_y} [list [expr {$column_bottom - $halo}] -1 [expr {$column_top + $halo}] 1] {
        set far_x [expr {$x + $side_x * $corner}]
        set far_y [expr {$y + $side_y * $corner}]
        set near_x [expr {$x - $side_x * $corner}]
        set near_y [expr {$y - $side_y * $corner}]
        block_area corner [expr {min($x, $far_x)}] [expr {min($near_y, $far_y)}] \
            [expr {max($x, $far_x)}] [expr {max($near_y, $far_y)}]
        block_area corner [expr {min($near_x, $far_x)}] [expr {min($y, $far_y)}] \
            [expr {max($near_x, $far_x)}] [expr {max($y, $far_y)}]
    }
}

# Measure the room outside the fences
# The east fences are filled to the density that the cells outside every fence have over
# the core that no fence, macro or blockage takes, so that neither the fences nor the rest
# of the core is crowded. Blockages and fences overlap in places, so the room is the core
# less the union of their boxes, found on a grid of their edges.
proc union_area {boxes} {
    set xs {}
    set ys {}
    foreach box $boxes {
        lassign $box x1 y1 x2 y2
        lappend xs $x1 $x2
        lappend ys $y1 $y2
    }
    set xs [lsort -real -unique $xs]
    set ys [lsort -real -unique $ys]
    set area 0.0
    foreach x1 [lrange $xs 0 end-1] x2 [lrange $xs 1 end] {
        set x [expr {($x1 + $x2) / 2.0}]
        foreach y1 [lrange $ys 0 end-1] y2 [lrange $ys 1 end] {
            set y [expr {($y1 + $y2) / 2.0}]
            foreach box $boxes {
                lassign $box left bottom right top
                if {$left <= $x && $x < $right && $bottom <= $y && $y < $top} {
                    set area [expr {$area + ($x2 - $x1) * ($y2 - $y1)}]
                    break
                }
            }
        }
    }
    return [expr {$area / double($::dbu * $::dbu)}]
}
proc box_corners {box} {
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set taken {}
set fenced_cells 0.0
foreach group [$block getGroups] {
    foreach box [[$group getRegion] getBoundaries] {
        lappend taken [box_corners $box]
    }
    foreach inst [$group getInsts] {
        set fenced_cells [expr {$fenced_cells + [scan_area $inst]}]
    }
}
foreach blockage [$block getBlockages] {
    lappend taken [box_corners [$blockage getBBox]]
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend taken [box_corners [$inst getBBox]]
    }
}
set room [expr {$core_width * $core_height - [union_area $taken]}]
set cell_density [expr {($cell_area - $fenced_cells) / $room}]
puts [format "floorplan: %.0f um2 of cells outside the fences in %.0f um2 of room, %.1f%%" \
    [expr {$cell_area - $fenced_cells}] $room [expr {100 * $cell_density}]]

# Fence the framer at the output pins
# The output pins sit at the middle of the east edge. The fence is 208 sites (99.84 um)
# deep and centred on them, in whole rows, so the output wires stay short against the
# 3.1 ns output delay.
set framer_cells [unit_cells u_framer.*]
set framer_area [cells_area $framer_cells]
set framer_left [expr {$core_right - 208 * $site_width}]
set framer_height [expr {$row_height * ceil($framer_area / $cell_density / ($core_right - $framer_left) / $row_height)}]
set framer_bottom [expr {$core_bottom + $row_height * round(($core_height - $framer_height) / 2 / $row_height)}]
set framer_top [expr {$framer_bottom + $framer_height}]
puts [format "floorplan: framer %d cells, %.0f um2, fence %.2f x %.2f um" [llength $framer_cells] \
    $framer_area [expr {$core_right - $framer_left}] $framer_height]
unit_fence framer [list [list $framer_left $framer_bottom $core_right $framer_top]] $framer_cells

# Fence the canceller around the framer
# The canceller takes the array's outputs and feeds the framer, so it stands between the
# array units at the column's east side and the framer. Its fence spans the core height
# in whole sites and takes the east edge above and below the framer too, which no other
# unit could reach across it. The strip between the fence and the column is left to the
# array units and the crossbar.
set canceller_cells [unit_cells u_lms.*]
set canceller_area [cells_area $canceller_cells]
set beside_framer [expr {($core_right - $framer_left) * ($core_height - $framer_height)}]
set canceller_width [expr {$site_width * ceil(($canceller_area / $cell_density - $beside_framer)
    / $core_height / $site_width)}]
if {$canceller_width <= 0} {
    error "floorplan: the canceller needs no room west of the framer"
}
set canceller_left [expr {$framer_left - $canceller_width}]
puts [format "floorplan: canceller %d cells, %.0f um2, fence %.2f um wide over the core height and beside the\
    framer, %.2f um left to the array" [llength $canceller_cells] $canceller_area $canceller_width \
    [expr {$canceller_left - $column_right - $halo}]]
unit_fence canceller [list [list $canceller_left $core_bottom $framer_left $core_top] \
    [list $framer_left $framer_top $core_right $core_top] \
    [list $framer_left $core_bottom $core_right $framer_bottom]] $canceller_cells

# Check macro legality
check_macros

save_stage floorplan
