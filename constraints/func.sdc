# Functional mode constraints

# Core clock
set core_period 6.849
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 0.2 [get_clocks core_clk]

# AXI clock
# The clock block divides core_clk by two with rising edges aligned at the ports, so both
# clocks are created with edges at time zero and every path between them is timed.
create_clock -name axi_clk -period [expr {2 * $core_period}] -waveform [list 0 $core_period] [get_ports axi_clk]
set_clock_uncertainty -setup 0.4 [get_clocks axi_clk]

# Lane clocks
foreach lane {0 1 2 3} {
    create_clock -name lane${lane}_clk -period 13.698 [get_ports lane${lane}_clk]
    set_clock_uncertainty -setup 0.4 [get_clocks lane${lane}_clk]
}

# Hold margin and tree
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Set on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# Test controls off
# Holding test_mode and scan_en at 0 passes each functional clock through its test select
# and takes the scan path off every flop.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.015 [all_outputs]

# Port budgets at the mean clock arrival
source /opt/signoff/sdc.tcl

# Lane inputs against the pin
foreach lane {0 1 2 3} {
    set lane_inputs [get_ports [list lane${lane}_data[*] lane${lane}_frame]]
    set_input_delay -clock lane${lane}_clk -max 5.5 $lane_inputs
    set_input_delay -clock lane${lane}_clk -min 1.0 $lane_inputs
}

# Sync input and east output
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 2.7 [get_ports sync]
set_input_delay {*}$outside -min 0.0 [get_ports sync]
set_output_delay {*}$outside -max 3.1 [get_ports {out_data[*] out_valid out_frame}]
set_output_delay {*}$outside -min 0.0 [get_ports {out_data[*] out_valid out_frame}]

# AXI4-Lite slave
set axi_inputs [get_ports {s_axi_aresetn s_axi_awaddr[*] s_axi_awvalid s_axi_wdata[*] s_axi_wstrb[*]
    s_axi_wvalid s_axi_bready s_axi_araddr[*] s_axi_arvalid s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp[*] s_axi_bvalid s_axi_arready
    s_axi_rdata[*] s_axi_rresp[*] s_axi_rvalid}]
set outside [at_mean_arrival axi_clk]
set_input_delay {*}$outside -max 6.8 $axi_inputs
set_input_delay {*}$outside -min 0.0 $axi_inputs
set_output_delay {*}$outside -max 6.8 $axi_outputs
set_output_delay {*}$outside -min 0.0 $axi_outputs

# Test pins
# These pins are static in this mode. A quarter of the core period keeps them timed
# without binding the layout.
set test_budget [expr {0.25 * $core_period}]
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max $test_budget [get_ports {scan_clk scan_en test_mode scan_in[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_clk scan_en test_mode scan_in[*]}]
set_output_delay {*}$outside -max $test_budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]

# Lane to core crossings
# Each lane clock is asynchronous to core_clk. The Gray pointer crosses through two-flop
# synchronizers, and an entry is read at least two core cycles after the synchronized
# pointer shows it, so only the delay of each path matters. Bound it to one core period,
# without clock latency, and drop the hold check, which has no meaning between these clocks.
foreach lane {0 1 2 3} {
    set_max_delay 6.85 -ignore_clock_latency -from [get_clocks lane${lane}_clk] -to [get_clocks core_clk]
    set_false_path -hold -from [get_clocks lane${lane}_clk] -to [get_clocks core_clk]
}

# Asynchronous reset input
# rst_n has no clock. The core samples it with a two-flop synchronizer and each lane
# releases it through its own synchronizer, so bound its paths to one core period and drop
# the hold check, as for the lane crossings. The zero delay on core_clk only gives the
# paths a start, and the bound replaces the clock relation on every one of them.
set_input_delay 0.0 -clock core_clk [get_ports rst_n]
set_max_delay 6.85 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# AXI response ports in reset
# s_axi_aresetn clears the port copies of s_axi_bvalid and s_axi_rvalid as soon as it falls,
# and its release reaches their reset pins at any phase of axi_clk. The synchronized AXI
# reset still holds the slave on every edge at which the release can land, so each copy's
# next state is 0, its reset value, and a recovery or removal miss cannot change it. The
# path from s_axi_aresetn through the copies' clear to the two ports needs no exception: the
# timer does not propagate clear arcs, and while the reset is low the master is in reset
# and samples neither output.
set_false_path -from [get_ports s_axi_aresetn] -to [get_pins {u_regs.s_axi_bvalid*/RESET_B u_regs.s_axi_rvalid*/RESET_B}]
