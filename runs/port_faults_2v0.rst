Three faults seen at the ports, mended after the freeze
=======================================================

Three faults of the frozen RTL were found by driving and reading only the block's ports,
at 16 and at 32 final taps, with inputs that the interface allows. The design review
keeps them as P1 to P3. Each is mended in the RTL, each has a testbench test that fails
on the RTL before the mend, and the block was laid out again from synthesis and signed off
(run sig4).

Faults and fixes
----------------

P1, the canceller's reference after a realignment. The demodulator restarts its
e^{+j pi n/2} mixing at every release, so a release moved by m lane samples turns every
spur in the output by m quarter turns back. The reference angle followed the NCO through
the centre phase but not the demodulator. Weights converged on a spur that runs on
across the realignment then added it back when m was not a multiple of 4. The canceller
now counts core cycles from the first restart after the core reset and turns the
reference back by floor(cycles / 2) mod 4 quarter turns at each restart. The reference
model takes the same term (``release_quarter``), and the data path cases regenerate
unchanged, since each case is one alignment.

P2, the step size within a slot. The weight step read ``mu_shift`` from the shadow, while
the enable, freeze and spur enables were registered at the slot start. mu is now
registered at the slot start and carried with each weight step through the product
pipeline to the update stage, because a slot's last steps reach the update after the
next slot has taken its controls.

P3, the pending realigned flag. The framer cleared the pending flag whenever a flagged
header was sent, also when that header's flags were taken before the latest restart. A
header now carries a mark that its flags were taken since the latest restart, and only
such a header clears the flag.

The mends add 27 registers (8,697 to 8,724): the step size of the slot, its three pipeline
copies and its update copy (20), the restart count, its flag and the quarter turns (6),
and the header's mark (1).

Tests
-----

Each test runs from its own power-up, by its own name, or inside the run that sign-off
counts, since sign-off allows at most twelve runs: ``lms_mu_slot`` and ``lms_realign``
follow the ``lms`` test in the lms run, and ``realign_flag`` follows the ``resync``
test in the resync run. The bench's canceller model takes the quarter turns, so the
``lms`` run's re-sync 37 cycles off the epoch grid (2 quarter turns) and the
``lms_tracking`` run's second pass 38 cycles off (3 quarter turns) are still compared bit
for bit.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Test
     - RTL before the mends (``ecbc312``)
     - Mended RTL
   * - ``lms_realign``: converged, frozen weights, spur measured after each realignment
     - fails: +3.0 dB (2 cycles), +6.0 dB (4), +3.0 dB (6), -47.6 dB (0), -47.3 dB (8)
     - passes: -46.5 dB (2), -47.5 dB (4), -47.0 dB (6), -47.1 dB (0), -47.3 dB (8);
       limit -40 dB
   * - ``lms_mu_slot``: mu 2 to 0 loaded 12 cycles after lane 2's slot start
     - fails: frame 42 differs from the model, in lane 2's words only
     - passes: 61 frames bit-exact, mu 2 through lane 2's slot and 0 from lane 3's
   * - ``realign_flag``: a pending flag, and two close realignments, at 2, 7 and 12
       cycles before an old-grid header
     - fails 6 of 9 passes: the new grid's frame 0 goes out as 0xA401 where 0xAC01 is
       due, and as 0xA40E where 0xAC0E is due
     - passes all 9; the case with no flag pending gives 0xA41F then 0xAC20 on both

The figures of the first two columns come from each test run alone, in a bench built as
``make lms-bad`` builds it. On the RTL before the mends, sign-off's bench stops the lms,
resync and lms_tracking runs at their first failed check.

Lockstep against release 1.3
----------------------------

``make lockstep-1v3`` now names the differences that the mends make, in
``tests/lockstep/differences_1v3.json``: for each run, the port, the words of
``out_data``, the window of core edges and the bits that may differ, with the reason. The
shim counts those compares apart, each named difference must be seen, and every other
compare of every port must still be equal. In run sig4 all twelve runs passed:

