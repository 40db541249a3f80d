Floorplan and closure of release 2.0
====================================

Release 2.0's layout was built in three steps. The floorplan runs placed release 1.3's
sources in the largest outline that the die goal of 2,700,000 um2 allows, 4,265 sites by
338 rows, to settle the floorplan before the sources were reduced. The closure runs took
the area-recovered sources, before the freeze, through global routing in the same outline.
Run main1 took the freeze netlist of commit ``180cac1`` through every stage up to the ECO
stage in the frozen outline of 4,209 sites by 334 rows, on 8 threads. The routed layout of
run main1 is not closed.

Floorplan on release 1.3's sources
----------------------------------

The floorplan runs went up to global routing, runs 5 to 7 on 4 threads. They put every
bank origin on the row and site grid, which gives each channel fence 26 whole rows where
the draft had 25, and let the canceller fence take the east edge above and below the
framer, where the draft's global placement had left 58,897 um2 of cells outside any fence.
The lane bands became whole rows, and the draft's 4,259 sites grew to 4,265, the widest
core within the die goal. Release 1.3's sources are 1,087,865 um2 of cells, 13.5% over the
cell budget, so they start at 57.0% in this core and ``make outline`` fails on them.

Global routing of run 7 ended 52 tracks over the adjusted capacity on 47 gcell edges and
41 tracks on 38 edges after its repair, over the north edge of the top bank, round the
column's north corners, in the north margin and at the east end of channel 1. Two trials
were not kept. Without a capacity adjustment on TopMetal1 the router also dropped the
straps from TopMetal1's capacity, so its 20 and 30 tracks were no real gain, and moving the
column 6 rows south (34 and 42 tracks) moved the overflow to the register file fence. Hold
was -0.03 ns after the clock tree and +0.03 ns after the repair of global routing.

Closure on the area-recovered sources
-------------------------------------

In the first closure run, global routing of the area-recovered sources ended its passes
with 508 tracks of overflow on 299 gcell edges, and core_clk was at -0.287 ns after
repair. The overflow lay along the register file fence's east edge beside the column's
north-west corner. The array now feeds all eight banks from two write port registers
through a multiplexer in front of each channel register, and those 384 multiplexers stood
outside the channels, so every write port bit ran to eight places round the column. The
register file's read multiplexer and write decode also stood outside its fence, and 304 of
the 474 wires across x = 633.6 um north of the column joined them to the fenced registers.

The channel fences now take every cell whose loads all serve the channel, and the register
file fence holds its own logic. Once these were cured, three more limits showed. Over the
SRAMs only TopMetal1 runs north to south, and the capacity adjustment left it one track
per gcell. Tie copies and the hold buffers of the bank inputs were legalized to the
channel ends. The strap at 1,436.5 um crossed the rows beside the column's east keep-out,
where the wires that pass the column run, and its via stack onto each rail leaves 7 of
about 21 vertical tracks in its gcell column. Each constant bank pin now has its own tie
cell, repair buffers follow the unit fence where they stand, channel cells found outside
their channel are brought back before each legalization, the scan enable tree has a
subtree for each channel, TopMetal1 keeps its whole capacity, and rows are cut beside the
macros and under every keep-out, with the column moved east so that each end keep-out
holds a strap whole. The floorplan check gained a rule for each of the first two causes,
and its bad case fails on a fault of each.

.. list-table::
   :header-rows: 1

   * - Closure run
     - Change
     - First routes
     - After passes
     - After repair
     - core_clk after repair
   * - 0
     - trial build
     - 21,148
     - 508 on 299
     - 353 on 211
     - -0.287 ns
   * - 1
     - channel logic, register file logic
     - 17,945
     - 54 on 53
     - 67 on 63
     - +0.035 ns
   * - 2
     - fence of the write port registers east of the column (taken out)
     - 19,627
     - 223 on 181
     - 203 on 170
     - -0.436 ns
   * - 4
     - ties, fence following, channel cells brought in
     - 18,827
     - 57 on 57
     - 57 on 56
     - +0.169 ns
   * - 6
     - scan enable tree
     - 20,851
     - 71 on 69
     - 39 on 39
     - +0.185 ns
   * - 8
     - TopMetal1 whole, rows cut beside the macros
     - 14,856
     - 17 on 16
     - 8 on 8
     - +0.186 ns
   * - 12
     - read side fenced east, write queue west (taken out)
     - 23,154
     - 597 on 466
     - log not kept
     - -0.959 ns
   * - 13
     - rows cut under keep-outs, column 1.44 um east
     - 16,415
     - 3 on 3
     - 0
     - +0.143 ns

