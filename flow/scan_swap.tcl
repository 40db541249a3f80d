# Scan flop swap
source $::env(FLOW_DIR)/common.tcl
load_stage floorplan
set block [ord::get_db_block]
set db [ord::get_db]

# Find the scan enable
set scan_enable [[$block findBTerm scan_en] getNet]

# Swap every flop for its scan twin
# The twin has two more pins, so each flop is rebuilt under its own name with its nets, and
# put back into its fence. The scan data pins stay open until the chains are stitched.
set swapped 0
set kept 0
foreach inst [$block getInsts] {
    if {![regexp {^sg13g2_(dfrbpq?_\d)$} [[$inst getMaster] getName] -> flop]} {
        continue
    }
    set twin [$db findMaster sg13g2_s$flop]
    if {$twin eq "NULL"} {
        error "scan: no scan twin for [[$inst getMaster] getName]"
    }
    set name [$inst getName]
    set group [$inst getGroup]
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            lappend nets [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $twin $name]
    foreach {pin net} $nets {
        [$inst findITerm $pin] connect $net
    }
    [$inst findITerm SCE] connect $scan_enable
    if {$group ne "NULL"} {
        $group addInst $inst
    }
    incr swapped
}

# Check no plain flop is left
foreach inst [$block getInsts] {
    if {[regexp {^sg13g2_dfrbp} [[$inst getMaster] getName]]} {
        incr kept
    }
}
if {$kept} {
    error "scan: $kept flops were not swapped"
}
puts "scan: swapped $swapped flops to scan flops"

save_stage scan_swap
