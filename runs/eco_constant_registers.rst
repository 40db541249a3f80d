Constant register ECO
=====================

Release 1.1 kept every RTL register as a cell, also those that hold one value in every state.
Release 1.2 removes them the way a released block is changed. The released sources and flow
stay as they are, and ``make signoff`` first rebuilds release 1.1's routed database. The RTL
change is ``eco/constant_registers.patch``, which make applies to a copy of the sources
before it synthesizes the copy, and two scripts turn the released database into the ECO's.
The ECO has its own sign-off configuration, ``signoff/chubut_ddc_eco.toml``, with the locked
limits, a ``[frozen]`` table on the released database and its own goals. This record gives
the runs that decided the ECO. Figures name their run. The closing figures are those of run
eco5, whose sign-off wrote ``signoff.csv``.

Start database
--------------

make rebuilt release 1.1's final layout from this tree three times during the ECO's runs,
after edits of the Makefile, of ``design.json`` and of ``tools/tools.mk`` made every layout
stage run again. Each time it came out bit for bit the same:

.. code-block:: text

   9d70f977c4329323723d79396af580a439d94651bd4dc045c93341949f8f0340  build/chubut_ddc/final/chubut_ddc.def
   aca19a954f7ee906dd0b8a1922c62b04c89bf0115a2ec9cfc20d2b1d8894944f  build/chubut_ddc/final/chubut_ddc.odb

Choice of the registers
-----------------------

A synthesis of release 1.1's RTL without the keep policy (``tools/constant_registers.tcl``)
drops 645 register bits as constant, all of them 0, and 81 that nothing reads. Each was read
against the RTL. None is held for another reason, so the patch removes all of them: the
second array unit's rounding-constant and centre-tap pipelines with their three gates, the
second pair sum at 16 taps, the fixed framer header bits, the reserved CTRL bits, the constant
AXI response bits, and the bits that the package constants clear (the first unit's rounding
constant beside the filters' shifts, coefficient bits that no coefficient of a unit sets,
HB2's Q lines below the demodulator's scaling and the trailing zeros of two products). The
30 low bits of the first pair sum then reach no output, and synthesis drops them too. The
ECO's README lists each group and its reason.

============== ============ ============ ==========
Synthesis      Release 1.1  Patched      Change
============== ============ ============ ==========
Cells          54,268       52,466       -1,802
Registers      11,273       10,606       -667
Clock gates    114          111          -3
Area (um2)     1,369,226.3  1,324,872.6  -44,353.7
============== ============ ============ ==========

A synthesis of the patched copy without the keep policy finds no constant register left.
``make constant-registers`` checks that every register that the ECO removes is among the
bits that the first synthesis drops as constant 0 or unread, and fails on the case in
``tests/cases/eco_not_constant.txt``.

Steps of the ECO
----------------

``eco/remove_registers.tcl`` loads the released database and the patched netlist. It takes
the fill out and opens incremental global routing. It then:

#. removes every register that the patched netlist lacks (667), counting the gates,
#. stitches the eight scan chains without them and moves the junctions between chains along
   the core snake so that the chains are as long as the mean, joins the first flop of a
   chain behind its scan input buffers, and re-clocks a lockup latch whose last head flop
   goes,
#. sweeps every cell left without a load, back from the nets that lost a pin: the three
   gates, their subtrees and every buffer, inverter and gate that only the removed
   registers read,
#. ties the readers of each removed register low from a tie cell in its place,
#. carries the constants through those readers by each cell's Liberty function: a constant
   output becomes a tie cell, a cell that passes an input goes and its loads take that
   input, and one that inverts becomes an inverter, and sweeps again,
#. places the new cells with every released cell locked, destroys the wires of every net
   whose pins changed, routes them and repairs antennas.

