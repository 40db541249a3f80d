Canceller references for every SPUR_FREQ
========================================

With each lane's own quarter count and offset, frozen weights kept cancelling a spur above
the channel centre across every realignment that the sync window allows. Two inputs still
broke them: a spur below the channel centre, and a SPUR_FREQ changed between two
realignments. Both were mended in the canceller (commit ``354bf2b``), the block was laid out
again from synthesis and signed off (run sig7).

Cause and fix
-------------

* The 38-bit spur phase accumulators added SPUR_FREQ zero-extended. For a value of 2^31 or
  more, a spur below the channel centre, the phase ran 1/64 turn per core cycle ahead of the
  spur. Taken once per 64-cycle frame that is invisible, but a frame grid moved by d core
  cycles then took its references (d mod 64) / 64 turn off: -14 dB after d = 2, -8 dB after
  4, +6 dB after 32 (a reference of the opposite sign) and -20 dB after 1. The accumulators
  now add SPUR_FREQ sign-extended.
* The offset part of each lane's term used the top 12 bits of SPUR_FREQ latched at each
  release. After a COMMIT that changed SPUR_FREQ between two releases, the weights
  converged with the term at the old step, and the next release formed it at the new one.
  With lane 3 at an offset of 2 cycles while SPUR_FREQ0 went from 50 kHz (F12 = 89) to
  600 kHz (F12 = 1077), 7 angle steps (2.5 degrees) were folded into lane 3's weights and
  lost at the next realignment, which left lane 3 at -27 dB. The term now takes the top 12
  bits of the SPUR_FREQ shadow that the accumulators add at the same edge, and the 36
  release step registers go.

The interface, Spur references, gives the signed phase sum and the edge at which each lane
output's term is formed (S + 132 + 64 k + 16 l, and S + 14 for lane 0 of frame 0), which a
probe of the RTL confirmed, with a changed SPUR_FREQ entering both at edge H + 2. The
reference model and the testbench's canceller models add SPUR_FREQ signed. The data path
cases regenerate byte-identical. The synthesized netlist has 8,834 registers (8,870 before),
105 clock gates and 48,453 cells (48,208).

Tests
-----

``lms_spur_below`` runs in the lms run after ``lms_lane_quarter`` and ``lms_spur_step`` in
the lms_tracking run after the tracking test, each from its own power-up and each also alone
(``+test=NAME``). Both drive the inputs of the fault: 2,000 LSB of spur, 600 LSB of signal
and noise of +/-20 LSB on every lane, NCO at -20 kHz, convergence at mu 3 for 100 frames and
mu 7 for 260 frames, frozen weights, and the spur measured on every lane over 86 frames
against the spur without the canceller. ``lms_spur_below`` puts the spur 150 kHz below the
centre (SPUR_FREQ0 0xEF2A_C897) and moves the sync by 2, 4, 32 and 1 core cycles.
``lms_spur_step`` moves lane 3 to the other edge of the window (offsets 0, 0, 0 and 2),
changes SPUR_FREQ0 from 0x059C_67CE to 0x4354_DDA2, converges and freezes, and moves lane 3
back. Each move is checked from the samples that the lanes send. The testbench's watchdog
went from 2 ms to 3 ms, since the lms run now ends at 1.79 ms of simulated time.

The spur left, in dB, with each test run alone in the simulator at 16 final taps:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Test and move
     - Before the mend (``b4823f2``), lanes 0 to 3
     - After it, lanes 0 to 3
   * - ``lms_spur_below``, d = 2
     - -14.0 on every lane
     - -47.9, -47.6, -48.2, -47.6
   * - ``lms_spur_below``, d = 4
     - -8.1 on every lane
     - -47.1, -47.0, -47.8, -47.7
   * - ``lms_spur_below``, d = 32
     - +6.0 on every lane
     - -47.9, -47.9, -48.4, -47.8
   * - ``lms_spur_below``, d = 1
     - -19.8, -19.8, -19.9, -20.0
     - -47.2, -47.7, -49.2, -48.3
   * - ``lms_spur_step``, after the second realignment
     - -54.7, -56.5, -57.8, -26.7
     - -54.7, -56.5, -57.8, -49.0

Both tests fail before the mend at 16, 24 and 32 taps and pass after it; at 24 taps the
worst lane reads -45.7 dB (``lms_spur_below``) and -55.0 dB (``lms_spur_step``), at 32 taps
-46.6 dB and -48.0 dB, from copies of the RTL with the package generated for that length.
The lms and lms_tracking runs compare bit for bit with the testbench's model after the
model's spur phases were made signed; before that, both failed on the mended RTL, since
the spurs case has a spur below the centre and the tracking test's spur 0 is one too. The
canceller's unit bench moved its spur 1 below the centre (0xDCBA_9877), so that it sees
the first fault: it passes 1,724 of 1,724 checks on the mended RTL and fails 1,516 before.

No test compares frames bit for bit across a change of SPUR_FREQ, so the edge at which a new
SPUR_FREQ enters the lane term rests on the probe and on the measured spur, not on a
testbench check.

Layout
------

The outline, floorplan and grid stay the freeze's.

