Canceller references per lane
=============================

The mend of design review P1 turned every lane's canceller references by one quarter count,
taken from the core cycles between restarts. That count is right only when every lane's
framed sample moves by exactly half the sync's move. After a sync moved by an odd number of
core cycles, or with a lane whose framed sample takes the other lane edge of the sync window,
frozen weights that had converged on a spur added it back on some lanes at +3 dB. The RTL was
mended in two steps, laid out again from synthesis and signed off (run sig5).

Cause and fix
-------------

Each lane's demodulator restarts its e^{+j pi n/2} mixing at that lane's framed sample, so a
lane whose framed sample moves by m lane samples turns its spur by m quarter turns back. Lanes
of different phases move by different counts in one realignment: a sync moved by an odd d moves
a lane by (d - 1) / 2 or (d + 1) / 2 as its phase falls, and a lane that changes its edge in the
window moves by one sample more or less.

* Commit ``0bade71``: each elastic buffer gives the low bits of its read pointer, which follows
  every sample that the lane writes, to the deskew, which keeps them at each lane's framed
  sample. At each restart the canceller keeps, for every aligned lane, its origin and its
  quarter count, and every table read subtracts the count of the lane it serves.
* Commit ``f24983d``: the quarter counts alone left each moved lane's output instant off the
  core-edge grid on which the references are taken, by 2m - d core cycles. At 150 kHz one
  cycle is 6.5 mrad (-43.8 dB) and two are 12.9 mrad (-37.8 dB); with the weights' own error of
  about -45 dB, some lanes read -39.6 dB after odd moves and lane 3 -36.8 dB on the other edge,
  against the limit of -40 dB. Each lane now also keeps its offset against the sync in core
  cycles, and the top 12 bits of each spur frequency are taken at every release. The canceller
  forms one 10-bit angle correction per spur for the next lane (the offset times the spur's step
  per core cycle, rounded, less the quarter turns), loads it with the slot controls at the slot
  start and adds it at every table read.

The interface, Spur references, gives the rule bit for bit, and the reference model takes it
as ``lane_quarters``, ``lane_offsets`` and ``release_spur_freq``. The data path cases
regenerate byte-identical. The synthesized netlist has 8,870 registers (8,724 before) and 105
clock gates (103), and 48,208 cells (47,663).

Test
----

``lms_lane_quarter`` runs inside the lms run after ``lms_realign``, from its own power-up, and
alone by ``+test=lms_lane_quarter``. Lanes 0 and 1 rise 0.35 and 0.70 core periods after the
even core edges and lanes 2 and 3 1.30 and 1.65 periods after them. The weights converge on a
2,000 LSB spur 150 kHz above 7 fs/4, with a 600 LSB signal and noise, and are frozen. Syncs 1,
3, 5 and 7 cycles off the first sync's epoch grid keep every framed sample in its half of the
window, and syncs 2 and 4 cycles off it move lane 3 to the late edge. Each move is checked from
the samples that the lanes send, and the spur is measured on every lane over 86 frames. The
bench's own canceller model takes each lane's quarter count and offset, so the lms run's
re-sync, which moves lanes 0 and 2 by 4116 lane samples (offset +3) and lanes 1 and 3 by 4115
(offset +1), is still compared bit for bit.

The spur left against the spur without the canceller, in dB, with the test run alone in the
simulator:

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - RTL and move
     - Lane 0
     - Lane 1
     - Lane 2
     - Lane 3
   * - One count for all lanes (``323395a``), odd d
     - +3.0
     - +3.0
     - -39.6 to -39.7
     - -43.0 to -43.5
   * - One count for all lanes, lane 3 late
     - -48.0 to -48.3
     - -47.2 to -47.8
     - -47.9 to -48.0
     - +2.9
   * - Quarter count per lane (``0bade71``), odd d
     - -48.6 to -50.1
     - -48.8 to -49.4
     - -39.6 to -39.7
     - -43.0 to -43.5
   * - Quarter count per lane, lane 3 late
     - -48.0 to -48.3
     - -47.2 to -47.8
     - -47.9 to -48.0
     - -36.8
   * - Quarter count and offset (``f24983d``), odd d
     - -47.5 to -48.8
     - -47.0 to -48.5
     - -46.6 to -47.0
     - -47.4 to -48.0
   * - Quarter count and offset, lane 3 late
     - -48.0 to -48.3
     - -47.2 to -47.8
     - -47.9 to -48.0
     - -47.1 to -47.4

The test fails on the first two RTLs and passes on the last, worst -46.6 dB alone and -46.1 dB
in sign-off's lms run (figure ``bench_lms_lane_quarter_residual_db``). The other eleven runs pass unchanged.

Layout
------

The outline, floorplan and grid stay the freeze's; the cells take 52.6% of the core at the
floorplan.

* Run lay3 (``0bade71``): the scan stitch stopped, because the snake put two first stages of
  lane 1's Gray pointer synchronizers last in chain 2, and the swap of the last two flops left
  the other one at the end. The stitch now moves the segment's last flop that is no first stage
  to its end (commit ``9fba3df``).
* Run lay4 (``0bade71`` with that stitch): detailed routing read -0.287 ns at the array's
  accumulators and the canceller's new weight, the ECO stage's repair changed 436 nets, its
  routing calls left 357 and then 523 violations, and extraction stopped on 172 nets that
  touched other nets' metal (RCX-0577). The offset mend replaced that netlist, so the cause was
  not traced further.
