Clock tree and global routing
=============================

This run took the placed block of 91,068 synthesized cells and 14,846 flops through
``flow/cts.tcl`` and ``flow/global_route.tcl``. The tree stage took 2.5 minutes and global
routing under one minute. Timing uses estimated wires from the global routes, both corners
loaded, the 5% derates and the clock uncertainties.

Lane trees
----------

On the first runs, on an earlier synthesis of 25,565 cells, the tree builder gave each lane
three levels under its test select: a root buffer, a level of buffers that each drove one
or two cells, and the leaves. It also placed these cells outside the lane fences, up to
150 um from their sinks. The lane insertion then reached 0.78 ns at the slow corner with
extracted wires, against the specification's 0.8 ns::

    lane1_clk  slow  insertion                0.779   0.800  pass

Each lane tree is now built by hand before the tree builder runs. The 65 to 69 sinks are
cut by height into groups of 8, each driven by a buffer in the fence, and two buffers in
the middle of their groups feed those from the select. The tree builder builds only the
core and AXI trees.

==========================  ============  ============
Lane insertion, slow        Tree builder  By hand
==========================  ============  ============
lane0 to lane3, latest      0.72-0.78 ns  0.62-0.63 ns
==========================  ============  ============

SRAM clock branch
-----------------

Each channel's two SRAM clock pins get a driver of their own, which is hung on the tree
net whose arrival comes nearest to 0.4 ns before the mean register arrival, with one more
buffer where the levels are too coarse::

    timing: core_clk mean register arrival 1.626 ns at the slow corner
    timing: SRAM channel 0 clock 1.237 ns, 0.389 ns ahead of the registers, fed from clknet_4_4_0__000530_
    timing: SRAM channel 1 clock 1.234 ns, 0.392 ns ahead of the registers, fed from clknet_3_0_0__000530_ through one more buffer

A second run set the lead to 0.3 ns, to leave more of the core tree's 0.6 ns skew limit,
since the read paths kept 0.97 ns of slack at 0.4 ns. The coarse tree levels then gave the
four channels leads of 0.22 to 0.44 ns, and after global routing two core_clk endpoints
failed::

    timing: core_clk       WNS   -0.135 ns  TNS     -0.247 ns  failing endpoints 2

The lead went back to 0.4 ns, which gave 0.39 to 0.40 ns on every channel.

==============================  ===========  ===========
Figure                          Lead 0.4 ns  Lead 0.3 ns
==============================  ===========  ===========
SRAM lead, four channels        0.39-0.40    0.22-0.44
core_clk WNS, global routes     +0.128 ns    -0.135 ns
==============================  ===========  ===========

Results
-------

=============================  =====================  ======================
Figure                         After the tree         After global routing
=============================  =====================  ======================
core_clk setup WNS, slow       +0.655 ns              +0.128 ns
reset recovery WNS, slow       +1.041 ns              +0.569 ns
other clocks setup WNS, slow   +2.58 ns or more       +2.34 ns or more
hold, worst of both corners    +0.10 ns               +0.10 ns
core_clk insertion, slow       1.63 ns mean           1.15-1.73 ns
core_clk sinks spread, slow    0.15 ns (tree builder) 0.58 ns with the SRAMs
axi_clk mean before core_clk   0.29 ns                0.29 ns
lane insertion, slow           0.61-0.64 ns mean      0.59-0.64 ns
design area                    2,197,449 um2 (56%)    2,213,859 um2 (56%)
=============================  =====================  ======================

Before repair, global routing showed 31 core_clk endpoints failing by up to 0.40 ns and
11 reset recovery endpoints by up to 0.31 ns. Repair on the global routes added 1,057
buffers and closed both. The worst core_clk path ends at ``u_array.bank_din[6][33]`` with
0.08 ns in hand. The worst recovery path runs through a chain of about 25 repair buffers on
the core reset net, which a buffer tree built for that net would shorten.

The global router left 1,637 tracks over the reduced capacity on 1,405 gcell edges, all
with free tracks. Metal3 holds most of them (790 edges). The fullest area is at the signal
pin edge of the SRAM pair 1, at (1181, 965) um, where demand is 126% of what detailed
routing can fill, and 0.4% of the die is above 100%. Antenna repair on the global routes
left no violations.

Not checked yet: detailed routing, extracted timing and every later stage on this netlist.
