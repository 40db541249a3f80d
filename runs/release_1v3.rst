Release 1.3 run
===============

Run rel4 is the release run of Chubut-DDC 1.3. It was made on a clean clone at commit
``aa9882b`` with an empty build folder and an empty home folder, by ``make release
THREADS=8``. That builds release 1.1's layout from the unchanged sources, release 1.2's ECO
on it, applies both patches to a second copy of the sources, synthesizes the centre phase
module and the copy, runs release 1.3's ECO on release 1.2's database, builds and reads back
the hand-off views of the new layout, runs release 1.3's sign-off under the release bars
and then the project's own checks with their failing cases. It ended with exit status 0 after 6,396 s (107 minutes) on 8 threads, with
another sign-off's own checks and CI running on the same machine beside it.

Layout
------

make rebuilt the three layouts bit for bit. Release 1.1's final DEF hashes as recorded in
``eco_constant_registers.rst`` (``9d70f977...``), release 1.2's as run rel3's
(``f6c8e7db...``), and release 1.3's as run v13rec's (``d7dd9e3c...``, the layout of the
extra DRC run below). The 19 figures that run v13rec wrote to ``signoff.csv`` came out
equal to their recorded precision, which the record check confirms.

.. code-block:: text

   9d70f977c4329323723d79396af580a439d94651bd4dc045c93341949f8f0340  build/chubut_ddc/final/chubut_ddc.def
   f6c8e7db3452bdad9aab...                                            build/chubut_ddc_eco/final/chubut_ddc.def
   d7dd9e3cb849d7d78b19...                                            build/chubut_ddc_1v3/final/chubut_ddc.def

Sign-off
--------

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 21 s
   PASS  placement    3 of 3 items passed, 94 s
   PASS  bench        21 of 21 items passed, 94 s
   PASS  structure    7 of 7 items passed, 104 s
   PASS  grid         7 of 7 items passed, 165 s
   PASS  antenna      1 of 1 items passed, 179 s
   PASS  macros       7 of 7 items passed, 220 s
   PASS  electrical   19 of 19 items passed, 291 s
   PASS  parasitics   3 of 3 items passed, 292 s
   PASS  crossings    9 of 9 items passed, 303 s
   PASS  slack        36 of 36 items passed, 314 s
   PASS  corners      12 of 12 items passed, 316 s
   PASS  equiv        6 of 6 items passed, 356 s
   PASS  coverage     3 of 3 items passed, 414 s
   PASS  mutants      2 of 2 items passed, 551 s
   PASS  gatesim      24 of 24 items passed, 576 s
   PASS  frozen       4 of 4 items passed, 588 s
   PASS  exceptions   3 of 3 items passed, 668 s
   PASS  constrained  19 of 19 items passed, 668 s
   PASS  clocks       13 of 13 items passed, 669 s
   PASS  sdc          28 of 28 items passed, 670 s
   PASS  power        8 of 8 items passed, 779 s
   PASS  routing      6 of 6 items passed, 1070 s
   PASS  ir           2 of 2 items passed, 1121 s
   PASS  lvs          10 of 10 items passed, 1410 s
   PASS  drc          3 of 3 items passed, 1570 s
   PASS  rtl          7 of 7 items passed, 1793 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        8 of 8 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS chubut_ddc_1v3: 30 passed; not applicable: lock, rebuilt, levels, faults

The clone has no locked tree beside it, so the lock check was not applicable there. Run
from the project beside the locked tree on the same commit's configuration, it passed:

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s

Views read back
---------------

.. code-block:: text

   views check: 212 signal pins on their sides, 43 supply straps on TopMetal1
   views check: TopMetal2 free
   views check: 212 nets from the chip's edge to the block's pins (42 ports and buses), 0 violations, 0 unrouted
   views check: func at slow setup 0.090 ns, hold 0.230 ns
   views check: func at fast setup 2.728 ns, hold 0.061 ns
   views check: shift at slow setup 17.553 ns, hold 0.334 ns
   views check: shift at fast setup 18.430 ns, hold 0.101 ns
   views check: rst_n max not compared, model 6.433 ns, block 5.943 ns
   views check: 374 port slacks compared in func at slow, model at most +0.000 ns optimistic, -0.224 ns pessimistic
   views check: rst_n max not compared, model 6.703 ns, block 6.499 ns
   views check: 374 port slacks compared in func at fast, model at most +0.000 ns optimistic, -0.065 ns pessimistic
   views check: 390 port slacks compared in shift at slow, model at most +0.000 ns optimistic, -0.010 ns pessimistic
   views check: 390 port slacks compared in shift at fast, model at most +0.000 ns optimistic, -0.008 ns pessimistic

