# Gray pointer arrival spread
source $::env(FLOW_DIR)/common.tcl
set layout $build_dir/final/$design.def
if {[info exists ::env(GRAY_LAYOUT)]} {
    set layout $::env(GRAY_LAYOUT)
}
set spread_limit 1.0
if {[info exists ::env(GRAY_SPREAD_LIMIT)]} {
    set spread_limit $::env(GRAY_SPREAD_LIMIT)
}
set crossing_limit 6.85
if {[info exists ::env(GRAY_CROSSING_LIMIT)]} {
    set crossing_limit $::env(GRAY_CROSSING_LIMIT)
}
set work_dir $build_dir/gray_spread
file mkdir $work_dir

# Read the routed layout
read_physical
read_corners
read_def $layout
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
puts "gray: read $layout"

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
puts "gray: extracted parasitics"

# Measure each pointer bit
# A bit's arrival at its first synchronizer flop counts from the lane clock edge at the
# port, so it holds the lane tree's latency at its launch flop. The crossing delay is
# the data path alone, which the constraints bound without clock latency.
set misses 0
puts [format "%-5s %-6s %-4s %10s %10s %10s" lane corner bit "clock ns" "delay ns" "arrival ns"]
for {set lane 0} {$lane < 4} {incr lane} {
    foreach corner {slow fast} {
        set arrivals {}
        for {set bit 0} {$bit < 3} {incr bit} {
            set launch [get_cells -quiet "u_lane$lane.wr_gray_reg\\\[$bit\\\]*"]
            set capture [get_cells -quiet "u_ebuf$lane.u_sync_gray$bit.u_stage1"]
            if {[llength $launch] != 1 || [llength $capture] != 1} {
                puts "gray: FAIL lane $lane bit $bit has [llength $launch] launch and [llength $capture] capture flops"
                incr misses
                continue
            }
            set path [find_timing_paths -from $launch -to [get_pins -of_objects $capture -filter "name == D"] \
                -path_delay max -scene $corner]
            if {![llength $path]} {
                puts "gray: FAIL lane $lane bit $bit has no path to [get_full_name $capture]"
                incr misses
                continue
            }
            set delay [get_property [lindex $path 0] arrival]
            with_output_to_variable text {
                report_arrival -scene $corner -digits 4 [get_pins -of_objects $launch -filter "name == CLK"]
            }
            if {![regexp {\^\) r [-0-9.]+:([-0-9.]+)} $text -> clock]} {
                puts "gray: FAIL lane $lane bit $bit launch flop has no clock arrival"
                incr misses
                continue
            }
            set arrival [expr {$clock + $delay}]
            lappend arrivals $arrival
            puts [format "%-5d %-6s %-4d %10.3f %10.3f %10.3f" $lane $corner $bit $clock $delay $arrival]
            if {$delay > $crossing_limit} {
                puts [format "gray: FAIL lane %d bit %d crossing %.3f ns over %.2f ns" $lane $bit $delay $crossing_limit]
                incr misses
            }
        }
        if {[llength $arrivals] == 3} {
            set spread [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
            set verdict [expr {$spread <= $spread_limit ? "pass" : "FAIL"}]
            puts [format "gray: lane %d %-4s spread %.3f ns, limit %.2f ns, %s" $lane $corner $spread $spread_limit $verdict]
            if {$spread > $spread_limit} {
                incr misses
            }
        }
    }
}

# Report the result
if {$misses} {
    puts "gray: FAIL, $misses misses"
    exit 1
}
puts "gray: pass, 4 lanes at both corners"