``eco/repair_timing.tcl`` loads that checkpoint, extracts, marks every released cell
``dont_touch`` so that repair only adds cells, repairs slew, setup and hold in both modes
without margin, places the new cells with the released ones locked, reroutes the changed
nets, repairs slew once more after extraction, fills and writes the final layout.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 10 40 50

   * - Run
     - What ran
     - Result
   * - eco1
     - First patch (243 registers: the second unit's pipelines and three header bits), ECO
       and whole sign-off
     - Every check passed but frozen and record. Frozen failed on a hold buffer that the
       timing repair resized and legalization moved, and on four tie cells that the ECO
       itself had made and swept. Power 99.95 mW, setup +0.246 ns, hold +0.051 ns.
   * - eco2
     - Second patch (394 registers, with the pair sum and the register file's bits)
     - The edit stopped: ``u_regs.staged_ctrl_upper[26]$_DFFE_PP0P_ is a removed flop ahead
       of a lockup latch``. Removed flops now leave the chain heads too.
   * - eco3
     - The same, ECO to the final layout; review of the ECO
     - 624 cells removed, chains of 1,359 and 1,360 flops. The review found the scan inputs
       of chains 5 to 7 joined straight to their ports, so the port buffers went and
       ``scan_in[6]`` drove 2 mm of wire (0.25 pF in the model); 447 cells still reading the
       new tie cells; the resized hold buffer; and 273 constant bits kept for a reason that
       did not hold. All four were fixed.
   * - eco4
     - Constants carried through, port buffers kept, released cells held in repair
     - 902 cells removed, no released cell moved or resized. Sign-off's equiv passed in
       344 s.
   * - eco5
     - Third patch (667 registers), ECO, views and whole sign-off with ``--record``
     - Every check passed but frozen, whose except list named three cells that the ECO had
       made and then replaced (``eco_181``, ``eco_214``, ``eco_51``). The list of removed
       cells now leaves the ECO's own cells out, and frozen passes on the same layout.

The views check of eco5 first stopped on the timer's warning that ``s_axi_bresp[0]`` has no
arc in the models. The check now lets outputs that a tie cell drives go without an arc, and
counts them. With ``UNTIMED_OUTPUTS`` holding only ``s_axi_bresp[0]`` it fails as it must:

.. code-block:: text

   views check: FAIL read_liberty: [WARNING STA-9716] .../chubut_ddc_slow.lib line 8631, pin s_axi_bresp[0] of chubut_ddc has no timing group, so no path passes it. The same holds in 10 more place(s).

Changes to the layout
---------------------

The edit of eco5:

.. code-block:: text

   eco: 667 registers and 3 clock gates to remove
   eco: chains before 1410 1410 1410 1410 1410 1410 1410 1403
   eco: 320 scan inputs joined anew
   eco: 667 registers removed, 383 tie cells drive their readers
   eco: 1399 cells removed in all
   eco: 1642 nets changed
   eco: 0 routing violations, 0 antenna violations

The chains hold 1,326 flops each and chain 7 1,324. Of the cells that the constants made
redundant, 196 became tie cells, 38 went with their loads taken by an input and 89 became
inverters. After the edit the flow's timer read core_clk at +0.096 ns and hold at -0.05 ns.
The repair added 6 buffers for slew and 3 for hold and changed 18 nets, and the slew repair
after rerouting changed 2. The final layout reads +0.096 ns of setup and +0.03 ns of hold in
both modes on the flow's timer. Sign-off's frozen check on it:

.. code-block:: text

   PASS  frozen       5 of 5 items passed
   figures: cells_added=422 cells_removed=1399 cells_resized=0 cells_moved=0 nets_rerouted=2658

Pins, pin order, outline and the place of every cell that stays are those of release 1.1.
The 422 added cells are tie cells, inverters and buffers of the ECO and its repair, and fill
is placed again around them.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Release 1.1 (gating1)
     - Release 1.2 (eco5)
     - Limit
   * - Power, total
     - 101.61 mW
     - 97.87 mW
     - below 101.6 mW, 110 mW
   * - Sequential
     - 47.20 mW
     - 44.45 mW
     -
   * - Clock trees
     - 19.58 mW
     - 18.76 mW
     -
   * - SRAM
     - 16.88 mW
     - 16.88 mW
     -
   * - Combinational
     - 17.94 mW
     - 17.77 mW
     -
   * - Registers
     - 11,273
     - 10,606
     -
   * - Placed cells
     - 68,319
     - 67,342
     -
   * - Standard-cell area
     - 1,291,835 um2
     - 1,245,194 um2
     -
   * - Setup, func, slow, OCV
     - +0.247 ns
     - +0.250 ns
     - 0
   * - Hold, worst (func, fast)
     - +0.028 ns
     - +0.051 ns
     - 0
   * - Hold, shift, fast
     - +0.110 ns
     - +0.110 ns
     - 0
   * - IR drop, VDD
     - 0.166%
     - 0.166%
     - 3%
   * - Latency, spread over 16 resets
     - 8,026.8 ns, 0 cycles
     - 8,026.8 ns, 0 cycles
     - 12 us, 0

Every other check of sign-off passed on eco5, with DRC, LVS and the routing checks clean and
the goals met (at least 667 cells removed, power at most 101.6 mW and 110 mW, the die). The
remaining clock, Gray and scan figures are those of the project checks below.

Project checks
--------------

``make eco-checks`` ran every project check on eco5's layout and on the patched sources.
Each passed:

.. code-block:: text

   gray: lane 3 slow spread 0.291 ns, limit 1.00 ns, pass
   core_clk   slow  insertion                    2.416   2.700  pass
   core_clk   slow  skew                         0.565   0.600  pass
   core_clk   fast  skew                         0.235   0.600  pass
   axi_clk    slow  offset from core_clk         0.320   0.600  pass
   lane2_clk  slow  insertion                    0.633   0.800  pass
   lane0_clk  slow  skew                         0.038   0.500  pass
   clock: 111 clock gates clock 6820 sinks
   check: reading build/chubut_ddc_eco/edit/chubut_ddc.def
   check: 0 failed
   check: reading build/chubut_ddc_eco/final/chubut_ddc.def
   check: 0 failed
   scan: chain lengths agree with the stitch log
   scan: pass, every chain shifts
   4582 passed, 0 failed
   first run: 354 passed, 0 failed, latency per lane 100 114 128 142 cycles
   638 passed, 0 failed
   FOUR-STATE PASS: no control output unknown in 200 cycles after reset
   lockstep: PASS: all 11 runs match release 1.0
   constants: of the 667 removed register bits, 637 are constant and 30 unread

The filter array's unit test passed at 16, 24 and 32 taps. The flow's timer on the final
layout gives the gating checks and recovery:

.. code-block:: text

   u_array.u_queue.g_entry[6].u_entry_gate.u_gate/GATE (sg13g2_slgcp_1)    7.62    6.98    0.64 (MET)
   u_regs.u_sticky_gate.u_gate/GATE (sg13g2_slgcp_1)    0.68    1.03    0.35 (MET)
   u_array.bank_write[3]$_DFF_PP0_/RESET_B (sg13g2_sdfrbpq_1)    8.38    7.04    1.34 (MET)

Sign-off reads recovery at +1.379 ns (release 1.1: +1.382 ns), and the ECO's lockstep with
release 1.0 shows that no output changed in any cycle of the eleven testbench runs.

Failing cases
-------------

Every failing case failed as it must, on eco5's layout and the patched sources:

.. code-block:: text

   gray: FAIL lane 0 bit 1 has 1 launch and 0 capture flops
   make: the spread check failed on the doctored layout, as it must
   make: the clock report failed on the register without a clock, as it must
   scan: chain 5, 1326 flops, 200 bits checked, 100 errors, FAIL
   make: the shift failed on the broken chain, as it must
   FOUR-STATE FAIL: 200 cycles with an unknown control output
   make: the four-state check failed on unknown resets, as it must
   BENCH FAIL lms: first alignment, frame 32, header at cycle 2409, expected 2409
   make: the lms run failed on a restarted spur reference, as it must
   make: the views check abstract failed on damaged views, as it must
   make: the views check sdc_func_slow failed on damaged views, as it must
   make: the views check model_slow failed on damaged views, as it must
   LOCKSTEP FAIL lms: 12936 mismatches
   make: the lockstep failed on a gate that misses a load, as it must
   constants: FAIL u_array.g_unit[1].u_unit.acc_i[3] is removed but neither constant nor unread
   make: the constant check failed on a register that is not constant, as it must

Not done
--------

* The ECO carries its constants only through cells that they turn into a constant, a wire
  or an inverter. 433 cells still read one of its tie cells, mostly ``sg13g2_a22oi_1``
  (223) and ``sg13g2_o21ai_1`` (83) with one input held, which smaller cells would do.
* The released layout's global-route overflow (29 tracks, 24 after repair) stays as it was,
  since the ECO reroutes only its own nets.
* The kit's extra DRC rules ran once on release 1.2's layout, outside the release sign-off;
  release_1v2.rst records the run.
