Release 1.2 run
===============

Run rel3 is the release run of Chubut-DDC 1.2. It was made on a clean clone at commit
``3305d07`` with an empty build folder, by ``make release THREADS=8``. That builds release
1.1's layout from the unchanged sources, applies the ECO's patch to a copy of the sources,
synthesizes the copy, runs the ECO on the released database, builds and reads back the
hand-off views of the ECO's layout, runs the ECO's sign-off under the release bars and then
the project's own checks with their failing cases. It ended with exit status 0 after
3,282 s (55 minutes) on 8 threads.

A first attempt at commit ``d87979c`` was cut off when its machine shut down during the
project's own checks, after its sign-off had passed under the release bars with every
figure as run eco5's. Its logs went with the machine, so the run was made again as rel3 on
a new machine, and this record gives rel3 alone. The commits between ``d87979c`` and rel3's
commit change only documents, run records, the layout picture's make target and the
generator of the integration notes' pin table.

Layout
------

make rebuilt release 1.1's layout from the unchanged sources, then the ECO. Release 1.1's
final DEF and database hash as the ECO's start recorded in ``eco_constant_registers.rst``
(``9d70f977...`` and ``aca19a95...``), and the ECO's final DEF as run eco5's
(``f6c8e7db...``, the layout of the extra DRC run below). The 17 figures that run eco5
wrote to ``signoff.csv`` came out equal to their recorded precision, which the record
check confirms.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Stage
     - Result
   * - Release 1.1's layout
     - 54,268 cells, 11,273 registers; repair changed 3,379 nets and slew repair 29, no
       wiring or antenna fault.
   * - Patched synthesis
     - 52,466 cells, 10,606 registers, 111 clock gates.
   * - ECO edit
     - 667 registers and 3 gates removed, 1,399 cells in all, 383 tie cells, 320 scan
       inputs joined anew, 1,642 nets changed, no routing or antenna violation.
   * - ECO timing repair and finish
     - 67,333 cells held in place, 18 nets changed by repair and 2 by slew repair.

Views read back
---------------

.. code-block:: text

   views check: 212 signal pins on their sides, 43 supply straps on TopMetal1
   views check: TopMetal2 free
   views check: 212 nets from the chip's edge to the block's pins (42 ports and buses), 0 violations, 0 unrouted
   views check: func at slow setup 0.096 ns, hold 0.134 ns
   views check: func at fast setup 2.729 ns, hold 0.029 ns
   views check: shift at slow setup 17.550 ns, hold 0.334 ns
   views check: shift at fast setup 18.429 ns, hold 0.099 ns
   views check: 374 port slacks compared at slow, model at most +0.000 ns optimistic, -0.010 ns pessimistic
   views check: 374 port slacks compared at fast, model at most +0.000 ns optimistic, -0.008 ns pessimistic

Sign-off
--------

.. code-block:: text

   PASS  bench        20 of 20 items passed, 56 s
   PASS  equiv        6 of 6 items passed, 285 s
   PASS  frozen       5 of 5 items passed, 497 s
   PASS  power        8 of 8 items passed, 589 s
   PASS  ir           2 of 2 items passed, 853 s
   PASS  lvs          10 of 10 items passed, 1120 s
   PASS  drc          3 of 3 items passed, 1274 s
   PASS  rtl          7 of 7 items passed, 1452 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   figures: ... synth_cells=52458 ... cell_area_um2=1.2452e+06 ... power_mw=97.867 period_ns=6.849 setup_slack_ns=0.25043 hold_slack_ns=0.050928 ...
   SIGNOFF PASS chubut_ddc_eco: 30 passed; not applicable: lock, rebuilt, levels, faults

The lock check had nothing to compare in the clean clone, which has no locked tree beside
it. Run on the same clone with the locked tree beside it, it passed:

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s

The notes that the run printed say what it left out, as at release 1.1. The kit's extra
DRC rules were not run, as at any release of over 10,000 cells (they ran once on their own,
below), and density was not checked. The SRAMs were black boxes for DRC and LVS.
Equivalence and the RTL check compared with ``scan_en`` and ``test_mode`` at 0 and without
``scan_out``, and the RTL check rests 623 of 34,305 compare points on 20,000 random cycles
rather than a proof. Glitch power is left out. The frozen check allowed the 1,399 removals
that its ``except`` list names. Mutants score 93.3% over all modules (28 of 30) and 85.0% in
control logic (17 of 20), with the five survivors that the design review lists. No bench
run toggles ``scan_clk``; scan shift is the own scan check's.