Overflow is in tracks on gcell edges over the adjusted capacity. Run 13 ended with hold at
+0.10 ns. Three other placement seeds of run 13's scripts left 20, 42 and 1 tracks after
repair. Detailed routing was not run in these runs.

Run main1 on the frozen outline
-------------------------------

The floorplan stage placed the column 14.88 um east of the middle, the nearest place at
which each end keep-out holds a strap whole, where the area-recovered sources in the
larger core had needed 1.44 um::

    floorplan: cells 922465 um2, macros 403913 um2, 52.0% of the 2020.32 x 1262.52 um core
    floorplan: column +14.88 um east of the middle, straps in both end keep-outs
    floorplan: SRAM column 784.48 x 982.90 um, 36 rows north and 37 rows south, channels of 26 rows
    floorplan: 3843 channel cells, 3843 joined their fences, 0 left them
    floorplan: 779795 um2 of cells outside the fences in 1560943 um2 of room, 50.0%

Placement met core_clk with +0.441 ns and the clock tree stage with +0.228 ns. Global
routing's first routes overflowed by 17,763 tracks on 9,959 gcell edges, its passes ended
at 7 tracks on 7 edges, and its repair left 2 gcell edges over the adjusted capacity by 2
tracks, where both still have free tracks. Global routing therefore does not reach zero
overflow before detailed routing. After that repair core_clk had +0.424 ns and hold
+0.10 ns. Detailed routing ended with no routing violations and no antenna violations.

With the parasitics extracted after detailed routing, core_clk failed by 0.924 ns at 4
endpoints, all at the enables of the array's channel clock gates. The ECO stage could not
repair setup there and ended at -0.407 ns on 11 endpoints, at the GATE pins of the channel
gates. It inserted 1,278 hold buffers and changed 2,986 nets, and its incremental detailed
route left 391 violations, most of them over bank 0, where the router found more nets than
tracks. Extraction then stopped on the shorted layout::

    timing: core_clk       WNS    0.424 ns  TNS      0.000 ns  failing endpoints 0
    flow: 0 routing violations left
    timing: core_clk       WNS   -0.924 ns  TNS     -1.546 ns  failing endpoints 4
    flow: 2986 nets changed by repair
    flow: 391 routing violations left

The first line is global routing's after its repair, the next two are detailed routing's,
and the last two the ECO stage's. The cause of the slack lost between the global routes
and the extracted wires at the channel gate enables has not been traced yet. The next runs
work on the channel gate enables and on the ECO stage's routing.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Floorplan run 7
     - Closure run 0
     - Closure run 13
     - Run main1
   * - Sources
     - release 1.3
     - area-recovered
     - area-recovered
     - freeze, ``180cac1``
   * - Core
     - 4,265 by 338
     - 4,265 by 338
     - 4,265 by 338
     - 4,209 by 334
   * - Overflow, first routes
     - not recorded
     - 21,148
     - 16,415
     - 17,763
   * - Overflow, end of routing before repair
     - 52 on 47
     - 508 on 299
     - 3 on 3
     - 7 on 7
   * - Overflow after repair
     - 41 on 38
     - 353 on 211
     - 0
     - 2 on 2
   * - core_clk WNS after global routing's repair
     - +0.324 ns
     - -0.287 ns
     - +0.143 ns
     - +0.424 ns
   * - Worst hold after global routing's repair
     - +0.03 ns
     - not recorded
     - +0.10 ns
     - +0.10 ns
   * - Detailed routing violations
     - not run
     - not run
     - not run
     - 0
   * - core_clk WNS after detailed routing, extracted
     - not run
     - not run
     - not run
     - -0.924 ns, 4 endpoints
   * - After the ECO stage
     - not run
     - not run
     - not run
     - -0.407 ns on 11 endpoints, 391 routing violations

