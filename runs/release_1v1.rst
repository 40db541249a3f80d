Release 1.1 run
===============

Run rel2 is the release run of Chubut-DDC 1.1. It was made on a clean clone at commit
``8d30efc`` with an empty build folder, by ``make release THREADS=8``. That builds the
layout and the hand-off views, reads every view back, runs the sign-off under the release
bars and then the project's own checks with their failing cases. It ended with exit
status 0.

Layout
------

The flow rebuilt the layout from the RTL. Its final layout, its synthesized netlist, its
abstract and its Liberty models hash the same as those of run gating1, which the run
record of the clock gating describes, so every figure of that record holds for this
layout. Its GDS differs from gating1's only in the time stamps of the structure headers
(1,224 bytes, the same length).

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Stage
     - Result
   * - Synthesis
     - 54,268 cells, 11,273 registers, 114 clock gates.
   * - Scan
     - 11,273 flops in eight chains of 1,403 to 1,410 flops.
   * - Clock tree
     - core_clk +0.196 ns with placement parasitics; 114 gates with their subtrees.
   * - Global routing
     - core_clk +0.389 ns after repair, 29 tracks of overflow before repair and 24 after.
   * - Detailed routing
     - No violation, core_clk +0.097 ns (the flow's own timing).
   * - ECO and final layout
     - 3,379 nets changed by repair and 29 by slew repair, no routing violation, no
       wiring or antenna fault, core_clk +0.095 ns (the flow's own timing).

Views read back
---------------

.. code-block:: text

   views check: 212 signal pins on their sides, 43 supply straps on TopMetal1
   views check: TopMetal2 free
   views check: 212 nets from the chip's edge to the block's pins (42 ports and buses), 0 violations, 0 unrouted
   views check: func at slow setup 0.095 ns, hold 0.084 ns
   views check: func at fast setup 2.738 ns, hold 0.004 ns
   views check: shift at slow setup 17.153 ns, hold 0.334 ns
   views check: shift at fast setup 18.337 ns, hold 0.100 ns
   views check: 380 port slacks compared at slow, model at most +0.000 ns optimistic, -0.010 ns pessimistic

Sign-off
--------

.. code-block:: text

   PASS  power        8 of 8 items passed, 724 s
   PASS  drc          3 of 3 items passed, 1542 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   figures: ... synth_cells=54260 ... cell_area_um2=1.2918e+06 ... power_mw=101.61 period_ns=6.849 setup_slack_ns=0.24688 hold_slack_ns=0.028494 ...
   SIGNOFF PASS chubut_ddc: 30 passed; not applicable: frozen, rebuilt, levels, faults

The goals include the power goal of at most 110 mW. The record check compared the run's
figures with those that run gating2 wrote to ``signoff.csv``. The kit's extra DRC rules
and metal density were left out, as at any release of this size.

Project checks
--------------

Every project check passed, and every failing case failed as it must:

.. code-block:: text

   gray: lane 3 slow spread 0.291 ns, limit 1.00 ns, pass
   gray: pass, 4 lanes at both corners
   core_clk   slow  insertion                    2.414   2.700  pass
   core_clk   slow  skew                         0.566   0.600  pass
   clock: 114 clock gates clock 7254 sinks
   clock: pass, every sink timed and every tree within its limits at both corners
   check: 0 failed
   scan: pass, every chain shifts
   four_state: PASS
   lockstep: PASS: all 10 runs match release 1.0
   make: the spread check failed on the doctored layout, as it must
   make: the clock report failed on the register without a clock, as it must
   make: the shift failed on the broken chain, as it must
   make: the four-state check failed on unknown resets, as it must
   make: the lms run failed on a restarted spur reference, as it must
   make: the views check model_slow failed on damaged views, as it must
   make: the lockstep failed on a gate that misses a load, as it must

The floorplan check ran on the routed layout ahead of the ECO stage and on the final
layout. CI (``.ci/run`` on a clean clone with an empty ``HOME``) passed at commit
``011bffb``, whose changes after ``8d30efc`` are run records alone.