* Run lay6 (``354bf2b``, from synthesis): final +0.051 ns by the flow's timer. Sign-off's
  slack check read setup +0.370 ns and hold +0.110 ns, but its electrical check failed:

  .. code-block:: text

     FAIL  electrical   18 of 19 items passed, 226 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: rst_n

  Synthesis leaves two buffers on ``rst_n``, so the port buffering passed the port over, and
  the first setup repair after placement took one of them out, which put the lane 2 and 3
  reset synchronizers on the port. The placement stage now gives ``rst_n`` a buffer of its
  own at the pin, marked do-not-touch (commit ``4d8c7ac``). A first try named the buffer by a
  name that the insertion had suffixed, so it marked nothing, and the repair took the port
  buffer out again (electrical failed the same way; setup +0.462 ns, hold +0.103 ns). Global
  routing of run lay6 ended 32 tracks over the adjusted capacity on 31 edges after repair.
* Run lay7 (``4d8c7ac``, from placement): detailed routing read -0.114 ns on 9 endpoints
  with no violation, the ECO stage's repair and routing left no violation and +0.020 ns,
  and the final reads +0.065 ns by the flow's timer. Global routing ends 23 tracks over the
  adjusted capacity on 23 edges after its repair, all with free tracks (45 on 44 in run
  lay5). Sign-off's slack and electrical checks pass: setup +0.372 ns, hold +0.103 ns. The
  scan chains hold 1,099 to 1,105 flops.

Sign-off
--------

Run sig7 (``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` at ``ebe6141`` on run lay7's
layout). The own checks that build the testbench for most of an hour each, the lms run on
a faulty canceller and the lockstep with its failing case, were left out of its list
(``OWN_CHECKS`` on the command line) and ran beside it on the same tree in folders of
their own:

.. code-block:: text

   PASS  bench        21 of 21 items passed, 137 s
   PASS  mutants      2 of 2 items passed, 714 s
   PASS  slack        36 of 36 items passed, 271 s
   PASS  ir           2 of 2 items passed, 975 s
   PASS  goals        9 of 9 items passed, 0 s
   figures: ... bench_lms_lane_quarter_residual_db=-46.1 bench_lms_spur_below_residual_db=-46.9
            bench_lms_spur_step_residual_db=-48.3 synth_cells=48445 cell_area_um2=1.0723e+06
            power_mw=83.956 setup_slack_ns=0.37213 hold_slack_ns=0.10321
   SIGNOFF PASS chubut_ddc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run sig6
     - Run sig7
   * - Setup, slow corner
     - +0.268 ns
     - +0.372 ns (``u_array.g_unit[1].u_unit.coefficient_1[1]`` to ``acc_q[36]``)
   * - Hold, fast corner
     - +0.094 ns shift, +0.101 ns func
     - +0.107 ns shift, +0.103 ns func
   * - Power on the workload
     - 83.21 mW
     - 83.96 mW
   * - Cell area
     - 1,070,400 um2
     - 1,072,300 um2
   * - Synthesized cells, registers
     - 48,200 (sign-off), 8,870
     - 48,445 (sign-off), 8,834
   * - IR drop
     - 0.30% (3.60 mV)
     - 0.177% (2.12 mV, VSS)
   * - core_clk insertion and skew, slow
     - 1.923 ns, 0.449 ns
     - 2.068 ns, 0.501 ns
   * - Gray spread, worst
     - 0.216 ns
     - 0.259 ns
   * - Scan chains
     - 1,107 to 1,109 flops
     - 1,099 to 1,105 flops
   * - Global routing after repair
     - 45 tracks on 44 edges
     - 23 tracks on 23 edges
   * - Mutants, all and control
     - 86.7%, 95%
     - 86.7%, 95%

The survivors are those of run sig6 (the array's ``borrow`` constant, ``correction_due``,
bit 5 of the canceller's ``low_sum``, the array's ``result_lane`` and the demodulator's
``pair_valid``); they are not analysed further.

Every own check in sig7's list passed and each failing case failed as it must: Gray spread
(at most 0.259 ns, lane 0, slow), the clock report, the floorplan check on both routed
layouts, scan shift through all eight chains, the unit tests, the four-state check, the
views check on damaged views, the fill check and the tie-reader count (20). Beside it:

* ``make lockstep-1v3`` (build 3,380 s) passed eleven runs and failed the lms run on 1,752
  compares in the first alignment, from core edge 2,417, before that window was named
  (commit ``ebe6141``). The lms run alone then passed on the same RTL and testbench with
  1,752, 8,709, 180 and 74,415 differing compares in its four windows; lms_tracking has
  20,937 in its one and resync 18.
* ``make lockstep-1v3-bad`` failed on ``s_axi_bvalid`` with 252 mismatches, as it must.
* ``make lms-bad`` (the testbench built with the kit's cell models on a copy whose canceller
  restarts its spur phases at every release) failed the lms run at its first alignment, as it
  must.

Local CI (``.ci/run`` on a clean clone of ``261c1cb`` with an empty HOME) passed in 13.5
minutes.

Density
-------

The kit's density rules were run again on run lay7's filled GDS (``make density-2v0``,
1,270 s): three of the four items pass, and TM2.c reads 0.00% against 25% as before, since
the block draws no TopMetal2, which belongs to the chip. The row in ``signoff/pending``
stays.
