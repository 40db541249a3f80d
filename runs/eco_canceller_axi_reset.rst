Canceller centre phase and AXI response port ECO
================================================

Release 1.2's review left two functional faults open. The canceller took the NCO phase of
sample 8 k + 14 for output k while the filters centre output k on sample 8 k - 117 (E2),
and ``s_axi_bvalid`` and ``s_axi_rvalid`` stayed high for up to two ``axi_clk`` cycles into
the AXI reset (E3). Release 1.3 fixes both as a functional ECO on release 1.2's routed
database. The released sources, release 1.2's patch and its ECO scripts stay as they are,
and ``make signoff`` rebuilds release 1.1's database, release 1.2's ECO on it and then this
one. The RTL, model and test change is ``eco/canceller_axi_reset.patch``, applied after
release 1.2's patch to a copy. The ECO has its own sign-off configuration,
``signoff/chubut_ddc_1v3.toml``, with the locked limits, a ``[frozen]`` table on release
1.2's database and its own goals. Figures name their run. The closing figures are those of
run v13rec, whose sign-off wrote ``signoff.csv``.

Start database
--------------

make rebuilt release 1.2's final layout from this tree after ``eco/eco.mk`` changed, and it
came out bit for bit as run rel3's:

.. code-block:: text

   f6c8e7db3452...  build/chubut_ddc_eco/final/chubut_ddc.def

Choice of the fix
-----------------

The canceller needs the NCO phase of each output's centre sample. A delay line of phases
would hold 16 or more 32-bit phases, and its entries from before a restart would need the
computation that a correction makes anyway. The correction steps the phase of sample
8 k + 14 back by the L = 4 FINAL_TAPS + 67 steps between the two samples, L F - DS d / 2^16,
with DS = L (L + 1) / 2. It is exact without a drift for every output whose span holds no
retune, the outputs for which a delay line is exact too. A first form computed it between
the NCO's registers and the released angle subtraction, and the flow read -2.96 ns at the
30 angle registers (E4). The centre phase is therefore registered on the free core clock.
Its inputs settle at least five core cycles ahead of each frame edge, so the register can
load every cycle and the frame edge takes it one cycle later.

The valids are driven by port copies of the response registers, on the same clock and next
state, cleared by ``s_axi_aresetn`` (held off by ``test_mode``). Only the two ports see the
unsynchronized reset. The internal response state, the readies, the write decode and the
crossings keep the synchronized reset.

Steps of the ECO
----------------

make synthesizes the centre phase module on its own (``tools/eco_block.tcl`` against
``eco/phase_centre.sdc``), and ``eco/add_cells.tcl`` loads release 1.2's database, takes
the fill out and opens incremental global routing. It then:

#. adds the module's 815 cells, with its registers as scan flops, and maps its ports to
   the NCO's phase and step registers and the drift shadow,
#. traces the cone of the 30 angle registers and moves the 112 inputs that take the NCO
   phase from a shared net to the centre phase, with 13 inverters where the subtraction
   read an inverted phase,
#. splits each response register: the released cell keeps its port and takes the port
   reset from a new OR gate, and a new twin on the same clock net and next state, with
   the synchronized reset, takes every other reader and follows it on its scan chain,
#. places the new cells at the mean place of their nets and legalizes them with every
   released cell locked (farthest 76.9 um from its start),
#. gives the 32 centre phase registers four new leaf buffers, each a copy of the nearest
   sibling leaf buffer on a parent net with room, and stitches each behind the nearest
   spur phase register on its chain,
#. traces every chain, reroutes the 1,006 changed nets, repairs antennas and checks that
   each new register sees the clock of a register on its net within 50 ps.

Release 1.2's ``eco/repair_timing.tcl`` then repairs slew, setup and hold from the ECO's
own checkpoint with every released cell held, fills and writes the layout.

.. code-block:: text

   eco: 815 cells of the centre phase block added, 32 of them registers
   eco: 287 cells in the angle cone, 112 phase inputs moved to the centre phase
   eco: u_regs.s_axi_bvalid$_DFFE_PP0P_ drives s_axi_bvalid alone, u_regs.write_response$_DFF_PP0_ takes its other readers
   eco: u_regs.s_axi_rvalid$_DFFE_PP0P_ drives s_axi_rvalid alone, u_regs.read_response$_DFF_PP0_ takes its other readers
   eco: 831 cells placed, farthest 76.9 um from its start
   eco: leaf buffer u_lms.u_centre.clock_leaf_buffer_0 beside clkbuf_leaf_334__000532_ drives 8 centre phase registers
   scan: chain 2   1353 flops, ends at u_hbf.g_line\[3\].delay_i\[9\]\[16\]$_DFF_PP0_
   eco: 1006 nets changed
   eco: 0 routing violations, 0 antenna violations
   timing: core_clk       WNS    0.090 ns  TNS      0.000 ns  failing endpoints 0

Runs
----

