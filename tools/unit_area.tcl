# Cells and area by unit with gatesyn
set top $::env(DESIGN)
set out_dir [lindex $argv 0]
file mkdir $out_dir
puts "unit_area: $top into $out_dir"

# Read slow corner views
set stdcell $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set macro RM_IHPSG13_1P_64x64_c2_bm_bist
read_liberty $stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $sram/lib/${macro}_slow_1p08V_125C.lib
read_lef -tech $stdcell/lef/sg13g2_tech.lef
read_lef $stdcell/lef/sg13g2_stdcell.lef $sram/lef/${macro}.lef

# Take the settings of the block synthesis
set_dont_use {sg13g2_sighold sg13g2_lgcp_1 sg13g2_sdf* sg13g2_dfrbp_2
    sg13g2_dlygate* sg13g2_dlh* sg13g2_dll* sg13g2_ebufn* sg13g2_einvn* sg13g2_antennanp
    sg13g2_decap* sg13g2_fill*}
set_thread_count $::env(THREADS)
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Keep every module
# Logic is still optimised across the borders and only then grouped into the modules,
# so the sum stays close to the flat synthesis. The kept borders add about 300 buffers,
# most of them on the tied pins inside each SRAM wrapper.
set_keep_hierarchy -all -across

# Read design
read_rtl -top $top {*}$::env(RTL_FILES)
link_design $top
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# List instances before mapping
# Paths are written with dots, as the flat netlist names the cells inside them.
set instances {}
set module($top) $top
foreach cell [get_cells -hierarchical -filter "is_hierarchical==true" *] {
    set path [string map {/ .} [get_full_name $cell]]
    lappend instances $path
    set module($path) [get_property $cell ref_name]
}
puts "unit_area: [llength $instances] instances"

# Build netlist
synthesize
report_results
write_netlist -flat -paths $out_dir/$top.flat.v

# Look up cell areas and register cells
foreach lib_cell [get_lib_cells *] {
    set area([get_name $lib_cell]) [get_property $lib_cell area]
}
foreach cell [all_registers -cells] {
    if {![get_property $cell is_macro]} {
        set register([get_property $cell ref_name]) 1
    }
}

# Count cells by owning instance
foreach path [concat $top $instances] {
    set own_cells($path) 0
    set own_registers($path) 0
    set own_area($path) 0.0
}
set netlist [open $out_dir/$top.flat.v r]
set parsed 0
while {[gets $netlist line] >= 0} {
    if {![regexp {^\s+([A-Za-z_][A-Za-z0-9_]*)\s+\\?(\S+)\s+\($} $line -> ref name]} {
        continue
    }
    if {![info exists area($ref)]} {
        error "unit_area: no library cell $ref for $name"
    }

    # Find the longest instance path in front of the name
    set owner $top
    set end [string first . $name]
    while {$end > 0} {
        set prefix [string range $name 0 [expr {$end - 1}]]
        if {[info exists module($prefix)]} {
            set owner $prefix
        }
        set end [string first . $name [expr {$end + 1}]]
    }

    incr own_cells($owner)
    set own_area($owner) [expr {$own_area($owner) + $area($ref)}]
    if {[info exists register($ref)]} {
        incr own_registers($owner)
    }
    incr parsed
}
close $netlist

# Check the count against the netlist
set netlist_cells [llength [get_cells *]]
if {$parsed != $netlist_cells} {
    error "unit_area: parsed $parsed cells of $netlist_cells"
}

# Find the parent instance of a path
proc parent_of {path} {
    global module top
    while {1} {
        set dot [string last . $path]
        if {$dot < 0} {
            return $top
        }
        set path [string range $path 0 [expr {$dot - 1}]]
        if {[info exists module($path)]} {
            return $path
        }
    }
}

# Add each instance into all its parents
foreach path [concat $top $instances] {
    set cells($path) $own_cells($path)
    set registers($path) $own_registers($path)
    set sum_area($path) $own_area($path)
    set children($path) {}
}
foreach path $instances {
    lappend children([parent_of $path]) $path
    set parent $path
    while {$parent ne $top} {
        set parent [parent_of $parent]
        incr cells($parent) $own_cells($path)
        incr registers($parent) $own_registers($path)
        set sum_area($parent) [expr {$sum_area($parent) + $own_area($path)}]
    }
}

# Write the table
# Each row holds its instance with everything below it, and the own columns hold its
# logic outside the instances below it.
set format "%-36s %-24s %8s %9s %12s %8s %12s"
set table [open $out_dir/unit_area.txt w]
puts $table [format $format Instance Module Cells Registers "Area (um2)" "Own" "Own area"]
set pending [list [list $top 0]]
while {[llength $pending] > 0} {
    lassign [lindex $pending 0] path depth
    set pending [lrange $pending 1 end]
    puts $table [format $format [string repeat "  " $depth]$path $module($path) $cells($path) \
        $registers($path) [format %.1f $sum_area($path)] $own_cells($path) [format %.1f $own_area($path)]]
    set below {}
    foreach child $children($path) {
        lappend below [list $child [expr {$depth + 1}]]
    }
    set pending [concat $below $pending]
}
close $table
puts "unit_area: $parsed cells in [expr {[llength $instances] + 1}] units, area [format %.1f $sum_area($top)]"
puts "unit_area: done"
