# ECO module synthesis with gatesyn

# Take the module, output folder and constraints
# The module is mapped alone with the block's settings, so that its cells can be added to a
# routed layout.
lassign $argv top out_dir sdc_file
file mkdir $out_dir
puts "eco_block: $top into $out_dir"

# Read slow corner views
set stdcell $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell
read_liberty $stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_lef -tech $stdcell/lef/sg13g2_tech.lef
read_lef $stdcell/lef/sg13g2_stdcell.lef

# Take the settings of the block synthesis
set_dont_use {sg13g2_sighold sg13g2_lgcp_1 sg13g2_sdf* sg13g2_dfrbp_2
    sg13g2_dlygate* sg13g2_dlh* sg13g2_dll* sg13g2_ebufn* sg13g2_einvn* sg13g2_antennanp
    sg13g2_decap* sg13g2_fill*}
set_thread_count $::env(THREADS)
set_design_rules -same_polarity

# Read the module
read_rtl -top $top {*}$::env(RTL_FILES)
link_design $top
read_sdc $sdc_file

# Build netlist
synthesize
write_netlist $out_dir/$top.v
report_results
report_cell_usage
report_design_area
report_wns
puts "eco_block: done"
