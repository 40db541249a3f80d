Closure at the cause
====================

The layout of commit ``e8c097b`` signed off, but its own record left the cause of its
worst paths in the placement: nets between SRAM channels detoured round the column and
were mended by repairs after detailed routing. This run record covers the changes that
remove that cause, the global-route overflow, the flow's distance from sign-off and the
open review findings. Figures below name the run that made them. The layout runs took
the RTL of commit ``8e7cbf0`` through ``make finish`` on 8 threads; the closing figures come
from ``make signoff SIGNOFF_FLAGS=--record THREADS=8`` at commit ``888f292``, started from
an empty build folder (run final4).

Outline goal
------------

The locked limits now hold the frozen outline as a goal, ``die_area_um2`` at most
3,028,000 um2. The die is 2,194.56 um by 1,379.70 um, 3,027,834 um2, and sign-off's goal
check reads it from the final layout.

Paths between SRAM channels
---------------------------

In the layout of ``e8c097b`` the bank issue logic, about 35 cells deep and shared by all
eight banks, stood in one place and drove registers in four channels, and the operand
logic in one channel took read data from another. The router took those nets round the
column's ends::

    _055396_ sg13g2_nand4_1 at (1207.7, 551.9) um drives u_array.operand_i[2][3] at (1216.8, 321.3) um
    wire length 834 um, 179 fF, slew 3.16 ns, -0.537 ns

Each bank's inputs are now registered twice, at issue and again in the bank's own
channel, and its read data are captured there (commit ``66f61e6``, reviewed as A2 in the
design review). The sum of the array units is rounded in the stage that adds it, so
results still enter the write queue 11 cycles after their slot. The schedule check passes
unchanged at 16, 24 and 32 taps, the array unit test passes at all three lengths with
latencies of 100, 114, 128 and 142 cycles, and the top-level latency stays 8,026.8 ns.

Each channel is an exclusive fence. Before every legalization the flow sets it anew from
the netlist: the cells that drive the two banks' inputs back through repeaters to their
registers, the enable gates and a pair of tie cells per bank, the cells that take the
read data, and any cell whose loads all serve the channel, such as its hold, reset and
clock buffers. Repair puts a new cell into the fence of the region where it lands, so a
cell that serves no bank is taken out of the fence and legalized out of the channel. The
core reset tree builds one subtree per channel. The floorplan check
(``scripts/check_floorplan.py``) follows every bank pin through repeaters to its register
and fails on a cell outside the bank's channel, and on a cell inside a channel that serves
none of its banks. ``make check-bad`` moves one address register of bank 0 out of its
channel and the check fails on it::

    FAIL u_array.u_bank0.u_macro: 277 inputs driven and 64 outputs taken in channel 0
        u_array.bank_addr[0][0]$_DFF_PP0_ drives A_ADDR[0]

On the final layout (run final4) the floorplan check passes on the routed layout ahead of
the ECO stage and on the final layout (``make check_routed``), every bank's 277 inputs and
64 read data pins with their cells in the bank's channel and no other cell there. On the
routed layout ahead of the ECO stage no net is over the library's slew limit, and one
output sits at its capacitance limit (``rebuffer11914/X``, 0.30 pF of 0.30). Sign-off
reads +0.284 ns of setup slack (was +0.146 ns), and its worst path now ends at the issue
registers.

The flow's own core_clk figure on the routed layout ahead of the ECO stage is -0.095 ns at
3 endpoints in run final4, so that target is not met. It was +0.125 ns in run 10, which had
the earlier core tree, and the new tree moves the issue registers' capture earlier. Every
failing path runs from ``u_array.operand_bank`` through the issue logic to
``u_array.issue_din``, and on each an ``sg13g2_inv_1`` left by repair drives about 180 fF
with a 1.1 ns slew::

    rebuffer7105/Y (sg13g2_inv_1)   6 loads  0.177 pF  slew 1.110 ns  0.896 ns
    u_array.issue_din[1][11]$_DFF_PP0_/D                          slack -0.095 ns

