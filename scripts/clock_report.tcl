# Clock tree insertion and skew
source $::env(FLOW_DIR)/common.tcl
set layout $build_dir/final/$design.def
if {[info exists ::env(CLOCK_LAYOUT)]} {
    set layout $::env(CLOCK_LAYOUT)
}
set work_dir $build_dir/clock_report
if {[info exists ::env(CLOCK_WORK)]} {
    set work_dir $::env(CLOCK_WORK)
}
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
# Every clock pin of a register, latch or macro is a sink, taken from the netlist rather
# than from the clocks that reach it, so that a pin cut off from its tree is still
# counted. A sink that no clock reaches is a miss.
set clocks {core_clk axi_clk lane0_clk lane1_clk lane2_clk lane3_clk}
set sinks [dict create]
set kinds [dict create]
set unclocked {}
foreach pin [all_registers -level_sensitive -clock_pins] {
    dict set kinds [get_full_name $pin] latch
}
foreach pin [all_registers -clock_pins] {
    set name [get_full_name $pin]
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    if {[[$inst getMaster] isBlock]} {
        dict set kinds $name macro
    } elseif {![dict exists $kinds $name]} {
        dict set kinds $name register
    }
    set reached [get_property $pin clocks]
    if {![llength $reached]} {
        lappend unclocked $name
    }
    foreach clock $reached {
        dict lappend sinks [get_name $clock] $pin
    }
}
foreach clock $clocks {
    if {![dict exists $sinks $clock]} {
        error "clock: $clock reaches no sink"
    }
}
foreach name $unclocked {
    puts "clock: FAIL, $name is reached by no clock"
}

# Read a sink's late arrival
# The arrival is that of the clock's rising edge at the port, late at the corner. An
# empty result means the report could not read it.
proc late_arrival {clock pin corner} {
    with_output_to_variable text { report_arrival -scene $corner -digits 4 $pin }
    if {[regexp "\\($clock \\^\\) r \[-0-9.\]+:(\[-0-9.\]+)" $text -> late]} {
        return $late
    }
    return ""
}

# Measure arrivals
# Each figure is kept for all sinks and for registers and latches alone, as sign-off
# counts them.
set latency [dict create]
set arrivals [dict create]
set unread 0
foreach clock [dict keys $sinks] {
    foreach corner {slow fast} {
        set all {}
        set registers {}
        set counts [dict create register 0 latch 0 macro 0]
        foreach pin [dict get $sinks $clock] {
            set name [get_full_name $pin]
            set kind [dict get $kinds $name]
            dict incr counts $kind
            set late [late_arrival $clock $pin $corner]
            if {$late eq ""} {
                puts "clock: FAIL, $clock sink $name has no readable arrival at the $corner corner"
                incr unread
                continue
            }
            dict set arrivals $clock $corner $name $late
            lappend all $late
            if {$kind ne "macro"} {
                lappend registers $late
            }
        }
        if {![llength $all] || ![llength $registers]} {
            error "clock: $clock has no timed register at the $corner corner"
        }
        dict set latency $clock $corner [list [llength [dict get $sinks $clock]] \
            [dict get $counts register] [dict get $counts latch] [dict get $counts macro] \
            [tcl::mathfunc::min {*}$all] [expr {[tcl::mathop::+ {*}$all] / [llength $all]}] [tcl::mathfunc::max {*}$all] \
            [tcl::mathfunc::min {*}$registers] [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}] \
            [tcl::mathfunc::max {*}$registers]]
    }
}

# Report the sinks
puts [format "%-10s %-5s %6s %6s %6s %6s %7s %7s %7s" clock corner sinks flops latches macros "min ns" "mean ns" "max ns"]
dict for {clock corners} $latency {
    dict for {corner figures} $corners {
        puts [format "%-10s %-5s %6d %6d %6d %6d %7.3f %7.3f %7.3f" $clock $corner {*}[lrange $figures 0 6]]
    }
}

