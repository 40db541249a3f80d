# Clock tree insertion and skew
source $::env(FLOW_DIR)/common.tcl
set layout $build_dir/final/$design.def
if {[info exists ::env(CLOCK_LAYOUT)]} {
    set layout $::env(CLOCK_LAYOUT)
}
set work_dir $build_dir/clock_report
file mkdir $work_dir

# Read the routed layout
read_physical
read_corners
read_def $layout
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set block [ord::get_db_block]
puts "clock: read $layout"

# Extract parasitics for both corners
# Capacitance is scaled by 1.12 for the slow corner and 0.88 for the fast one, the spread
# of the kit's extraction corners around these nominal rules.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
write_spef $work_dir/$design.spef
set spef [open $work_dir/$design.spef]
set nominal [read $spef]
close $spef
foreach {corner scale} {slow 1.12 fast 0.88} {
    regsub {\*C_UNIT 1 PF} $nominal "*C_UNIT $scale PF" scaled
    set spef [open $work_dir/${design}_$corner.spef w]
    puts -nonewline $spef $scaled
    close $spef
    read_spef -corner $corner $work_dir/${design}_$corner.spef
}
unset nominal scaled
puts "clock: extracted parasitics"

# Collect the sinks of each clock
# Sinks are the clock pins of rising-edge registers, and for core_clk also the SRAM clock
# pins. Each arrival is the late one at the corner, counted from the edge at the port.
set clocks {core_clk axi_clk lane0_clk lane1_clk lane2_clk lane3_clk}
set sinks [dict create]
foreach clock $clocks {
    dict set sinks $clock [all_registers -rise_clock $clock -edge_triggered -clock_pins]
}
dict lappend sinks core_clk {*}[get_pins -of_objects [get_cells -filter "ref_name == $sram_cell" *] -filter "name == A_CLK"]

# Measure arrivals
set latency [dict create]
foreach clock $clocks {
    foreach corner {slow fast} {
        set arrivals {}
        foreach pin [dict get $sinks $clock] {
            with_output_to_variable text { report_arrival -scene $corner -digits 4 $pin }
            if {[regexp "\\($clock \\^\\) r \[-0-9.\]+:(\[-0-9.\]+)" $text -> late]} {
                lappend arrivals $late
            }
        }
        if {![llength $arrivals]} {
            error "clock: $clock has no timed sinks at the $corner corner"
        }
        set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
        dict set latency $clock $corner [list [llength $arrivals] [tcl::mathfunc::min {*}$arrivals] \
            $mean [tcl::mathfunc::max {*}$arrivals]]
    }
}

# Judge each tree
# Insertion is the latest sink arrival and skew the spread of sink arrivals. The AXI tree
# is compared with the core tree by their mean arrivals.
set misses 0
proc judge {clock corner figure value limit} {
    set verdict [expr {$value <= $limit ? "pass" : "FAIL"}]
    puts [format "%-10s %-5s %-22s %7.3f %7.3f  %s" $clock $corner $figure $value $limit $verdict]
    if {$verdict eq "FAIL"} {
        incr ::misses
    }
}
puts [format "%-10s %-5s %5s %7s %7s %7s" clock corner sinks "min ns" "mean ns" "max ns"]
dict for {clock corners} $latency {
    dict for {corner figures} $corners {
        puts [format "%-10s %-5s %5d %7.3f %7.3f %7.3f" $clock $corner {*}$figures]
    }
}
puts [format "%-10s %-5s %-22s %7s %7s" clock corner figure "ns" "limit"]
foreach corner {slow fast} {
    lassign [dict get $latency core_clk $corner] count core_min core_mean core_max
    judge core_clk $corner insertion $core_max 2.7
    judge core_clk $corner skew [expr {$core_max - $core_min}] 0.6
    lassign [dict get $latency axi_clk $corner] count axi_min axi_mean axi_max
    judge axi_clk $corner "offset from core_clk" [expr {abs($axi_mean - $core_mean)}] 0.6
    foreach lane {0 1 2 3} {
        lassign [dict get $latency lane${lane}_clk $corner] count lane_min lane_mean lane_max
        judge lane${lane}_clk $corner insertion $lane_max 0.8
        judge lane${lane}_clk $corner skew [expr {$lane_max - $lane_min}] 0.5
    }
}

# Report utilization
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match sg13g2_fill* [$master getName]]} {
        continue
    }
    set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
}
set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
puts [format "clock: utilization %.1f%%, cells and macros %.0f um2 in a core of %.0f um2" \
    [expr {100.0 * $cell_area / $core_area}] $cell_area $core_area]

# Report the result
if {$misses} {
    puts "clock: FAIL, $misses misses"
    exit 1
}
puts "clock: pass, every tree within its limits at both corners"
