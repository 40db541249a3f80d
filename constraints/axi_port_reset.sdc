# AXI response ports in reset

# Reset release at the port copies
# s_axi_aresetn clears the port copies of s_axi_bvalid and s_axi_rvalid as soon as it falls,
# and its release reaches their reset pins at any phase of axi_clk. The synchronized AXI
# reset still holds the slave on every edge at which the release can land, so each copy's
# next state is 0, its reset value, and a recovery or removal miss cannot change it. The
# path from s_axi_aresetn through the copies' clear to the two ports needs no exception: the
# timer does not propagate clear arcs, and while the reset is low the master is in reset
# and samples neither output.
set_false_path -from [get_ports s_axi_aresetn] -to [get_pins {u_regs.s_axi_bvalid*/RESET_B u_regs.s_axi_rvalid*/RESET_B}]