Global routing estimated those paths 0.27 ns better than the extracted routed layout.
Two runs from the tree stage tried to close that gap, and neither reached zero, so they
were not kept:

======  ================================================================  ===========  =========
Run     Change at global routing                                          Global       Routed
======  ================================================================  ===========  =========
final4  none                                                              +0.174 ns    -0.095 ns
x7      setup repair with a 0.3 ns margin                                 +0.342 ns    -0.025 ns
x8      x7 with a 0.75 ns slew limit for repair                           +0.404 ns    -0.079 ns
======  ================================================================  ===========  =========

The ECO stage brings the flow's figure to +0.003 ns, and no path fails at sign-off.


Global-route overflow
---------------------

In the layout of ``e8c097b`` global routing overflowed by 1,598 tracks ahead of its
repairs, and by 2,484 after them. Sorted by place, 1,169 of the 1,598 were inside the
channels, 756 of them in channel 2, where the array's issue and operand logic had settled
between the banks, 229 were over the macros, 103 at the west mouth of channel 0, and 73
elsewhere. With the channels fenced for their bank cells the overflow fell to 85 tracks
(run gr1), and what was left sat at the register file fence's south edge, at the column's
south-west corner and over the south edge of the column. ``make congestion_image`` draws
the congestion map of the final layout's global routing (``doc/images/congestion.png``,
routed again from the saved placement with the stage's layer settings).

Each later run tried one change aimed at the place where the overflow sat. Figures are
tracks over the adjusted capacity, ahead of and after global routing's repairs; the runs
marked 4 ran on 4 threads, the others on 8.

======  ======================================================  =======  =====  ==========================================
Run     Change                                                  Ahead    After  Where the rest sat
======  ======================================================  =======  =====  ==========================================
ref     layout of ``e8c097b``                                   1,598    2,484  channels, over the macros
gr1     register stage in each channel, exclusive channels      85       69     column's south-west corner, fence edge
gr2     routability-driven placement, fence under its pins      262      194    fence's east edge (140)
        at half density
gr3     fence along the strip, 3-row band under it, 20 um       91       25     fence edges, south-west corner
        corner keep-outs, LEF via resistance
gr4     40 um corners, band on the fence's east side            119      109    fence's south edge (77)
x1      20 um halos round the column, no corner keep-outs (4)   60       60     fence's south edge, south-west corner
x3      no register file fence (4)                              84       36     south-east corner, east mouths
x4      fence at 30% density (4)                                64       11     south-west corner, east mouths
gr7     x4 on 8 threads, the configuration kept                 57       29     south-west corner, column's south edge
x5      gr7 with I and Q swapped on odd banks (RTL, not kept)   58       26     column's south edge
x6      gr7 with 30% partial blockages north and south of the   158      239    everywhere round the column
        column
final4  run of ``888f292``, the gr7 configuration               32       33     fence edges (16), column sides (8),
        and the new core tree                                                   over the macros (4), column ends (3)
======  ======================================================  =======  =====  ==========================================

The register file fence now holds its 499 registers at 30% density, 533.6 um by
200.3 um, with a routing band of three rows under it, because at half density its
outputs crowded its edges (gr2, gr4). Each outer corner of the column has an L of
keep-out 20 um wide. The overflow that is left comes from wires between the channels and
the array logic south of the column: they cross the bottom bank on the few vertical
tracks that the macro and the supply straps leave (2 a gcell), or turn round the
south-west corner. Every edge over its adjusted capacity still has free tracks, and
detailed routing ends with no violation, but the target of no overflow ahead of detailed
routing is not met. It stays open.


core_clk tree
-------------

The clock report of the signed-off layout counted each SRAM clock pin twice and left out
the five lockup latches, and it passed over a sink whose arrival it could not read. It
now takes every clock pin of a register, latch or macro from the netlist, counts them by
kind, and fails on a sink that no clock reaches or whose arrival it cannot read.
``make clock_report_bad`` takes one framer register off its clock net::

    clock: FAIL, u_framer.mode_raw$_DFF_PP0_/CLK is reached by no clock
    make: the clock report failed on the register without a clock, as it must

