Sign-off runs of release 2.0's layout
=====================================

Both runs are ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in the working
build on the freeze netlist: the layout to the filled GDS, the hand-off views with their
read-back, the sign-off command with ``--record``, then the project's own checks.

Run sig1
--------

Run sig1 took the layout of run r4 (``runs/layout_2v0.rst``). The views were written and
read back, and the sign-off passed every check but one in 1,380 s with the views. The
make stopped at the failed sign-off, so the own checks did not run after it.

.. code-block:: text

   FAIL  clocks       11 of 13 items passed, 594 s
           fail slew/func/typ_1p20V_25C: 161.69 ps (at most 150), u_nco.sample_angle[7]$_DFF_PP0_/CLK; 3 of 8702 pins over
           fail slew/shift/typ_1p20V_25C: 161.69 ps (at most 150), u_nco.sample_angle[7]$_DFF_PP0_/CLK; 3 of 8702 pins over
   PASS  goals        9 of 9 items passed, 0 s
   SIGNOFF FAIL chubut_ddc (not signed off): 28 passed; failed: clocks; not applicable: frozen, rebuilt, levels, faults, record

The three registers sat on a leaf of the NCO's sample gate that held five registers at
the west end of the column (x about 610 um) and three at the north-east corner (x 1,488
um, y 1,250 um), 900 um apart. The subtree builder cut a gate's registers into leaves by
count along the longer side of their spread, so one leaf took registers from both
places. Among the cuts that keep the fewest leaves it now takes the one at the widest gap
between registers. A rerun of the flow with that cut in a copy of the build reached the
final stage with no routing fault, core_clk +0.078 ns and hold +0.10 ns by the flow's
timer, and sign-off's clock checks alone (``--only clocks`` with their own output folder)
passed 13 of 13 on it. Global routing of that layout ends 48 tracks over the adjusted
capacity, against 2 on run r4's, on edges that all keep free tracks, and detailed routing
leaves no violation.

Run sig1's figures, which its ``--record`` wrote to ``runs/signoff.csv`` and run sig2
replaces:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - Release 1.3 (v13rec)
     - Run sig1
   * - Setup slack, slow corner, func
     - +0.250 ns
     - +0.315 ns
   * - Hold slack, worst corner and mode
     - +0.086 ns
     - +0.098 ns
   * - Power, workload run, typical corner
     - 98.20 mW
     - 83.52 mW
   * - Die
     - 3,027,834 um2
     - 2,626,130 um2
   * - Standard cells placed
     - 1,255,790 um2
     - 1,068,250 um2
   * - Synthesized cells (sign-off count)
     - 53,488
     - 47,666
   * - Views read back, func models against the flat block
     - at most 0.224 ns pessimistic
     - at most 0.068 ns pessimistic (hold at ``s_axi_aresetn``)

Run sig2
--------

Run sig2 rebuilt the layout from the tree stage with the new cut in the working build.
Its final DEF is identical to the copy's, so the own checks that ran on the copy in the
meantime (clock report, Gray spread, floorplan check on both routed layouts, scan shift,
four-state, and their failing cases) hold for it too. Views and sign-off took 1,998 s.
The sign-off passed every check, with the die, power and canceller goals met, and wrote
19 figures to ``runs/signoff.csv``.

.. code-block:: text

   PASS  clocks       13 of 13 items passed, 419 s
   PASS  drc          3 of 3 items passed, 1014 s
   PASS  goals        9 of 9 items passed, 0 s
   SIGNOFF PASS chubut_ddc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - Release 1.3 (v13rec)
     - Run sig2
   * - Setup slack, slow corner, func
     - +0.250 ns
     - +0.354 ns
   * - Hold slack, fast corner, func and shift
     - +0.086 ns, +0.110 ns
     - +0.105 ns, +0.105 ns
   * - Power, workload run, typical corner
     - 98.20 mW
     - 84.47 mW
   * - Static IR drop, worst rail
     - 0.166%
     - 0.163% (1.956 mV)
   * - Die
     - 3,027,834 um2
     - 2,626,126 um2
   * - Standard cells placed
     - 1,255,790 um2, 68,218 cells
     - 1,071,423 um2, 60,476 cells
   * - Synthesized cells (sign-off count)
     - 53,488
     - 47,666
   * - core_clk insertion and skew, slow corner
     - 2.416 ns, 0.565 ns
     - 2.133 ns, 0.488 ns
   * - Gray pointer spread, worst lane
     - 0.291 ns
     - 0.256 ns
   * - Scan chains
     - 1,324 to 1,353 flops
     - 1,081 to 1,088 flops
   * - ``s_axi_aresetn`` in the func models, against the flat block
     - setup 0.224 ns (slow) and 0.065 ns (fast) pessimistic
     - setup equal; hold 0.071 ns (slow) and 0.047 ns (fast) pessimistic

Global routing of this layout ends 48 tracks over the adjusted capacity on edges that all
keep free tracks, so the target of no overflow ahead of detailed routing is not met,
although detailed routing leaves no violation. The kit's extra DRC rules and density rules
were not run on this GDS, and no release run was made from a clean clone.

Own checks on run sig2's layout and the sources
-----------------------------------------------

After the sign-off, run sig2's make went on to the project's own checks. Each ran on the
signed-off layout and the frozen sources, and each failing case was run too.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Check
     - Result
   * - Gray spread (``make gray_spread``)
     - pass, at most 0.256 ns (lane 1, slow); the doctored layout fails
   * - Clock report (``make clock_report``)
     - pass, every sink timed; the unclocked register fails
   * - Floorplan check on both routed layouts
     - 0 failed on the detailed routing and final layouts
   * - Scan shift
     - every chain shifts (1,081 to 1,088 flops); the broken chain fails
   * - Unit tests
     - front end 113 and 45 (deskew lockstep bench) and 7 passed, its two broken
       deskews fail; back end and the filter array at 16, 24 and 32 taps (833 each) pass
   * - Four-state check
     - pass; unknown resets fail
   * - ``lms-bad``
     - fails at the first alignment, as it must
   * - Views check on damaged views
     - the make stopped here: the damaged slow model came out unchanged, because the
       case lowered only arc rows that start at 3 ns and release 2.0's start at
       2.25 ns. With the case mended, all four damaged views fail (abstract, func
       constraints, slow model, shift slow model).
   * - Fill check on damaged fill
     - fails on each planted fault
   * - Cells that read a tie cell
     - 20 logic cells and 8 macros; the missing netlist fails
   * - Lockstep against release 1.3
     - all twelve runs match release 1.3 (build 438 s, runs 10 s); the copy with one
       changed output bit fails on s_axi_bvalid