.. code-block:: text

   lockstep: resync: pass ... LOCKSTEP PASS resync: 1092132 compares
     named difference 0 on out_data (P3 ...): 18 compares differed, core edges 23988 to 27764
   lockstep: lms: pass ... LOCKSTEP PASS lms: 4115268 compares
     named difference 0 on out_data (P1 ...): 4818 compares differed, core edges 8596 to 31573
     named difference 1 on out_data (P2 ...): 180 compares differed, core edges 39757 to 40975
     named difference 2 on out_data (P1 ...): 18282 compares differed, core edges 56187 to 114309
   lockstep: lms_tracking: pass ... LOCKSTEP PASS lms_tracking: 5220720 compares
     named difference 0 on out_data (P1 ...): 6099 compares differed, core edges 76335 to 145015
   lockstep: PASS: all 12 runs match release 1.3, 3 of them outside their named differences

Layout
------

The mended RTL was synthesized and laid out with the frozen outline, floorplan and grid.

* Run lay1 (the flow unchanged): sign-off's clock check failed on slew, 187.01 ps against
  150 ps at the typical corner, at ``u_nco.sample_angle[0]``. The NCO's sample gate had
  six registers beside the array and two 820 um east, and the count-keeping cut of its
  subtree put all eight on one leaf. The subtree builder now also cuts any gap of more than
  200 um, at the cost of one more leaf. Setup was +0.198 ns and hold +0.110 ns.
* Run lay2 (with that cut): clocks passed, but setup failed by 0.056 ns at the enable
  of HB2's line 1 even gate, from the core reset synchronizer through the core reset
  tree. The final stage's slew repair had put three buffers on that tree after the
  repair stage had met timing (+0.205 ns by the flow's timer). A setup margin in the
  repair stage changed nothing, since the path met it there. The final stage now repairs
  setup after its slew repair, with 0.05 ns in hand, which resized nine cells; the flow's
  timer then read +0.181 ns on the final layout.

Global routing of the last layout leaves 1 track of overflow after its passes and none
after its repair, so detailed routing starts with no overflow.

Sign-off
--------

Run sig3, the whole sign-off on that layout, was stopped once sign-off's design check
failed: the bench then had fifteen runs, and sign-off allows twelve. The new tests moved
into the lms and resync runs, and run sig4 (``make signoff THREADS=8
SIGNOFF_FLAGS=--record``, layout unchanged) passed:

.. code-block:: text

   PASS  bench        21 of 21 items passed, 83 s
   PASS  slack        36 of 36 items passed, 212 s
   PASS  clocks       13 of 13 items passed, 519 s
   PASS  mutants      2 of 2 items passed, 606 s
   PASS  goals        9 of 9 items passed, 0 s
   figures: ... bench_lms_realign_residual_db=-46.4 bench_retune_residual_db=-54.6
            bench_drift_residual_db=-55.4 synth_cells=47663 ... power_mw=82.927
            setup_slack_ns=0.087041 hold_slack_ns=0.10478
   SIGNOFF PASS chubut_ddc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Release 1.3 (v13rec)
     - Run sig2 (freeze RTL)
     - Run sig4 (mended RTL)
   * - Setup slack, slow corner, func
     - +0.250 ns
     - +0.354 ns
     - +0.087 ns
   * - Hold slack, worst corner and mode
     - +0.086 ns
     - +0.105 ns
     - +0.105 ns (shift, fast)
   * - Power, workload run, typical corner
     - 98.20 mW
     - 84.47 mW
     - 82.93 mW
   * - Standard cells placed
     - 1,255,790 um2
     - 1,071,423 um2
     - 1,061,970 um2, 59,183 cells
   * - IR drop, VDD
     - 0.166%
     - 0.163%
     - 0.174% (2.09 mV)
   * - core_clk insertion and skew, slow
     - 2.416 ns, 0.565 ns
     - 2.133 ns, 0.488 ns
     - 2.068 ns, 0.467 ns
   * - Gray pointer spread, worst
     - 0.291 ns
     - 0.256 ns
     - 0.094 ns
   * - Global routing overflow after repair
     - 24 tracks
     - 48 tracks
     - 0

The setup margin fell from +0.354 ns to +0.087 ns. The worst path runs from the core reset
synchronizer through the core reset tree, about 3 ns of which is a chain of slew buffers,
to a clock gate's enable. The tree is left as it is for this change.

What was not run
----------------

The release run from a clean clone, ``make density-2v0``, the kit's extra DRC rules on
this GDS and the views' figures in the integration notes were not run or updated for this
layout. No test realigns by an odd number of core cycles.