On the signed-off layout the earliest core_clk sink was ``u_array.u_bank0.u_macro/A_CLK``
at 1.325 ns (slow), early by design, and the latest were channel 2's bank registers at
1.908 ns. The SRAM lead had been set 0.4 ns against the mean of all registers, but the
registers that the banks exchange data with came out the latest group, fed across the
macros through ``sg13g2_buf_4`` leaves behind ``sg13g2_inv_4``. The pins led their own
channel's registers by 0.46 to 0.58 ns.

Each channel's registers now get a branch of their own, leaves of at most 8 cut along
x, under a lead and an entry buffer. One trunk 20 um west of the column feeds the four
entries with equal wires, so the tree builder sees a single sink. After the tree is
built each entry is sized so that its channel arrives with the latest of the other
registers, and each pair's SRAM driver hangs on its channel entry and is sized to lead
that channel by 0.4 ns. The tree builder takes only ``buf_8``, ``buf_16``, ``inv_8`` and
``inv_16``. The stage fails if a channel branch cell ends up outside its channel.

On the final layout (``make clock_report`` in run final4) the earliest core_clk sink is
still an SRAM clock pin, ``u_array.u_bank4.u_macro/A_CLK`` at 1.624 ns, and the latest a
channel 3 bank register, ``u_array.bank_din[7][26]`` at 2.102 ns. The report counts
11,283 clock pins of 6 clocks and finds none on no clock.

====================================  ==================  ===================  ======================
Figure                                ``e8c097b``         final4               Limit
====================================  ==================  ===================  ======================
core_clk insertion, slow / fast       1.908 / 0.754 ns    2.102 / 0.935 ns     2.7 ns
core_clk skew, slow                   0.584 ns            0.478 ns             0.5 ns goal
core_clk skew, fast                   0.235 ns            0.215 ns             0.5 ns
core_clk registers alone, slow        0.254 ns            0.158 ns
SRAM pins ahead of their channel      0.46 to 0.58 ns     0.453 to 0.459 ns
axi_clk from core_clk, slow / fast    0.298 / 0.097 ns    0.269 / 0.146 ns     0.6 ns
Lane insertion, worst                 0.670 ns            0.630 ns             0.8 ns
Lane skew, worst                      0.047 ns            0.037 ns             0.5 ns
====================================  ==================  ===================  ======================

The slow-corner skew keeps 22 ps to the 0.5 ns goal. The new tree is longer, so in shift
mode ``scan_clk`` reached the lane write sides 1.265 ns ahead of the port registers' mean,
over sign-off's 1.2 ns for registers on port paths. Those trees are short on purpose, for
the lane pins' 1.0 ns minimum input delay, and the sign-off configuration now lists the
lane registers as clocked apart for pin timing; its clock check then passes.


Flow against sign-off
---------------------

After the ECO stage of ``e8c097b`` the flow read -0.034 ns of core_clk setup where
sign-off read +0.146 ns. The final layout was timed in OpenROAD with one input changed at
a time. With the same inputs the flow's timer and OpenSTA agree within 1 ps, and both use
the same constraints, derates, clock uncertainty, extraction rules and capacitance scale
of 1.12, and both remove clock reconvergence pessimism. Three causes remain.

- The standard-cell Liberty. The flow reads the kit's slow library (revision 0.1.4), whose
  input pins carry a capacitance range, and the timer takes the top of that range for
  setup, 9% more pin capacitance at the median. Sign-off reads the copy in the flow
  platform (revision 0.1.3), in which the range is the nominal value. This alone moves
  the worst slack by 0.157 ns, pessimistic in the flow.
- Via resistance. The platform's RC settings, sourced with the constraints, give the via
  layers a tenth of the technology LEF's resistance, and the flow's extractions ran after
  them. Sign-off keeps the LEF values. This made the flow 75 ps optimistic at the worst
  endpoint and 0.16 ns optimistic on reset recovery.
- The extractor. The flow's reduces each net to resistors between pins and gives 4% more
  capacitance than sign-off's, about 100 ps pessimistic at the worst endpoint.