* Run lay5 (``f24983d``): clock tree +0.319 ns and global routing +0.509 ns by the flow's
  timer, detailed routing -0.223 ns on 7 endpoints with no violation, the ECO stage's repair
  changed 404 nets and routed them with no violation, final +0.054 ns by the flow's timer
  (``u_array.operand_take[23]`` to ``u_array.operand_i[3][1]``). Global routing ends 45 tracks
  over the adjusted capacity on 44 edges after its repair, all with free tracks (run sig4's
  layout ended at 0). Scan chains hold 1,107 to 1,109 flops. Sign-off's slack and electrical
  checks on this layout read setup +0.268 ns and hold +0.094 ns.

Sign-off
--------

Run sig5, the whole sign-off with ``--record`` on run lay5's layout, failed on mutants alone:

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 656 s
         fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
         note: survivor 7 (all): rtl/clock_mux.sv:10: ... test_mode stuck at 0 at pin S of
               u_core_clock_mux.u_mux

The changed RTL had changed the draw. No run used test mode, so nothing saw whether the core
tree takes ``scan_clk``. The testbench's new ``test_mode`` test (after ``resets_alone`` in its run,
and alone) enters test mode with ``core_clk`` and ``axi_clk`` held low, reads STATUS on
``scan_clk``, commits and waits at most 40 ``scan_clk`` cycles for ``reset_config`` to fall, and
holds ``rst_n`` low while ``core_ready`` must stay 1. It passes on the RTL, and fails at the
COMMIT step on a copy whose core clock mux ignores ``test_mode`` (STATUS 0x00000f03 after 42
cycles) and at the reset step on a copy whose reset synchronizer ignores it. Run mut1
(``--only lock,design,bench,coverage,mutants``) then passed mutants but failed the bench:
``clock/scan_clk: period_ns is null; the runs applied 13.7 ns``. The test now runs ``scan_clk``
at its 40 ns, and design.json gives that period.

The other survivors: ``correction_due``, the array's ``result_lane`` and the demodulator's
``pair_valid`` without their resets load a defined value in the first clock of the reset; the
array's ``borrow`` constant and bit 5 of the canceller's low product sum (which reaches the
output only through the weights' lowest bits) are seen by no run. They are not analysed further.

Run sig6 (``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` at ``4ce4389``, layout unchanged):

.. code-block:: text

   PASS  bench        21 of 21 items passed
   PASS  mutants      2 of 2 items passed, 593 s
   PASS  slack        36 of 36 items passed, 231 s
   PASS  goals        9 of 9 items passed, 0 s
   figures: ... bench_lms_realign_residual_db=-46.4 bench_lms_lane_quarter_residual_db=-46.1
            synth_cells=48200 cell_area_um2=1.0704e+06 power_mw=83.211
            setup_slack_ns=0.26763 hold_slack_ns=0.093561
   SIGNOFF PASS chubut_ddc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run sig4
     - Run sig6
   * - Setup, slow corner
     - +0.087 ns
     - +0.268 ns (``u_array.operand_take[23]`` to ``u_array.operand_i[3][1]``)
   * - Hold, fast corner
     - +0.105 ns
     - +0.094 ns shift, +0.101 ns func
   * - Power on the workload
     - 82.93 mW
     - 83.21 mW
   * - Cell area
     - 1,061,970 um2
     - 1,070,400 um2
   * - Synthesized cells, registers
     - 47,663, 8,724
     - 48,200 (sign-off), 8,870
   * - IR drop
     - 0.174%
     - 0.30% (3.60 mV)
   * - core_clk insertion and skew, slow
     - 2.068 ns, 0.467 ns
     - 1.923 ns, 0.449 ns
   * - Gray spread, worst
     - 0.094 ns
     - 0.216 ns
   * - Scan chains
     - 1,087 to 1,091 flops
     - 1,107 to 1,109 flops
   * - Mutants, all and control
     - 86.7%, 95%
     - 86.7%, 95%

Own checks on this layout and these sources, each failing case as it must: the Gray spread
(worst 0.216 ns, lane 2 slow), the clock report (core_clk 1.923 ns and 0.449 ns slow, 0.816 ns
and 0.198 ns fast, axi_clk 0.306 ns from it, lanes at most 0.642 ns and 0.030 ns), the floorplan
check on both routed layouts, scan shift through all eight chains, the unit tests, four-state,
lms-bad, the views check on damaged views, the fill check and the tie-reader count (20). They ran
in run sig6's ``make signoff``, except the lockstep, the fill check and the tie-reader count, which
ran beside it on the same commit in folders of their own (``make lockstep-1v3
LOCKSTEP=build/chubut_ddc/lockstep_sig6``), and ``make signoff`` was stopped once they had passed.
The lockstep against release 1.3 passed all twelve runs outside their named differences:

.. code-block:: text

   lockstep: lms: pass ... LOCKSTEP PASS lms: 7049952 compares
     named difference 0 on out_data (P1 ...): 8580 compares differed, core edges 8596 to 31583
     named difference 1 on out_data (P2 ...): 180 compares differed, core edges 39757 to 40975
     named difference 2 on out_data (P1 ...): 47643 compares differed, core edges 56187 to 195831
   lockstep: lms_tracking: pass ... named difference 0 (P1 ...): 6099 compares differed
   lockstep: resync: pass ... named difference 0 (P3 ...): 18 compares differed
   lockstep: PASS: all 12 runs match release 1.3, 3 of them outside their named differences

``make lockstep-1v3-bad`` failed on ``s_axi_bvalid`` with 252 mismatches, as it must. Local CI
(``.ci/run`` on a clean clone at ``4ce4389`` with an empty home folder) passed, 1 of 1, in 16
minutes.

Not done
--------

No ECO was used: the mend was laid out again from synthesis, so no ECO scripts or patches exist
for it. Global routing does not end at zero overflow. The integration notes keep run sig2's
figures. Release 2.0's release run, density and extra DRC runs were not made.
