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
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^sg13g2_(dfrbpq?_\d)$} [$master getName] -> flop]} {
        set master [[ord::get_db] findMaster sg13g2_s$flop]
    }
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[[$inst getMaster] isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# Set the frozen outline
# Fixed at RTL freeze from the synthesis of that day: 1,128,940 um2 of cells (flops as
# scan flops) and 403,913 um2 of SRAMs over 52% gave 2,947,794 um2, which at 1.6:1 is
# 2171.52 um (4524 sites) by 1357.02 um (359 rows).
set site_width 0.48
set row_height 3.78
set core_width 2171.52
set core_height 1357.02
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

# Size the SRAM column
# A pair faces across its channel, the upper bank R0 with pins south and the lower MX with
# pins north. Channel and gap are whole rows so that rows stay aligned with the macros.
set master [[lindex $banks 0] getMaster]
set macro_width [expr {[$master getWidth] / double($dbu)}]
set macro_height [expr {[$master getHeight] / double($dbu)}]
set channel [expr {26 * $row_height}]
set pair_gap [expr {4 * $row_height}]
set pair_height [expr {2 * $macro_height + $channel}]
set column_height [expr {4 * $pair_height + 3 * $pair_gap}]
if {$column_height > $core_height - 2 * $row_height} {
    error [format "floorplan: SRAM column %.1f um does not fit the core height %.1f um" $column_height $core_height]
}
set column_left [expr {$core_left + $site_width * round(($core_width - $macro_width) / 2 / $site_width)}]
set column_top [expr {$core_top - $row_height * round(($core_height - $column_height) / 2 / $row_height)}]
puts [format "floorplan: SRAM column %.1f x %.1f um, channel %.2f um, pair gap %.2f um" \
    $macro_width $column_height $channel $pair_gap]

# Place SRAM pairs
set pair_top $column_top
for {set pair 0} {$pair < 4} {incr pair} {
    set upper [lindex $banks [expr {2 * $pair}]]
    set lower [lindex $banks [expr {2 * $pair + 1}]]
    set upper_bottom [expr {$pair_top - $macro_height}]
    set lower_bottom [expr {$pair_top - $pair_height}]
    place_macro -macro_name [$upper getName] -location [list $column_left $upper_bottom] -orientation R0 -exact
    place_macro -macro_name [$lower getName] -location [list $column_left $lower_bottom] -orientation MX -exact
    $upper setPlacementStatus FIRM
    $lower setPlacementStatus FIRM
    set pair_top [expr {$lower_bottom - $pair_gap}]
}

# Cut rows under the macros
cut_rows

# Block pair gaps and macro ends
# Keep cells out of the 15 um gaps, where they could reach no pin, and 10 um off the ends
# and backs of the column. The channels stay open for the bank registers.
proc block_area {name x1 y1 x2 y2} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    odb::dbBlockage_create [ord::get_db_block] [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
        [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
    puts [format "floorplan: blockage %-12s %.1f %.1f %.1f %.1f" $name $x1 $y1 $x2 $y2]
}
set halo 10.0
set column_right [expr {$column_left + $macro_width}]
set column_bottom [expr {$column_top - $column_height}]
set pair_top $column_top
for {set pair 0} {$pair < 4} {incr pair} {
    set pair_bottom [expr {$pair_top - $pair_height}]
    block_area west_end$pair [expr {$column_left - $halo}] $pair_bottom $column_left $pair_top
    block_area east_end$pair $column_right $pair_bottom [expr {$column_right + $halo}] $pair_top
    if {$pair < 3} {
        block_area gap$pair [expr {$column_left - $halo}] [expr {$pair_bottom - $pair_gap}] \
            [expr {$column_right + $halo}] $pair_bottom
    }
    set pair_top [expr {$pair_bottom - $pair_gap}]
}
block_area north_back [expr {$column_left - $halo}] $column_top [expr {$column_right + $halo}] [expr {$column_top + $halo}]
block_area south_back [expr {$column_left - $halo}] [expr {$column_bottom - $halo}] [expr {$column_right + $halo}] $column_bottom

# Give each bank its own tie cells
# Synthesis ties the constant pins of all eight banks to one cell per value. Each bank
# gets its own pair, so that everything that drives a bank can stand in its channel.
set tie_masters {sg13g2_tiehi L_HI sg13g2_tielo L_LO}
foreach bank $banks {
    set ties [dict create]
    foreach iterm [$bank getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isInputSignal]} {
            continue
        }
        set driver [net_driver $net]
        if {$driver eq "NULL" || [set master [[$driver getMaster] getName]] ni {sg13g2_tiehi sg13g2_tielo}} {
            continue
        }
        if {![dict exists $ties $master]} {
            set suffix [expr {$master eq "sg13g2_tiehi" ? "high" : "low"}]
            set wrapper [regsub {\.[^.]*$} [$bank getName] ""]
            set tie [odb::dbInst_create $block [[ord::get_db] findMaster $master] $wrapper.tie_$suffix]
            set tie_net [odb::dbNet_create $block $wrapper.tied_$suffix]
            [$tie findITerm [dict get $tie_masters $master]] connect $tie_net
            dict set ties $master $tie_net
        }
        $iterm disconnect
        $iterm connect [dict get $ties $master]
    }
}