Own checks
----------

Every own check passed on release 1.3's layout and the doubly patched sources, and every
failing case failed as it must. The unit tests passed (nco 2,800, lms 1,724, framer 7, axi
51 checks and the front-end and array benches), with the lines below.

.. code-block:: text

   gray: lane 3 slow spread 0.291 ns, limit 1.00 ns, pass
   make: the spread check failed on the doctored layout, as it must
   core_clk   slow   10105  10097      0      8   1.851   2.203   2.416
   core_clk   fast   10105  10097      0      8   0.798   0.953   1.033
   core_clk   slow  earliest   1.851 u_array.u_bank4.u_macro/A_CLK, on no gate
   core_clk   slow  latest     2.416 u_array.g_issue[0].din[33]$_DFF_PP0_/CLK, behind u_array.g_issue[0].u_issue_
   core_clk   fast  earliest   0.798 u_array.u_bank4.u_macro/A_CLK, on no gate
   core_clk   fast  latest     1.033 u_array.g_issue[0].din[33]$_DFF_PP0_/CLK, behind u_array.g_issue[0].u_issue_
   core_clk   slow  insertion                    2.416   2.700  pass
   core_clk   slow  skew                         0.565   0.600  pass
   core_clk   slow  register skew                0.322
   core_clk   slow  SRAM pair 0 lead             0.460  208 registers
   core_clk   slow  SRAM pair 1 lead             0.462  208 registers
   core_clk   slow  SRAM pair 2 lead             0.470  208 registers
   core_clk   slow  SRAM pair 3 lead             0.374  208 registers
   core_clk   fast  insertion                    1.033   2.700  pass
   core_clk   fast  skew                         0.235   0.600  pass
   core_clk   fast  register skew                0.143
   core_clk   fast  SRAM pair 0 lead             0.203  208 registers
   core_clk   fast  SRAM pair 1 lead             0.204  208 registers
   core_clk   fast  SRAM pair 2 lead             0.205  208 registers
   core_clk   fast  SRAM pair 3 lead             0.163  208 registers
   clock: pass, every sink timed and every tree within its limits at both corners
   make: the clock report failed on the register without a clock, as it must
   check: 0 failed
   check: 0 failed
   scan: chain lengths agree with the stitch log
   make: the shift failed on the broken chain, as it must
   FOUR-STATE PASS: no control output unknown in 200 cycles after reset
   make: the four-state check failed on unknown resets, as it must
   make: the lms run failed on a restarted spur reference, as it must
   make: the views check abstract failed on damaged views, as it must
   make: the views check sdc_func_slow failed on damaged views, as it must
   make: the views check model_slow failed on damaged views, as it must
   make: the views check model_shift_slow failed on damaged views, as it must
   lockstep: PASS: all 9 runs match release 1.0
   make: the lockstep against release 1.0 failed on the case bvalid_not_held, as it must
   lockstep: PASS: all 12 runs match release 1.2 outside the masks
   make: the lockstep against release 1.2 failed on the case bvalid_not_held, as it must
   make: the lockstep against release 1.2 failed on the case bypass_not_exact, as it must

Kit's extra DRC rules
---------------------

``make extra-drc-1v3`` ran sign-off's DRC with the kit's extra rules on a copy of the
configuration (``extra_rules = true``, own output folder) on release 1.3's layout, DEF
``d7dd9e3c...``, the one that rel4 rebuilt. It passed in 4,736 s (79 minutes) on one core:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 4736 s

Density is not checked.

Sign-off notes
--------------

* The RTL check rests 660 of 34,407 compare points on 20,000 random cycles.
* The equivalence and RTL checks compare with ``scan_en`` and ``test_mode`` at 0 and
  without ``scan_out``, which the scan shift simulation covers.
* The SRAMs are black boxes for DRC and LVS, and the power figure leaves out glitches.
* The crossing of ``s_axi_aresetn`` into the two port copies is listed with a reason and
  not verified by the crossing check, which takes such an entry on its reason alone.
