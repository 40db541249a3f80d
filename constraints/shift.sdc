# Scan shift mode constraints

# Scan clock
create_clock -name scan_clk -period 40.0 [get_ports scan_clk]
set_clock_uncertainty -setup 1.0 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Set on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# Test controls on
# test_mode passes scan_clk through the six test selects and holds the reset synchronizer
# outputs inactive, and scan_en puts every flop on its chain.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.015 [all_outputs]

# Port budgets at the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival scan_clk]
set_input_delay {*}$outside -max 10.0 [all_inputs -no_clocks]
set_input_delay {*}$outside -min 0.0 [all_inputs -no_clocks]
set_output_delay {*}$outside -max 10.0 [all_outputs]
set_output_delay {*}$outside -min 0.0 [all_outputs]

# Reset held off
# The tester holds rst_n high for the whole shift, and the reset synchronizers are bypassed.
set_case_analysis 1 [get_ports rst_n]

# Functional crossings during shift
# scan_en holds SCE at 1 on every scan flop, whose next state in the kit's Liberty is
# (SCE*SCD)+(!SCE*D), so the functional D pins behind the lane to core crossings capture nothing
# in this mode. Their hold checks are dropped, pin by pin, while the scan inputs of the same flops
# and the lockup latches between the trees stay timed. The scan shift simulation shifts every
# chain with these flops in it.
foreach lane {0 1 2 3} {
    set capture [get_cells [list u_ebuf${lane}.u_sync_gray*.u_stage1 u_ebuf${lane}.sample_*]]
    set_false_path -hold -from [get_cells u_lane${lane}.*] -to [get_pins -of_objects $capture -filter "name == D"]
}