# Fence each channel's bank cells
# A pair's channel holds only the registers under its two banks' pins, their read data
# registers and the gates and ties that serve those banks. Nets between the array logic
# and a bank then leave the channel at its ends, and no other logic crowds it.
set pair_top $column_top
for {set pair 0} {$pair < 4} {incr pair} {
    set channel_top [expr {$pair_top - $macro_height}]
    set channel_bottom [expr {$channel_top - $channel}]
    set region [odb::dbRegion_create $block channel$pair]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region [expr {round($column_left * $dbu)}] [expr {round($channel_bottom * $dbu)}] \
        [expr {round($column_right * $dbu)}] [expr {round($channel_top * $dbu)}]
    odb::dbGroup_create $region channel$pair
    puts [format "floorplan: fence %-8s channel of banks %d and %d, %.1f %.1f %.1f %.1f" channel$pair \
        [expr {2 * $pair}] [expr {2 * $pair + 1}] $column_left $channel_bottom $column_right $channel_top]
    set pair_top [expr {$channel_bottom - $macro_height - $pair_gap}]
}
join_channels

# Fence lane groups by the west pins
# Lane 0 is north. Each write side stays within 50 um of the west edge, and its core side
# sits just east of it, so the Gray pointer bits reach their first synchronizers together.
set band [expr {$core_height / 4}]
for {set lane 0} {$lane < 4} {incr lane} {
    set band_top [expr {$core_top - $lane * $band}]
    set band_bottom [expr {$band_top - $band}]
    fence lane$lane $core_left $band_bottom [expr {$core_left + 50.0}] $band_top \
        [list u_lane$lane.* u_lane${lane}_reset_sync.*]
    fence ebuf$lane [expr {$core_left + 50.0}] $band_bottom [expr {$core_left + 150.0}] $band_top \
        [list u_ebuf$lane.* u_lane${lane}_ready_sync.*]
}

# Fence the register file under the AXI pins
# The AXI pins span the north edge of the west strip, and so does the fence. Its depth
# holds the register file's registers, as scan flops, at 30% density in whole rows. Their
# outputs, the configuration of the NCO, the canceller and the lanes, leave the fence
# through its south and east edges, and at half density global routing overflowed along
# them. The read multiplexer and the rest of its logic carry no register names and are
# placed freely beside it.
set regs_left [expr {$core_left + 150.0}]
set regs_right [expr {$column_left - $halo}]
set regs_area 0.0
foreach inst [$block getInsts] {
    if {[string match u_regs.* [$inst getName]]} {
        set master [$inst getMaster]
        if {[regexp {^sg13g2_(dfrbpq?_\d)$} [$master getName] -> flop]} {
            set master [[ord::get_db] findMaster sg13g2_s$flop]
        }
        set regs_area [expr {$regs_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
}
set regs_depth [expr {$row_height * ceil($regs_area / 0.3 / ($regs_right - $regs_left) / $row_height)}]
puts [format "floorplan: register file %.0f um2 of registers, fence %.1f x %.1f um" \
    $regs_area [expr {$regs_right - $regs_left}] $regs_depth]
fence regs $regs_left [expr {$core_top - $regs_depth}] $regs_right $core_top u_regs.*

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

# Check macro legality
check_macros

save_stage floorplan