On core_clk the flow was pessimistic at every endpoint within 0.6 ns of failing, by 28 to
403 ps, but reset recovery read 1.088 ns against 0.931 ns and the lane groups 62 to 71 ps
high, 45 ps of that because the constraints were read before the parasitics and the port
budgets counted from an unextracted tree.

The flow now puts the LEF's via resistance back after the platform's RC settings, and
reads the constraints again once extracted parasitics are in, at the ECO and final
stages. The kit's Liberty stays, as a deliberate margin. In run final4 the flow read
+0.003 ns of core_clk setup after the ECO stage where sign-off read +0.284 ns, reset
recovery +0.344 ns where sign-off read +0.440 ns, and hold +0.06 ns where sign-off read
+0.077 ns at the fast corner. The flow stays on the pessimistic side of all three, by
0.28 ns on setup.


Review findings
---------------

=========================================  ==============================================================
Finding                                    Outcome
=========================================  ==============================================================
A1(a), dead restart terms in the           Removed, with an assertion that a restart comes with
demodulator                                ``in_valid``. It fired on a restart without ``in_valid`` in a
                                           one-off bench. The unit tests stay bit-exact.
HB1 negative saturation                    Each pair constant multiplies the difference of two 14-bit
                                           samples, so I stays within +/-91,130 against 131,071. Both
                                           saturations are removed and the bound is asserted (V2 in the
                                           design review). It fired on a forced sum beyond the bound.
Five unexplained mutants                   The deskew fill mutant is caught by ``axi`` now. The other
                                           four change no output at 16 taps, each shown in the design
                                           review. Mutants 28 of 30 and 17 of 20 (were 27 and 16).
``lms`` cannot tell a restarted reference  It compares every frame around a re-sync bit for bit, and
                                           ``make lms-bad`` shows it failing on a copy whose spur
                                           references restart at the release.
Unused ``clock_gate``                      Removed, with the gate in the tree budget.
Register file fence                        Sized from its registers, at 30% density so that their outputs
                                           leave it without overflow (533.6 um by 200.3 um, was 533.6 by
                                           407.1).
Cells by unit                              The table below, and in the specification's Area section.
Wording of the A1 review                   In the passive, naming no person.
=========================================  ==============================================================

The array change was reviewed as A2. The review found no functional fault and five
faults in the layout of the channels, all listed in the design review: reset buffers
fenced in the wrong channel (recovery +0.025 ns at sign-off on its run), core_clk skew
0.623 ns, delay cells left outside the fences, unrelated repeaters fenced into channels,
and the specification's stale channel contents and counts. Each is fixed above.

The verification work found weaknesses that stay open. The reference model takes the
canceller's NCO phase at sample 8k, and the RTL at the moment it captures its references
(8k + 14 in this build); the specification's "NCO phase at the output instant" does not
settle which is meant, so the model's canceller output is not bit-true to the RTL, and
the ``lms`` run fits that offset and the spur timing on its first frames. The top-level
testbench runs only in the two-state simulator. The demodulator's ``!restart`` flush
terms never act in the full design, and its unit test never drives the worst-case input
of the HB1 bound.


Cells and area by unit
----------------------

``make unit-area`` synthesizes the same RTL with the flow's settings, keeping each unit's
border, and counts every cell in its unit. Its total is 305 cells (0.5%) and 2,206 um2
above the flat synthesis, all of it buffers at the kept borders, 256 of them on the tied
pins inside the SRAM wrappers. Every register and every other cell matches the flat
netlist. "Freeze" is the RTL of ``7d6412f``, whose flat synthesis is the freeze's 57,880
cells.

