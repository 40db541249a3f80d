# Global placement
source $::env(FLOW_DIR)/common.tcl
load_stage power_grid
read_constraints $::env(SDC_FILE)

# Hold the core reset nets
# The placer's repair split the synthesized inverter of the core reset among the branches
# of its buffer tree, so that no net reached the reset pins through buffers alone and
# detailed placement could not find the net to build its reset tree from. The nets within
# three cells of the reset synchronizer are kept from repair until placement is done.
set block [ord::get_db_block]
set held [list [[[$block findInst u_core_reset_sync.u_stage2] findITerm Q] getNet]]
set frontier $held
for {set depth 0} {$depth < 3} {incr depth} {
    set next {}
    foreach net $frontier {
        foreach iterm [$net getITerms] {
            set output [[$iterm getInst] getFirstOutput]
            if {![$iterm isInputSignal] || [sequential_master [[$iterm getInst] getMaster]]
                    || [[[$iterm getInst] getMaster] getName] eq $clock_gate_cell
                    || $output eq "NULL" || [$output getNet] eq "NULL"} {
                continue
            }
            lappend next [$output getNet]
        }
    }
    set frontier [lsort -unique $next]
    lappend held {*}$frontier
}
foreach net $held {
    $net setDoNotTouch 1
}
puts "flow: [llength $held] core reset nets held"

# Place timing driven
# Both corners are loaded, so the placer weighs nets by slow corner setup slack.
set_dont_use {sg13g2_sighold sg13g2_lgcp_1 sg13g2_dfrbp_2 sg13g2_sdfrbp_2}
global_placement -timing_driven -density 0.60 -pad_left 1 -pad_right 1
foreach net $held {
    $net setDoNotTouch 0
}

# Clear the channels
# The placer keeps each channel's cells inside its fence but lets other cells spread into
# it. Legalizing moves those out, as far as the channel's ends, so it is done here, ahead
# of repair, which then sees where they really stand.
detailed_placement
estimate_parasitics -placement
report_group_slack

save_stage global_place