# Find the sinks behind each clock gate
# A gate's sinks are found from the netlist, forward from its output through the
# buffers and inverters of its subtree, so that every sink is counted once under the
# gate that clocks it.
set gate_of [dict create]
set gate_sinks [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $clock_gate_cell} {
        continue
    }
    set gate [string map {\\ {}} [$inst getName]]
    dict set gate_sinks $gate {}
    set nets [list [[$inst findITerm GCLK] getNet]]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {$net eq "NULL"} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set load [$iterm getInst]
            if {[regexp {^sg13g2_(buf|inv)_} [[$load getMaster] getName]]} {
                lappend nets [[$load getFirstOutput] getNet]
                continue
            }
            set name [string map {\\ {}} [$load getName]/[[$iterm getMTerm] getName]]
            if {![dict exists $kinds $name]} {
                puts "clock: FAIL, gate $gate drives $name, which is no register clock pin"
                incr unread
                continue
            }
            dict set gate_of $name $gate
            dict lappend gate_sinks $gate $name
        }
    }
    if {![llength [dict get $gate_sinks $gate]]} {
        puts "clock: FAIL, gate $gate clocks no register"
        incr unread
    }
}
puts "clock: [dict size $gate_sinks] clock gates clock [dict size $gate_of] sinks"

# Name the earliest and latest sinks and their gates
proc gate_name {pin} {
    if {[dict exists $::gate_of $pin]} {
        return "behind [dict get $::gate_of $pin]"
    }
    return "on no gate"
}
foreach clock $clocks {
    foreach corner {slow fast} {
        set sorted [lsort -real -stride 2 -index 1 [dict get $arrivals $clock $corner]]
        puts [format "%-10s %-5s earliest %7.3f %s, %s" $clock $corner [lindex $sorted 1] [lindex $sorted 0] [gate_name [lindex $sorted 0]]]
        puts [format "%-10s %-5s latest   %7.3f %s, %s" $clock $corner [lindex $sorted end] [lindex $sorted end-1] [gate_name [lindex $sorted end-1]]]
    }
}

# Report each gate's sinks
# The earliest and latest gate are those whose own earliest and latest sinks lie
# furthest out at the slow corner.
puts [format "%-60s %5s %-5s %7s %7s" gate sinks corner "min ns" "max ns"]
set gate_spread [dict create]
dict for {gate pins} $gate_sinks {
    foreach corner {slow fast} {
        set times {}
        foreach pin $pins {
            dict for {clock corners} $arrivals {
                if {[dict exists $corners $corner $pin]} {
                    lappend times [dict get $corners $corner $pin]
                }
            }
        }
        if {[llength $times] != [llength $pins]} {
            puts "clock: FAIL, gate $gate has [expr {[llength $pins] - [llength $times]}] sinks without an arrival at the $corner corner"
            incr unread
            continue
        }
        set low [tcl::mathfunc::min {*}$times]
        set high [tcl::mathfunc::max {*}$times]
        dict set gate_spread $gate $corner [list $low $high]
        puts [format "%-60s %5d %-5s %7.3f %7.3f" $gate [llength $pins] $corner $low $high]
    }
}
set early_gate ""
set late_gate ""
dict for {gate corners} $gate_spread {
    lassign [dict get $corners slow] low high
    if {$early_gate eq "" || $low < $early_time} {
        set early_gate $gate
        set early_time $low
    }
    if {$late_gate eq "" || $high > $late_time} {
        set late_gate $gate
        set late_time $high
    }
}
if {$early_gate ne ""} {
    puts [format "clock: gate with the earliest sink %s at %.3f ns, with the latest sink %s at %.3f ns, slow corner" \
        $early_gate $early_time $late_gate $late_time]
}