.. list-table::
   :header-rows: 1
   :widths: 30 9 9 11 9 9 11 12

   * - Unit
     - Cells
     - Registers
     - Area (um2)
     - Cells at freeze
     - Registers at freeze
     - Area at freeze (um2)
     - Plan (cells)
   * - ``u_lane0``
     - 210
     - 63
     - 4,300
     - 210
     - 63
     - 4,305
     -
   * - ``u_lane1``
     - 210
     - 63
     - 4,300
     - 210
     - 63
     - 4,303
     -
   * - ``u_lane2``
     - 210
     - 63
     - 4,300
     - 210
     - 63
     - 4,303
     -
   * - ``u_lane3``
     - 211
     - 63
     - 4,311
     - 210
     - 63
     - 4,307
     -
   * - ``u_ebuf0``
     - 158
     - 32
     - 2,700
     - 157
     - 32
     - 2,679
     -
   * - ``u_ebuf1``
     - 156
     - 32
     - 2,708
     - 156
     - 32
     - 2,690
     -
   * - ``u_ebuf2``
     - 157
     - 32
     - 2,688
     - 155
     - 32
     - 2,686
     -
   * - ``u_ebuf3``
     - 159
     - 32
     - 2,700
     - 159
     - 32
     - 2,713
     -
   * - ``u_deskew``
     - 2,723
     - 614
     - 47,653
     - 2,740
     - 614
     - 47,677
     -
   * - **Lane write sides, elastic buffers, deskew**
     - **4,194**
     - **994**
     - **75,659**
     - **4,207**
     - **994**
     - **75,663**
     - **2,600**
   * - ``u_demod`` (HB1)
     - 2,086
     - 851
     - 53,673
     - 2,176
     - 861
     - 54,815
     -
   * - ``u_hbf`` (HB2)
     - 4,139
     - 1,920
     - 115,476
     - 4,123
     - 1,920
     - 115,634
     -
   * - **Demodulator with HB1 and HB2**
     - **6,225**
     - **2,771**
     - **169,148**
     - **6,299**
     - **2,781**
     - **170,449**
     - **11,000**
   * - ``u_nco``
     - 6,406
     - 689
     - 86,714
     - 6,344
     - 689
     - 85,960
     - 4,500
   * - ``u_array.g_unit[0].u_unit``
     - 5,839
     - 643
     - 81,638
     - 5,836
     - 643
     - 81,833
     - about 4,000
   * - ``u_array.g_unit[1].u_unit``
     - 5,846
     - 643
     - 81,766
     - 5,852
     - 643
     - 81,804
     - about 4,000
   * - ``u_array.u_queue``
     - 1,861
     - 464
     - 35,069
     - 1,836
     - 464
     - 34,936
     -
   * - ``u_array.u_bank0`` to ``u_bank7``
     - 280
     - 0
     - 405,916
     - 280
     - 0
     - 405,920
     -
   * - ``u_array`` outside the instances above
     - 8,521
     - 2,183
     - 167,464
     - 8,117
     - 1,777
     - 146,823
     -
   * - **Banks, queue, crossbar and schedule**
     - **10,662**
     - **2,647**
     - **608,449**
     - **10,233**
     - **2,241**
     - **587,678**
     - **4,500**
   * - **Filter array**
     - **22,347**
     - **3,933**
     - **771,853**
     - **21,921**
     - **3,527**
     - **751,316**
     - **12,500 at 16 taps**
   * - ``u_lms``
     - 16,289
     - 2,110
     - 234,920
     - 16,246
     - 2,110
     - 234,376
     - 5,000
   * - ``u_framer``
     - 1,017
     - 254
     - 19,311
     - 1,028
     - 254
     - 19,407
     -
   * - ``u_regs``
     - 2,041
     - 499
     - 38,159
     - 2,040
     - 499
     - 38,113
     -
   * - Clock muxes, 6
     - 6
     - 0
     - 120
     - 6
     - 0
     - 120
     -
   * - Reset and lane ready synchronizers, 10
     - 20
     - 20
     - 980
     - 20
     - 20
     - 980
     -
   * - Glue at the top
     - 91
     - 0
     - 597
     - 73
     - 0
     - 497
     -
   * - **Framer, register file, clocking and test**
     - **3,175**
     - **773**
     - **59,167**
     - **3,167**
     - **773**
     - **59,117**
     - **3,000**
   * - **Total by unit**
     - **58,636**
     - **11,270**
     - **1,397,462**
     - **58,184**
     - **10,874**
     - **1,376,881**
     - **38,600 at 16 taps**
   * - Flat synthesis
     - 58,331
     - 11,270
     - 1,395,256
     - 57,880
     - 10,874
     - 1,374,660
     - about 42,600 at 24 taps
   * - By unit less flat
     - +305
     - 0
     - +2,206
     - +304
     - 0
     - +2,221
     -