Run c1 computed the correction between the NCO's registers and the angle subtraction, and
the flow read -2.887 ns at the angle registers after repair (E4). Run c2 registered the
centre phase and mapped the module against a 2.6 ns input delay in place of 1.2 ns: +0.055
ns. Sign-off's logic and timing groups on that layout (run c3) found 10 core leaf buffers
over the fanout limit of 8, 14 at worst (E5), the false path from ``s_axi_aresetn`` to the
two valid ports matching no path (E6), and 53 registers undecided in the equivalence check
(E7). Run c4 gave the centre phase registers four leaf buffers of their own (+0.090 ns in
the flow), and run c5 proved the array's registers with four times the time-outs while 24
centre phase registers stayed undecided, so the synthesis of the copy links the module's
own netlist since. Run c6, the logic, timing and layout groups on the final layout, passed
21 checks with equivalence in 64 s. The first whole sign-off with ``--record`` built release
1.2's testbench from the project root and was stopped, and run v13rec passed.

.. code-block:: text

   SIGNOFF PASS chubut_ddc_1v3: 30 passed; not applicable: rebuilt, levels, faults, record
   PASS  frozen       4 of 4 items passed, 689 s
   PASS  equiv        6 of 6 items passed, 426 s
   PASS  bench        21 of 21 items passed, 115 s
   PASS  goals        8 of 8 items passed, 0 s

Cells and nets that changed
---------------------------

The ECO added 876 cells and removed, moved and resized none, and 1,266 nets were rerouted
(sign-off's frozen figures on run v13rec). The edit added 835 of the cells: the centre
phase module's 815 (783 logic cells and 32 registers), 13 inverters of the centre phase
where the subtraction read an inverted NCO phase, four clock leaf buffers, the two twins
and the OR gate of the port reset. Timing repair and antenna repair added the other 41.
The released cells that changed connection are the 287-cell cone of the angle registers
(112 input pins), the two response registers (reset pin and readers), the scan successors
of the new registers and the parents of the four leaf buffers. The workload's power rose
by 0.33 mW, from 97.87 to 98.20 mW: 0.20 mW in sequential cells, 0.13 mW in the clock
trees and 0.01 mW in logic. The two fixes were not measured apart.

Figures before and after
------------------------

====================================  ===================  ===================
Figure                                Release 1.2 (rel3)   Release 1.3 (v13rec)
====================================  ===================  ===================
Setup, slow corner with OCV           +0.250 ns            +0.250 ns
Hold, worst corner and mode           +0.051 ns            +0.086 ns
Hold, shift mode                      not recorded         +0.110 ns
Power, workload run                   97.87 mW             98.20 mW
Placed cells                          67,342               68,218
Registers                             10,606               10,640
IR drop, VDD                          0.166%               0.166%
Scan chains                           1,324 to 1,326       1,324 to 1,353
Latency, spread over 16 resets        8,026.8 ns, 0        8,026.8 ns, 0
Spur left after a 1 kHz retune        -26.6 dB             -54.6 dB
Spur left over a 1.25 kHz drift       -21.9 dB             -55.4 dB
Die and core                          unchanged            unchanged
DRC, LVS, antennas                    clean                clean
Mutants, all and control              28/30, 17/20         28/30, 17/20
====================================  ===================  ===================

The worst setup path is release 1.2's, unchanged. The clock figures of the own checks are
in the release record.

Runs on release 1.2's sources
-----------------------------

Both new checks fail on release 1.2's patched RTL, built with the testbench of the second
patch:

.. code-block:: text

   FIGURE retune_residual_db -26.5
   FIGURE drift_residual_db -22.0
   BENCH FAIL lms_tracking: frozen weights after a 1 kHz retune: worst spur -26.5 dB, limit -40.0 dB
   BENCH FAIL axi_reset: s_axi_bvalid and s_axi_rvalid 0 from the fall of s_axi_aresetn (bvalid 1, rvalid 0 before it, 8 of 25 samples high)

The final testbench gives -26.6 and -21.9 dB there. The ``lms`` run fails on release 1.2's
RTL at "first alignment, frame 32", because its model now takes the centre phase.

Checks that the fix changes by design
-------------------------------------

* ``lms``: the model takes the centre phase, and the run still compares every frame of
  both alignments from frame 0 with nothing fitted.
* The AXI master's checks that a valid holds until its ready no longer apply while
  ``s_axi_aresetn`` is low, since release 1.3 clears the valids at the fall.
* ``axi_reset``: each phase runs twice, once as before, which times the slave's entry into
  reset from ``s_axi_arready``, and once with a write and a read response pending at the
  fall, where the write response is checked as pending rather than taken.
* The lockstep against release 1.0 keeps the nine runs that the fixes cannot reach, and
  ``lms``, ``lms_tracking`` and ``axi_reset`` leave it. The lockstep against release 1.2
  takes all twelve, with the two changes masked.
* The testbench drops ``s_axi_bready`` 1 ps after a reset that falls on an ``axi_clk`` edge.
  In the same instant it raced the slave's sample of ``bready``, and the two copies of the
  lockstep took it in different orders.

Failing cases
-------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Result
   * - ``make lms-bad``
     - fails at "first alignment", as it must
   * - ``make lockstep-1v2-bad``
     - fails on a valid with the reset high and on a data word of a frame with the
       canceller off, outside the masks, as it must
   * - ``make lockstep-1v0-bad``
     - fails on the early write response in the ``axi`` run, as it must
   * - ``make gating-lockstep-bad``
     - not run on release 1.3. Its missed load shows only in ``lms``, which leaves the
       lockstep against release 1.0, so ``lockstep-1v0-bad`` stands in for it

The other own checks and their failing cases are those of release 1.2, run on the ECO's
layout and the doubly patched sources, and the release record gives their lines.