# Measure the SRAM lead
# Each pair of facing banks is clocked ahead of the registers in the channel between them,
# which capture its read data and drive its inputs. The lead is their mean arrival less
# the earlier of the pair's clock pins.
set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $sram_cell} {
        lappend banks [list [[$inst getBBox] yMin] $inst]
    }
}
set banks [lmap entry [lsort -integer -decreasing -index 0 $banks] { lindex $entry 1 }]
set leads [dict create]
for {set pair 0} {$pair < [llength $banks] / 2} {incr pair} {
    set upper [lindex $banks [expr {2 * $pair}]]
    set lower [lindex $banks [expr {2 * $pair + 1}]]
    set left [expr {min([[$upper getBBox] xMin], [[$lower getBBox] xMin])}]
    set right [expr {max([[$upper getBBox] xMax], [[$lower getBBox] xMax])}]
    set bottom [[$lower getBBox] yMax]
    set top [[$upper getBBox] yMin]
    set channel {}
    foreach pin [dict get $sinks core_clk] {
        set name [get_full_name $pin]
        if {[dict get $kinds $name] eq "macro"} {
            continue
        }
        lassign [[$block findInst [get_full_name [get_cells -of_objects $pin]]] getLocation] x y
        if {$left <= $x && $x < $right && $bottom <= $y && $y < $top} {
            lappend channel $name
        }
    }
    foreach corner {slow fast} {
        set times [dict get $arrivals core_clk $corner]
        set missing 0
        foreach name [concat [list [$upper getName]/A_CLK [$lower getName]/A_CLK] $channel] {
            if {![dict exists $times $name]} {
                incr missing
            }
        }
        if {![llength $channel] || $missing} {
            puts "clock: SRAM pair $pair lead not measured at the $corner corner, [llength $channel] channel registers and $missing arrivals unread"
            continue
        }
        set sram [expr {min([dict get $times [$upper getName]/A_CLK], [dict get $times [$lower getName]/A_CLK])}]
        set mean [expr {[tcl::mathop::+ {*}[lmap name $channel { dict get $times $name }]] / [llength $channel]}]
        dict set leads $pair $corner [list [llength $channel] [expr {$mean - $sram}]]
    }
}

# Judge each tree
# Insertion is the latest sink arrival and skew the spread of all sink arrivals, the SRAM
# clock pins included. The AXI tree is compared with the core tree by the mean arrivals of
# their registers. The spread of the core registers alone, as sign-off counts them, and
# each SRAM pair's lead ahead of its channel registers are shown without a limit.
set misses 0
proc judge {clock corner figure value limit} {
    set verdict [expr {$value <= $limit ? "pass" : "FAIL"}]
    puts [format "%-10s %-5s %-26s %7.3f %7.3f  %s" $clock $corner $figure $value $limit $verdict]
    if {$verdict eq "FAIL"} {
        incr ::misses
    }
}
puts [format "%-10s %-5s %-26s %7s %7s" clock corner figure "ns" "limit"]
foreach corner {slow fast} {
    lassign [dict get $latency core_clk $corner] count flops latches macros core_min core_mean core_max \
        register_min core_register_mean register_max
    judge core_clk $corner insertion $core_max 2.7
    judge core_clk $corner skew [expr {$core_max - $core_min}] 0.6
    puts [format "%-10s %-5s %-26s %7.3f" core_clk $corner "register skew" [expr {$register_max - $register_min}]]
    dict for {pair corners} $leads {
        if {![dict exists $corners $corner]} {
            continue
        }
        lassign [dict get $corners $corner] registers lead
        puts [format "%-10s %-5s %-26s %7.3f  %d registers" core_clk $corner "SRAM pair $pair lead" $lead $registers]
    }
    lassign [dict get $latency axi_clk $corner] count flops latches macros axi_min axi_mean axi_max \
        register_min axi_register_mean register_max
    judge axi_clk $corner "offset from core_clk" [expr {abs($axi_register_mean - $core_register_mean)}] 0.6
    foreach lane {0 1 2 3} {
        lassign [dict get $latency lane${lane}_clk $corner] count flops latches macros lane_min lane_mean lane_max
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
set total 0
dict for {clock corners} $latency {
    incr total [lindex [dict get $corners slow] 0]
}
puts "clock: [llength [all_registers -clock_pins]] clock pins, $total sinks of [dict size $sinks] clocks, [llength $unclocked] on no clock"
if {$misses || $unread || [llength $unclocked]} {
    puts "clock: FAIL, $misses misses, $unread arrivals unread, [llength $unclocked] sinks on no clock"
    exit 1
}
puts "clock: pass, every sink timed and every tree within its limits at both corners"
