# Centre phase block of the canceller
# The block's inputs come from the NCO's phase and step registers and the drift shadow,
# and its outputs are registers. The 2.6 ns input delay covers their clock-to-output time
# and the wires of cells that are added around a routed layout. With 1.2 ns the mapped
# adders missed the core period by 1.5 ns once placed.
create_clock -name core_clk -period 6.849 [get_ports clk]
set_clock_uncertainty -setup 0.2 [get_clocks core_clk]
set_input_delay 2.6 -clock core_clk [get_ports {phase[*] step[*] drift[*]}]