What failed or went unchecked
-----------------------------

Run main1 failed in the ECO stage. Setup fails at the channel gate enables, the
incremental route leaves 391 violations, most of them over bank 0, and the stage's antenna
check found 9 nets with violations after that route. No parasitics of the ECO stage's
final route were kept, and the final stage, the hand-off views, the GDS, sign-off and the
IR drop measurement did not run on release 2.0's layout. Global routing of the freeze
layout leaves 2 tracks of overflow ahead of detailed routing. No density report by region
of the freeze layout is recorded. The closure runs stopped at global routing and never
reached detailed routing, and the floorplan runs recorded no overflow of the first routes.

Closure of the routed layout
----------------------------

The release 2.0 layout routed clean, but the repair stage on the routed layout failed.
Setup repair could not close the clock gates' enable paths (-0.407 ns at 11 endpoints), hold
repair added 1,278 buffers, and the reroute of the 2,986 changed nets left 391 violations
over bank 0, so extraction stopped. Runs r1 and r2 below take the netlist of commit
``05a8f2f`` from the floorplan on. Runs r3 and r4 take that of ``ec81149``, whose demodulator
has lost its held-lane clock gate, from synthesis on. Every run used 8 threads.

Enable logic of the channel clock gates
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every failing path ended at the ``GATE`` pin of a channel gate
(``u_array.g_channel[*].u_channel_gate`` and ``u_capture_gate``). After placement each gate and
its enable logic stood in the channel fence. The tree stage marks the gate's output as a
clock net and moves the gate to the middle of its registers. The fence rule set at each
legalization passes over cells that drive clock nets, so the gate no longer counted as a
channel cell. Its enable logic then served no channel, left the fence and was legalized
outside the column. For example, the last gate in front of ``g_channel[5].u_channel_gate``
moved from the channel (y 495 um) to below the column (y 132 um)::

    _044068_ sg13g2_nand2_2 at (1056.0, 132.3) um drives u_array.g_channel[5].u_channel_gate.u_gate/GATE at (978.2, 487.6) um
    a21oi_1 0.12 pF slew 1.63 ns, nand2_2 0.19 pF, slack -0.924 ns after routing

The floorplan check already failed on the routed layout (``channel 0: 56 cells outside it
serve only its banks``, 52, 62 and 52 in the other channels). The fence rule now counts a
clock gate whose registers all serve one channel as a cell of that channel, following the
gated clock through the gate's subtree of buffers, so that its enable logic stays in the
fence by its loads. The 16 enable drivers now stand in their channels, and the ``GATE``
pins have +1.43 to +2.62 ns of slack on the final layout of r2, and +0.44 to +3.00 ns in r4.

The nets from the enable logic north and south of the column had to cross the end banks
on TopMetal1, the only layer that runs north to south over the SRAMs. They made up most
of the reroute's violations. 105 of the 163 nets named in the violation report had a pin
north or south of the column, and one was a hold buffer's net.

Hold buffers after routing
~~~~~~~~~~~~~~~~~~~~~~~~~~

Global routing and the repair stage repair hold with the same margin, 0.1 ns. After
routing, 185 SRAM data inputs lay under it (worst +0.073 ns, against +0.096 ns on global
routes), so one buffer each would have served. Of the 1,278 buffers, however, only 186
went to SRAM inputs. 846 went to scan data inputs and 213 to data inputs, at 1,160
endpoints in all. Only 226 of these were under the margin. On extracted wires, which carry
coupling capacitance, the router's hold repair also pads endpoints that already meet the
margin, most of them with 0.1 to 0.2 ns in hand. Global routing has no coupling, so it
pads none. The repair stage now repairs only the endpoints under its margin. The option
stands in the tool settings. On the r1 layout that gave 114 buffers in place of 1,222, and
every endpoint stayed at the margin.

Reroute after repair
~~~~~~~~~~~~~~~~~~~~