The goals include the power goals (at most 110 mW, and below release 1.1's 101.6 mW) and
the ECO's goal of at least 667 removed cells. The record check compared the run's figures
with those that run eco5 wrote to ``signoff.csv``.

Project checks
--------------

``make eco-checks`` ran every own check on the ECO's layout and the patched sources, each
followed by its failing case. Excerpts of the log:

.. code-block:: text

   gray: lane 3 slow spread 0.291 ns, limit 1.00 ns, pass
   gray: pass, 4 lanes at both corners
   make: the spread check failed on the doctored layout, as it must
   core_clk   slow  insertion                    2.416   2.700  pass
   core_clk   slow  skew                         0.565   0.600  pass
   axi_clk    slow  offset from core_clk         0.320   0.600  pass
   clock: 111 clock gates clock 6820 sinks
   clock: pass, every sink timed and every tree within its limits at both corners
   make: the clock report failed on the register without a clock, as it must
   pass 10606 flops, 0 without scan
   check: 0 failed
   scan: chain 7, 1324 flops, 202 bits checked, 0 errors, pass
   scan: pass, every chain shifts
   make: the shift failed on the broken chain, as it must
   FOUR-STATE PASS: no control output unknown in 200 cycles after reset
   make: the four-state check failed on unknown resets, as it must
   BENCH FAIL lms: first alignment, frame 32, header at cycle 2409, expected 2409
   make: the lms run failed on a restarted spur reference, as it must
   make: the views check abstract failed on damaged views, as it must
   make: the views check sdc_func_slow failed on damaged views, as it must
   make: the views check model_slow failed on damaged views, as it must
   lockstep: axi_reset: pass in 0.9 s, exit 0, BENCH PASS, LOCKSTEP PASS axi_reset: 637704 compares
   lockstep: lms: pass in 1.9 s, exit 0, BENCH PASS, LOCKSTEP PASS lms: 1136808 compares
   lockstep: PASS: all 11 runs match release 1.0
   make: the lockstep failed on a gate that misses a load, as it must
   constants: of the 667 removed register bits, 637 are constant and 30 unread
   constants: FAIL u_array.g_unit[1].u_unit.acc_i[3] is removed but neither constant nor unread
   make: the constant check failed on a register that is not constant, as it must

The unit tests passed in full (the filter array test at 16, 24 and 32 taps with 638 checks
each, the canceller's 1,724 and the rest). All ten failing cases failed, as each must. The
``lms-bad`` line prints the header cycles, which agree; the data words that differ follow it
in the log.

Testbench changes since release 1.1
-----------------------------------

The testbench and its inputs differ from release 1.1 (commit ``f877be0``) as
``git diff --numstat f877be0 -- tb model tests design.json`` lists:

.. code-block:: text

   2    1    design.json
   48   11   model/ddc_model.py
   4    1    model/gen_cases.py
   76   0    tb/axi_master.sv
   400  102  tb/chubut_ddc_tb.sv
   6    1    tests/cases/README.rst
   1    0    tests/cases/eco_not_constant.txt
   3    3    tests/lockstep.mk

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Change
   * - ``tb/chubut_ddc_tb.sv``, ``lms`` run
     - Every removed line is in the ``lms`` run. Release 1.1 fitted the core cycle at
       which the spur phases start and the NCO sample of the references to the first
       frames after settling, and tried every cut of the lane outputs at the re-sync.
       The run now takes both from the interface's statement (references at the sync
       capture edge + 138 + 64 k, NCO phase of sample 8 k + 14, spur phases counted from
       the edge after the COMMIT load) and compares every frame of both alignments from
       frame 0, in data, settling flag and header cycle. Its residual spur check is
       unchanged.
   * - ``tb/chubut_ddc_tb.sv``, ``axi_reset`` run
     - Added, with its entry in the run dispatch. No line of the other nine runs of release 1.1
       (``workload``, ``resets``, ``raw``, ``resets_alone``, ``axi``, ``offset``,
       ``resync``, ``lanes`` and ``nco``) or of the tasks that they call changed, so each
       keeps every check.
   * - ``tb/axi_master.sv``
     - Added a write task that lets ``s_axi_aresetn`` fall during the write and clears
       the master's valid inputs in reset. The existing tasks are unchanged.
   * - ``model/ddc_model.py``, ``model/gen_cases.py``
     - The canceller model takes the spur phases from a cycle count and the NCO phase
       of sample 8 k + 14, carries weights over a re-sync and stops after a given
       number of lane outputs. The ``spurs`` case is generated with the cycle count of
       the ``lms`` run.
   * - ``design.json``
     - Adds ``+test=axi_reset`` to the sign-off's testbench runs.
   * - ``tests/lockstep.mk``
     - The lockstep builds the current sources from the tree that make names, the
       patched copy for the ECO.
   * - ``tests/cases/``
     - Adds ``eco_not_constant.txt``, the constant check's failing case, and corrects
       what the ``lms-bad`` case is expected to fail on (the first alignment).

Extra DRC rules
---------------

The release sign-off leaves the kit's extra DRC rules out, since they take about an hour on
one core at this size. ``make extra-drc`` ran them once on the ECO's final layout, with
sign-off's DRC on a copy of the ECO's configuration whose only change is ``extra_rules =
true``. It read run eco5's layout, whose DEF hashes as this run's
(``f6c8e7db3452bdad9aab689521452b1f3637e743493e50f62bbee2370993f691``), and took 68 minutes
of wall time:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 4102 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_64x64_c2_bm_bist (the kit's)
           note: density was not checked

Its deck ran 862 rules against the 590 of the release sign-off, and no rule left a marker.
