Release 1.0 run
===============

Run rel1 is the release run of Chubut-DDC 1.0. It was made on a clean clone at
commit ``d4c60e8`` with an empty build folder, by ``make release THREADS=8``. That
builds the layout and the hand-off views, reads every view back, runs the sign-off
under the release bars and then the project's own checks with their failing cases.
It ended with exit status 0.

Layout
------

The flow rebuilt the layout from the RTL. Its final layout, its synthesized netlist and
its views hash the same as those of run final4 at commit ``888f292``, which the run
record of the closure at the cause describes, so every figure of that record holds for
this layout.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Stage
     - Result
   * - Synthesis
     - 58,331 cells, 11,270 registers, 1,395,256 um2.
   * - Scan
     - 11,270 flops in eight chains of 1,407 to 1,409 flops.
   * - Placement
     - core_clk +0.418 ns with placement parasitics.
   * - Global routing
     - core_clk +0.174 ns after repair, 32 tracks of overflow before repair.
   * - Detailed routing
     - No violation, core_clk -0.095 ns at 3 endpoints (the flow's own timing).
   * - ECO and final layout
     - 1,004 nets changed by repair and 47 by slew repair, no routing violation,
       no wiring or antenna fault, core_clk +0.003 ns (the flow's own timing).
   * - GDS
     - 59 cell masters and 54 layers merged.

Views read back
---------------

.. code-block:: text

   views check: 212 signal pins on their sides, 43 supply straps on TopMetal1
   views check: TopMetal2 free
   views check: 212 LEF signal pins, 212 Liberty pins
   views check: 212 nets from the chip's edge to the block's pins (42 ports and buses), 0 violations, 0 unrouted
   views check: func at slow setup 0.003 ns, hold 0.250 ns
   views check: func at fast setup 2.824 ns, hold 0.058 ns
   views check: shift at slow setup 17.247 ns, hold 0.397 ns
   views check: shift at fast setup 18.315 ns, hold 0.104 ns
   views check: rst_n max not compared, model 5.765 ns, block 5.244 ns
   views check: 380 port slacks compared at slow, model at most +0.000 ns optimistic, -0.007 ns pessimistic
   views check: rst_n max not compared, model 6.396 ns, block 6.180 ns
   views check: 380 port slacks compared at fast, model at most +0.000 ns optimistic, -0.004 ns pessimistic

Sign-off
--------

``signoff run signoff/chubut_ddc.toml --release`` printed these lines. Under the
release bars nothing may be open, and the figures are compared with
``runs/signoff.csv`` rather than written.

.. code-block:: text

   signoff 1.6d: chubut_ddc (block, ihp-sg13g2); logs in build/signoff/chubut_ddc
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 17 s
   PASS  bench        19 of 19 items passed, 39 s
   PASS  placement    3 of 3 items passed, 44 s
   PASS  structure    7 of 7 items passed, 64 s
   PASS  grid         7 of 7 items passed, 89 s
   PASS  antenna      1 of 1 items passed, 120 s
   PASS  macros       7 of 7 items passed, 139 s
   PASS  coverage     3 of 3 items passed, 209 s
   PASS  parasitics   3 of 3 items passed, 210 s
   PASS  electrical   19 of 19 items passed, 211 s
   PASS  equiv        6 of 6 items passed, 218 s
   PASS  slack        36 of 36 items passed, 220 s
   PASS  corners      12 of 12 items passed, 220 s
   PASS  crossings    7 of 7 items passed, 234 s
   PASS  mutants      2 of 2 items passed, 319 s
   PASS  gatesim      20 of 20 items passed, 357 s
   PASS  exceptions   3 of 3 items passed, 556 s
   PASS  constrained  19 of 19 items passed, 559 s
   PASS  clocks       13 of 13 items passed, 559 s
   PASS  sdc          28 of 28 items passed, 564 s
   PASS  power        8 of 8 items passed, 571 s
   PASS  routing      6 of 6 items passed, 819 s
   PASS  ir           2 of 2 items passed, 855 s
   PASS  lvs          10 of 10 items passed, 1154 s
   PASS  drc          3 of 3 items passed, 1290 s
   PASS  rtl          7 of 7 items passed, 1470 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS chubut_ddc: 30 passed; not applicable: frozen, rebuilt, levels, faults

The notes that the run printed say what it left out. The kit's extra DRC rules were not
run, as at any release of over 10,000 cells, and density was not checked. The SRAMs
were black boxes for DRC and LVS. Equivalence was compared with ``scan_en`` and
``test_mode`` at 0 and without ``scan_out``, and the RTL check rests 668 of 35,925
compare points on 20,000 random cycles rather than a proof. Glitch power is left out.
Mutants score 93.3% over all modules and 85.0% in control logic, with the five
survivors that the design review lists.

Own checks
----------

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Check
     - On the release layout
     - On its bad input
   * - Gray pointer spread
     - Pass, at most 0.313 ns (lane 2, slow).
     - Fails with 8 misses.
   * - Clock report
     - Pass, figures below.
     - Fails on a register without a clock.
   * - Floorplan and scan check
     - 0 failed, on the routed and the final layouts.
     - Run in ``make ci``.
   * - Scan shift
     - Every chain shifts, 0 errors.
     - Fails on the broken chain 5.
   * - Four-state reset check
     - Pass.
     - Fails on unknown resets.
   * - ``lms`` run on a restarted spur reference
     - Passes in sign-off's bench check (``lms: 8 checks, 0 errors``).
     - Fails after the re-sync.
   * - Views check
     - Pass, lines above.
     - The abstract, constraints and model checks each fail.

Figures against the README
--------------------------

Each of sign-off's 110 figures equals that of run final4, except the simulator's wall
time, and the own checks print the same values. So every figure that the README gives
from run final4 holds for this run.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - README
     - Run rel1
   * - Setup slack, slow, func
     - +0.284 ns
     - +0.284 ns
   * - Hold slack, worst, func fast
     - +0.077 ns
     - +0.077 ns
   * - core_clk insertion, skew slow, skew fast
     - 2.102, 0.478, 0.215 ns
     - 2.102, 0.478, 0.215 ns
   * - axi_clk offset from core_clk
     - 0.269 ns
     - 0.269 ns
   * - Lane insertion, skew, worst lane
     - 0.630, 0.037 ns
     - 0.630, 0.037 ns
   * - Gray pointer spread
     - 0.313 ns
     - 0.313 ns
   * - Latency, spread, deskew, interval
     - 8,026.8 ns, 0, 11.67, 64.0
     - 8,026.8 ns, 0, 11.67, 64.0
   * - Die area, placed utilization
     - 3,027,834 um2, 57.7%
     - 3,027,834 um2, 57.7%
   * - IR drop, worst rail
     - 0.205% (2.46 mV)
     - 0.205% (2.46 mV)
   * - DRC and LVS
     - clean
     - clean
   * - Synthesized and placed cells
     - 58,331, 71,092
     - 58,331, 71,092
   * - Power, typical corner
     - 152.8 mW
     - 152.8 mW