A detailed routing call ends when its count stops falling. A further call goes on from
the wires. On the failed layout, with 391 violations, a second call closed to 0 in 48 s.
The repair stage now calls the router up to twice more while violations remain and fall.
In r2 and r4 the first call closed, so the added calls did not run.

Router diodes in a channel
~~~~~~~~~~~~~~~~~~~~~~~~~~

In r3 the router cured two antenna violations on ``net1935``, an issue-logic net, with
diodes of its own. It placed them and added them to channel 1's fence, where the long wire
runs, so the floorplan check failed on the routed layout ahead of the repair stage
(``channel 1: 1399 cells, 2 serve no bank of the channel``). The repair stage moved them out,
and the final layout passed. Every detailed routing call now cures antenna violations with
metal bridges alone, an option in the tool settings. On r3's global routes that left 0
violations, 0 antenna faults and no diode of the router's in 102 s, and r4 passes the check
on both routed layouts.

Floorplan check
~~~~~~~~~~~~~~~

At ``05a8f2f`` the check failed on every placed layout, because it wanted each bank within
5 um of the core's middle, while the floorplan moves the column +14.88 um east so that each
end keep-out holds a whole supply strap. Commit ``57c65d6`` allows 25 um. In r4
``make check``, ``make check-bad`` and ``make check_routed`` pass.

Runs
~~~~

=============================  ===================  ===================  ===================
Figure                         before               r2                   r4
=============================  ===================  ===================  ===================
RTL                            ``05a8f2f``          ``05a8f2f``          ``ec81149``
Global route overflow (after)  2 tracks             17 tracks            2 tracks
core_clk, global routes        +0.424 ns            +0.253 ns            +0.129 ns
Hold buffers, global routes    252                  155                  406
Detailed routing               0, 112 s             0, 30 s              0, 90 s
core_clk, routed, extracted    -0.924 ns (4)        -0.119 ns (7)        -0.192 ns (10)
Hold buffers, repair stage     1,278                114                  206
Nets changed by repair         2,986                286                  450
Reroute violations, time       391, 19 s            0, 9.2 s             0, 19.5 s
core_clk, repair stage         -0.407 ns (11)       +0.043 ns            +0.014 ns
Hold, repair stage             stopped              +0.10 / +0.10 ns     +0.10 / +0.10 ns
Final stage                    not reached          0 faults, +0.043 ns  0 faults, +0.014 ns
=============================  ===================  ===================  ===================

Hold is given for the functional and shift modes at the fast corner. Run r1 was r2
without the hold and reroute changes: its repair stage added 1,222 hold buffers and
changed 2,394 nets, and its reroute closed in 3.4 s with the same slacks. Run r3 was r4
without metal-only antenna repair, and its final stage reached +0.015 ns.

In r4 the final stage changed no net and found 0 wiring, DRC and antenna faults. On
extracted wires its slack is +0.014 ns setup (``g_unit[1].u_unit.acc_i[44]``), +0.099 ns
hold in the functional mode (an SRAM data input) and +0.101 ns hold in shift mode, and
every clock group meets setup. No slew or load limit is broken. The channel gates' enable
paths have +0.44 ns or more. On routed wires ahead of the repair stage, the paths that
failed ran through the array units' accumulator adders (-0.192 ns, about 30 levels of
logic) and to channel 0's ``bank_addr`` registers (-0.108 ns), and the repair stage mended
them with three resized cells. In r3 the same address paths had inverters left by repair
driving 0.3 to 0.4 pF at slews up to 2 ns. The r4 run took 4.6 minutes from the floorplan
to the final stage, 90 s of it in detailed routing, and synthesis took about a minute before it.

What is open
~~~~~~~~~~~~

* Setup on the final layout is met by 14 ps only. Repair on global routes ends 0.3 to
  0.4 ns above what the routed wires give on the address and accumulator paths.
* Global routing still ends 2 tracks over the adjusted capacity (r4). Every such edge
  still has free tracks.
* Crosstalk on hold is not analyzed. The padding that is now off covered about 1,000
  endpoints with 0.1 to 0.2 ns in hand.
* Sign-off, the views and the project's other checks were not run on these layouts.
  ``make gds`` ran on r4, and its fill check found no faults (8 minutes).
