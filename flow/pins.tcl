# Pin placement by interface
source $::env(FLOW_DIR)/common.tcl
load_stage scan_swap
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_right [expr {[$die xMax] / double($dbu)}]
set die_top [expr {[$die yMax] / double($dbu)}]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set core_height [expr {$core_top - $core_bottom}]

# Find the west strip
set column_left $die_right
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set column_left [expr {min($column_left, [[$inst getBBox] xMin] / double($dbu))}]
    }
}

# Place a row of pins
# Pins go in the given order from the first coordinate on, one pitch apart, on the edge
# that the side names. Coordinates are snapped to the layer's track pitch.
proc place_row {side ports start pitch} {
    set horizontal [expr {$side in {west east}}]
    set layer [expr {$horizontal ? "Metal3" : "Metal2"}]
    set track [expr {$horizontal ? 0.42 : 0.48}]
    set position $start
    foreach port $ports {
        set along [expr {$track * round($position / $track)}]
        switch $side {
            west  { set location [list 0 $along] }
            east  { set location [list $::die_right $along] }
            north { set location [list $along $::die_top] }
            south { set location [list $along 0] }
        }
        place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
        set position [expr {$position + $pitch}]
    }
    puts [format "pins: %-5s %3d pins from %.1f to %.1f um" $side [llength $ports] $start [expr {$position - $pitch}]]
}
proc bus {name first last} {
    set step [expr {$last < $first ? -1 : 1}]
    set bits {}
    for {set bit $first} {$bit != $last + $step} {incr bit $step} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}

# Place lane pins west
# Lane 0 is north. The lane's 16 pins are centred on its band and face the lane's fence.
# The lane clock is the eighth from the south, half a pitch south of the band's centre.
set lane_pitch 4.2
for {set lane 0} {$lane < 4} {incr lane} {
    set ports [concat lane${lane}_frame [bus lane${lane}_data 13 7] lane${lane}_clk [bus lane${lane}_data 6 0]]
    lassign [lane_band $lane] band_bottom band_top
    set centre [expr {($band_bottom + $band_top) / 2}]
    place_row west [lreverse $ports] [expr {$centre - 7.5 * $lane_pitch}] $lane_pitch
}

# Place clocks, reset and sync west middle
set centre [expr {$core_bottom + $core_height / 2}]
place_row west {sync rst_n axi_clk core_clk} [expr {$centre - 1.5 * $lane_pitch}] $lane_pitch

# Place AXI pins north over the west strip
set axi_ports [concat s_axi_aresetn \
    [bus s_axi_awaddr 11 0] s_axi_awvalid s_axi_awready \
    [bus s_axi_wdata 31 0] [bus s_axi_wstrb 3 0] s_axi_wvalid s_axi_wready \
    [bus s_axi_bresp 1 0] s_axi_bvalid s_axi_bready \
    [bus s_axi_araddr 11 0] s_axi_arvalid s_axi_arready \
    [bus s_axi_rdata 31 0] [bus s_axi_rresp 1 0] s_axi_rvalid s_axi_rready]
set span [expr {$column_left - $core_left - 40.0}]
set axi_pitch [expr {0.48 * floor(min(4.8, $span / [llength $axi_ports]) / 0.48)}]
place_row north $axi_ports [expr {$core_left + 20.0}] $axi_pitch

# Place output pins east middle
set out_ports [concat out_frame out_valid [bus out_data 15 0]]
place_row east [lreverse $out_ports] [expr {$centre - 8.5 * $lane_pitch}] $lane_pitch

# Place test pins south over the west strip
set test_ports [concat [bus scan_in 0 7] scan_en test_mode scan_clk [bus scan_out 7 0]]
place_row south $test_ports [expr {$core_left + 40.0}] 9.6

# Check every port is placed
set open 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getFirstPinPlacementStatus] eq "NONE"} {
        puts "pins: [$bterm getName] is not placed"
        incr open
    }
}
if {$open} {
    error "pins: $open ports are not placed"
}
puts "pins: every port placed"

save_stage pins
