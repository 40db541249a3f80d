# Hand-off views
source $::env(FLOW_DIR)/common.tcl
set view $::env(VIEW)
set view_dir $build_dir/views
file mkdir $view_dir
read_physical
puts "views: writing the $view view"

# Timing model of one mode at one corner
# Each corner is written in a session of its own, because with both loaded the fast
# model takes the slow clock-to-output and hides hold at the top. The constraints leave
# out the input driver, which the model would count into every arc. The func models are
# named by corner alone (slow), the shift models by mode and corner (shift_slow).
if {[regexp {^(?:(shift)_)?(slow|fast)$} $view -> mode corner]} {
    if {$mode eq ""} {
        set mode func
    }
    set corner_libraries [dict create \
        slow [list $stdcell_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib $sram_dir/lib/${sram_cell}_slow_1p08V_125C.lib] \
        fast [list $stdcell_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $sram_dir/lib/${sram_cell}_fast_1p32V_m55C.lib]]
    foreach library [dict get $corner_libraries $corner] {
        read_liberty $library
    }
    read_db $build_dir/final/$design.odb
    set source [open [file dirname $::env(SDC_FILE)]/$mode.sdc]
    set sink [open $view_dir/${mode}_no_driver.sdc w]
    while {[gets $source line] >= 0} {
        if {![string match "set_driving_cell*" [string trim $line]]} {
            puts $sink $line
        }
    }
    close $source
    close $sink
    set ::clock_tree_built 1
    read_sdc $view_dir/${mode}_no_driver.sdc
    read_spef $build_dir/final/${design}_$corner.spef
    write_timing_model -library_name ${design}_$view $view_dir/${design}_$view.lib
    puts "views: wrote ${design}_$view.lib"
}

# Constraints of one mode
# The committed constraints place port budgets through at_mean_arrival. The hand-off copy holds
# the values they resolve to on the routed block, with the tree built.
if {$view in {func shift}} {
    read_corners
    read_db $build_dir/final/$design.odb
    set ::clock_tree_built 1
    read_constraints [file dirname $::env(SDC_FILE)]/$view.sdc
    read_spef -corner slow $build_dir/final/${design}_slow.spef
    read_spef -corner fast $build_dir/final/${design}_fast.spef
    write_sdc $view_dir/${design}_$view.sdc

    # Name the driving cell without a library
    # The timer writes the driving cell with the slow library's name, which a session of
    # the fast corner alone cannot find; without it the cell is taken from the loaded corner.
    set channel [open $view_dir/${design}_$view.sdc]
    set text [read $channel]
    close $channel
    set count [regsub -all {set_driving_cell -library \S+ } $text {set_driving_cell } text]
    set channel [open $view_dir/${design}_$view.sdc w]
    puts -nonewline $channel $text
    close $channel
    puts "views: wrote ${design}_$view.sdc, $count driving cells without a library"
}

# Abstract, netlist and parasitics
if {$view eq "abstract"} {
    read_corners
    read_db $build_dir/final/$design.odb
    write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
    write_verilog -remove_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1} $view_dir/$design.v
    foreach corner {slow fast} {
        file copy -force $build_dir/final/${design}_$corner.spef $view_dir/${design}_$corner.spef
    }
    puts "views: wrote $design.lef, $design.v and the parasitics of both corners"
}