The plan's figures are for 24 taps; at 16 taps its array is one complex unit smaller.
The LMS canceller (16,289 cells against 5,000) and the array's banks, queue, crossbar and
schedule (10,662 against 4,500) are furthest over their plan; the demodulator with HB1
and HB2 is under it.


The kit's extra DRC rules
-------------------------

The sign-off configuration leaves the kit's extra rules out, as at a release of over 10,000
cells. They were run once on the final layout of run final4, with a copy of the
configuration that differs only in ``extra_rules = true`` and its own output folder
(``signoff run ... --only drc``). Every part of the deck, the extra rules included, found
no violation::

    PASS  drc          3 of 3 items passed, 3811 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_64x64_c2_bm_bist (the kit's)
            note: density was not checked

The run took 64 minutes. Density was not checked, as in every sign-off run of this block.

Results
-------

``make signoff SIGNOFF_FLAGS=--record THREADS=8`` at ``888f292``, from an empty build
folder (run final4), ended::

    PASS  slack        36 of 36 items passed, 280 s
    PASS  crossings    7 of 7 items passed, 301 s
    PASS  mutants      2 of 2 items passed, 419 s
    PASS  clocks       13 of 13 items passed, 593 s
    PASS  lvs          10 of 10 items passed, 1162 s
    PASS  drc          3 of 3 items passed, 1308 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF PASS chubut_ddc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

and the project's checks that follow it in ``make signoff`` all passed, each failing case
failing as it must: the Gray spread (widest 0.313 ns, lane 2, slow), the clock report, the
floorplan check on the routed layouts, the scan shift through all eight chains, the
four-state check and ``lms-bad``. The run wrote ``runs/signoff.csv``. Two runs before it
failed at sign-off and are not the reference: final2 ended a lane's chain segment on a
reset synchronizer's first stage (crossings) and ran its shift-mode port skew to 1.265 ns
(clocks), and a run before that named a tie cell and its net alike (netlist).

===============================================  ========================  =======================
Figure                                           ``e8c097b``               final4
===============================================  ========================  =======================
Flow core_clk setup, routed, ahead of the ECO    -0.646 ns, 72 endpoints   -0.095 ns, 3 endpoints
Flow core_clk setup after the ECO stage          -0.034 ns                 +0.003 ns
Global-route overflow, ahead of / after repair   1,598 / 2,484 tracks      32 / 33 tracks
core_clk skew, slow / fast                       0.584 / 0.235 ns          0.478 / 0.215 ns
Sign-off setup, func, slow                       +0.146 ns                 +0.284 ns
Sign-off hold, func, fast                        +0.131 ns                 +0.077 ns
Sign-off recovery, slow                          +0.931 ns                 +0.440 ns
Router violations                                0                         0
Cells, synthesized (sign-off count)              57,872                    58,323
Cells, placed                                    70,100                    71,092
Standard cell area                               1,252,230 um2             1,296,679 um2
Utilization                                      56.2%                     57.7%
Die area (goal at most 3,028,000 um2)            3,027,834 um2             3,027,834 um2
Power, sustained workload, typical               139.8 mW                  152.8 mW
Static IR drop, worst rail                       0.164%                    0.205%
Mutants caught, all / control                    27 of 30, 16 of 20        28 of 30, 17 of 20
===============================================  ========================  =======================

Power rose by 13 mW with the 406 added registers and the hold and clock buffers of the
channels (clock power 33.4 mW). Hold and recovery keep less margin than before, both still
passing: the worst hold is at an SRAM write pin, which the 0.4 ns lead of the SRAM clock
now sets against its own channel rather than the mean of all registers, and the worst
recovery path ends at a read data register in channel 2.

Open after this run: the target of no global-route overflow ahead of detailed routing (33
tracks), the flow's own figure ahead of the ECO stage (-0.095 ns), and the weaknesses of
the verification listed under `Review findings`_.
