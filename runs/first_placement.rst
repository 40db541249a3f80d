First placement
===============

``make place`` took the whole netlist (54,451 cells at ``FINAL_TAPS`` = 16) through
floorplan, scan swap, pins, power grid, timing-driven global placement with both corners
loaded, scan stitch, repair and detailed placement in about a minute on 4 threads. The
91,068 cell netlist of the day before had taken 1 minute 23 seconds, with a core_clk
slack of +0.721 ns. Slack is the slow corner setup
slack with placement parasitics, scan flops, 5% derates and the clock uncertainties.

==================  ==========  =========  ==========================================
Path group          WNS (ns)    TNS (ns)   Note
==================  ==========  =========  ==========================================
``core_clk``        +0.361      0          goal: no worse than -0.34 ns
``axi_clk``         +3.069      0
``lane0_clk``       +3.802      0
``lane1_clk``       +4.039      0
``lane2_clk``       +4.139      0
``lane3_clk``       +4.259      0
asynchronous        +1.205      0          reset recovery and removal
path delay          +4.474      0          lane crossings and ``rst_n``, 6.85 ns bound
==================  ==========  =========  ==========================================

The placed design holds 61,728 instances and a standard cell and macro area of
1,527,045 um2, 54% of the core. Repair inserted 950 buffers for slew, load and the fanout
limit of 8 (the scan enable tree among them) and resized 7,867 cells for setup.
``check_setup`` found no untimed endpoint and no input without a delay.

Scan
----

Eight chains of 1,292 to 1,293 flops, a spread of 0.1%. Chains 0 to 3 begin in lane write
sides 0 to 3 and chain 4 in the AXI domain, and each enters the core domain through one
``sg13g2_dllrq_1`` lockup latch. No chain ends on a synchronizer's first stage, and each
``scan_out`` bit is ``test_mode`` AND the chain's tail.

Checks
------

======================================  =========================================
Check                                   Result
======================================  =========================================
``make check``                          0 failed
``make check-bad``                      fails on the turned bank and the moved pin
``make early``                          SIGNOFF PARTIAL: lock, sdc (28 items),
                                        constrained (19), exceptions (3) pass
Equivalence of the placed netlist       EQUIVALENT (mode replace, scan_en held at
                                        0, reset through rst_n and s_axi_aresetn)
======================================  =========================================

Equivalence first failed on the 91,068 cell netlist (NOT-EQUIVALENT at
``u_array.u_bank0.u_macro.A_WEN`` after 11 minutes) while the job required the netlist to
match every value the RTL leaves open. The reference names such values (UTIL-014), and with
open values allowed to take any value (``golden_x: dont_care``) the placed netlist of the
latest RTL proved equal in under two minutes. Registers paired one to one do not work here,
because the reference holds word registers.

Not checked here: hold (the clock tree is not built), routing, and the static drop, which
sign-off measures once a routed layout exists.
