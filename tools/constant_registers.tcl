# Synthesis without the keep policy
set top $::env(DESIGN)
set out_dir $::env(SYNTH_DIR)
file mkdir $out_dir
puts "synth: $top into $out_dir"

# Read slow corner views
set stdcell $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set macro RM_IHPSG13_1P_64x64_c2_bm_bist
read_liberty $stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $sram/lib/${macro}_slow_1p08V_125C.lib

# Read layers for the wire model
# Without the technology LEF the wire load model of the Liberty file is taken, which
# more than doubles a block of this size.
read_lef -tech $stdcell/lef/sg13g2_tech.lef
read_lef $stdcell/lef/sg13g2_stdcell.lef $sram/lef/${macro}.lef

# Bar unwanted cells
# Scan flops come from the swap after the floorplan, latches only from scan stitching, and
# delay cells only from hold repair. Clock gates come only from the RTL's wrapper, since
# no gates are inferred without --clock-gating.
set_dont_use {sg13g2_sighold sg13g2_lgcp_1 sg13g2_sdf* sg13g2_dfrbp_2
    sg13g2_dlygate* sg13g2_dlh* sg13g2_dll* sg13g2_ebufn* sg13g2_einvn* sg13g2_antennanp
    sg13g2_decap* sg13g2_fill*}

# Let registers go
# The default policy drops registers that are constant, equal or unread from reset on, and
# the register record says which and why.
set_thread_count $::env(THREADS)
set_design_rules -same_polarity

# Read design
read_rtl -top $top {*}$::env(RTL_FILES)
link_design $top
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# Build netlist
synthesize
write_netlist $out_dir/$top.v

# Report size and register fates
report_results
report_design_area
write_register_record $out_dir/registers.tsv
puts "synth: done"
