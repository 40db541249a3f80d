Runs
====

One row for each run that decided something, in order of time as far as the records and
commit messages tell it. Failed and abandoned runs are listed too. The Record cell links to
the run record, with the run's name from that record after a comma where it has one, or
gives the commit whose message describes the run. WNS is the slow corner setup slack after
detailed placement, with placement parasitics, scan flops, the 5% derates and the clock
uncertainties, unless the cell names another point (global routing, the flow's own figure
on the routed layout, or sign-off). TNS is 0 where the record shows no failing setup
endpoint. Hold, overflow and DRC count only once the tree and the routing exist. Overflow
is in tracks over the adjusted capacity of global routing, and a second figure is the one
after global routing's repairs. Area is that of the standard cells and the SRAMs. A cell
reads "not recorded" where neither the record nor the commit gives the figure, and "n/a"
where the run has no such figure. Decided says what the run settled or why it failed, and
you find the reports and the fixes in the record.

.. list-table::
   :header-rows: 1

   * - Record
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (um2)
     - Decided
   * - `cts_global_route.rst <cts_global_route.rst>`_, first runs
     - clock tree, extracted wires
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - The tree builder's lane trees reached 0.78 ns of insertion against the
       specification's 0.8 ns on an earlier synthesis of 25,565 cells. Each lane tree has
       been built by hand since.
   * - `first_synthesis.rst <first_synthesis.rst>`_, first run
     - synthesis
     - -1.43 (estimate)
     - not recorded
     - n/a
     - n/a
     - n/a
     - 1,930,797
     - The whole design came to 97,712 cells at 24 taps against a placed target near 32,000.
       ``FINAL_TAPS`` went to 16, and the four lanes came to share one demodulator and one
       HB2.
   * - `first_synthesis.rst <first_synthesis.rst>`_, second run
     - synthesis
     - -1.44 (estimate)
     - not recorded
     - n/a
     - n/a
     - n/a
     - 1,834,383
     - The design still had 91,068 cells at 24 taps. This netlist went on to the placement,
       equivalence and tree runs that follow.
   * - `first_placement.rst <first_placement.rst>`_
     - detailed placement
     - +0.721 (core_clk)
     - not recorded
     - not built
     - n/a
     - n/a
     - not recorded
     - The 91,068 cell netlist placed in 1 minute 23 seconds with core_clk met.
   * - `first_placement.rst <first_placement.rst>`_
     - equivalence of the placed netlist, failed
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - The proof failed after 11 minutes at an SRAM write enable, because it required the
       netlist to match values that the RTL leaves open. Those values may now take any
       value.
   * - `cts_global_route.rst <cts_global_route.rst>`_, lead 0.4 ns
     - global route
     - +0.128 (global route)
     - 0
     - +0.10
     - 1,637 tracks on 1,405 edges
     - n/a
     - 2,213,859
     - With the SRAM clock 0.4 ns ahead of the registers, repair on the global routes closed
       core_clk and reset recovery with 1,057 buffers.
   * - `cts_global_route.rst <cts_global_route.rst>`_, lead 0.3 ns
     - global route
     - -0.135 (core_clk, global route)
     - -0.247
     - not recorded
     - not recorded
     - n/a
     - not recorded
     - A 0.3 ns lead gave the channels 0.22 to 0.44 ns and failed two core_clk endpoints,
       and the lead went back to 0.4 ns.
   * - commit ``e604bde``
     - synthesis of the shared units
     - not recorded
     - not recorded
     - n/a
     - n/a
     - n/a
     - not recorded
     - One shared demodulator and HB2 took 5,767 cells, where four copies of each had taken
       35,000, with the clock met by the synthesis estimate. The four lanes now share them.
   * - `first_synthesis.rst <first_synthesis.rst>`_, latest run
     - synthesis
     - -1.02 (estimate)
     - not recorded
     - n/a
     - n/a
     - n/a
     - 1,321,844
     - The design came to 54,451 cells at 16 taps, still 1.7 times the planned 32,000. The
       planned size is corrected, and the outline is derived from this netlist.
   * - `grid_sizing.rst <grid_sizing.rst>`_
     - power grid, failed
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - With Metal5 straps over the standard cell rows the grid generator could not join the
       Metal1 rails between the straps. Those straps were dropped.
   * - `grid_sizing.rst <grid_sizing.rst>`_
     - power grid
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - The estimated static drop stays under 4.2 mV (0.35%), so routing room and the SRAM
       pins set the straps rather than the drop.
   * - `first_placement.rst <first_placement.rst>`_
     - detailed placement
     - +0.361 (core_clk)
     - 0
     - not built
     - n/a
     - n/a
     - 1,527,045
     - The latest netlist placed in about a minute with every path group met and eight
       balanced scan chains, and it proved equivalent to the RTL.
   * - commit ``8d84b25``
     - sign-off, netlist reader stopped
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - The sign-off netlist reader stopped on lockup latch tie cells that had the names of
       their nets. The tie cells now have names of their own.
   * - `first_signoff.rst <first_signoff.rst>`_
     - full sign-off, ten checks missed
     - +0.147 (sign-off, core_clk)
     - not recorded
     - -0.612 (shift, slow)
     - 1,637 tracks, from the layout closure record
     - 0 (router)
     - not recorded
     - Ten checks missed, among them the testbench, the RTL check, crossings, port buffers
       and shift-mode hold, and each led to a fix. The extra DRC rules ran for most of an
       hour and were left out of later runs.
   * - commit ``059cee3``
     - CI, placement and early sign-off
     - not recorded
     - not recorded
     - not built
     - n/a
     - n/a
     - not recorded
     - A clean clone with an empty home ran CI to the end in about 15 minutes, with CI
       setting the kit and flow folders that the environment lacked.
   * - `layout_closure.rst <layout_closure.rst>`_
     - capacitance check, failed
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - A scan output gate beside its chain's tail drove a net across the block to 302.1 fF
       against 300 fF in shift mode. The gates now stand at their pins.
   * - `layout_closure.rst <layout_closure.rst>`_
     - placement, recovery failed
     - not recorded
     - not recorded
     - not built
     - n/a
     - n/a
     - not recorded
     - Setup repair shrank every reset tree buffer to the smallest size, and recovery failed
       by 1.887 ns. The tree buffers are now sized by their loads and kept from resizing.
   * - `layout_closure.rst <layout_closure.rst>`_
     - sign-off, slew check failed
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - Rerouting after the ECO stage stretched a neighbour net from 247 um to 1,038 um, and
       two pins went over the slew limit. The finish stage now repairs slew and load once
       more and reroutes only the changed nets.
   * - `layout_closure.rst <layout_closure.rst>`_
     - finish stage, abandoned
     - -0.199 (flow)
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - A finish stage with 10% margins and up to four rounds moved new neighbours in each
       round and left new violators. It was dropped.
   * - `layout_closure.rst <layout_closure.rst>`_
     - views, full sign-off, SIGNOFF FAIL (record)
     - +0.146 (sign-off)
     - 0
     - +0.131
     - 1,598 tracks on 1,375 edges, 2,484 after repair
     - 0
     - 1,656,145
     - Port buffers, shift-mode hold repair, the reset tree and the frozen outline passed
       every check that applies. Only the record failed, because the run was made without
       ``--record``.
   * - `signoff_pass.rst <signoff_pass.rst>`_
     - full sign-off, SIGNOFF PASS
     - +0.146 (sign-off)
     - 0
     - +0.131
     - 1,598 tracks on 1,375 edges, 2,484 after repair
     - 0
     - 1,656,145
     - The same layout passed all 29 checks with the IR drop fed at 63 points per rail, and
       the run wrote the figures of record.
   * - `closure_at_cause.rst <closure_at_cause.rst>`_
     - clock report of the signed-off layout
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - The SRAM clock pins led their own channel's registers by 0.46 to 0.58 ns, and the
       report had counted each SRAM pin twice. The core tree got a branch per channel, and
       the report now counts every sink.
   * - `closure_at_cause.rst <closure_at_cause.rst>`_
     - timing of the signed-off layout
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - Timing with one input changed at a time traced the flow's distance from sign-off to
       the kit's Liberty, the cut via resistance and the extractor. The flow now keeps the
       LEF's via resistance and reads the constraints again after extraction.
   * - commit ``8fb1633``
     - placement
     - +0.460 (core_clk)
     - not recorded
     - not built
     - n/a
     - n/a
     - not recorded
     - Exclusive fences for the bank cells kept core_clk met at placement (+0.449 ns
       before), and the floorplan check found every bank pin served from inside its channel.
   * - `closure_at_cause.rst <closure_at_cause.rst>`_, run gr1
     - global route
     - not recorded
     - not recorded
     - not recorded
     - 85 tracks, 69 after repair
     - n/a
     - not recorded
     - The register stage and exclusive channels cut overflow from 1,598 tracks to 85. The
       rest sat at the column's south-west corner and the register file fence's edge.
   * - `closure_at_cause.rst <closure_at_cause.rst>`_
     - sign-off
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - Review A2 of its layout found reset buffers fenced in the wrong channel (recovery
       +0.025 ns at sign-off), core_clk skew of 0.623 ns, delay cells outside the fences and
       unrelated repeaters inside them. The fences are now set anew before every
       legalization.
   * - `closure_at_cause.rst <closure_at_cause.rst>`_, run gr2
     - global route
     - not recorded
     - not recorded
     - not recorded
     - 262 tracks, 194 after repair
     - n/a
     - not recorded
     - Routability-driven placement with the register file fence under its pins at half
       density raised overflow to 262 tracks, 140 of them at the fence's east edge.
   * - `closure_at_cause.rst <closure_at_cause.rst>`_, run gr3
     - global route
     - not recorded
     - not recorded
     - not recorded
     - 91 tracks, 25 after repair
     - n/a
     - not recorded
     - A fence along the strip with a three-row band under it, 20 um corner keep-outs and
       the LEF via resistance left 91 tracks at the fence edges and the south-west corner.
   * - `closure_at_cause.rst <closure_at_cause.rst>`_, run gr4
     - global route
     - not recorded
     - not recorded
     - not recorded
     - 119 tracks, 109 after repair
     - n/a
     - not recorded
     - 40 um corners and the band on the fence's east side left 119 tracks, 77 of them at
       the fence's south edge. With gr2 it showed that a fence at half density crowds its
       edges.
   * - `closure_at_cause.rst <closure_at_cause.rst>`_, run x1
     - global route
     - not recorded
     - not recorded
     - not recorded
     - 60 tracks, 60 after repair
     - n/a
     - not recorded
     - 20 um halos round the column without corner keep-outs left 60 tracks at the fence's
       south edge and the south-west corner. It ran on 4 threads.
   * - `closure_at_cause.rst <closure_at_cause.rst>`_, run x3
     - global route
     - not recorded
     - not recorded
     - not recorded
     - 84 tracks, 36 after repair
     - n/a
     - not recorded
     - Without the register file fence 84 tracks remained, at the south-east corner and the
       east mouths. It ran on 4 threads.
   * - `closure_at_cause.rst <closure_at_cause.rst>`_, run x4
     - global route
     - not recorded
     - not recorded
     - not recorded
     - 64 tracks, 11 after repair
     - n/a
     - not recorded
     - The register file fence at 30% density left 64 tracks, 11 after repair, at the
       south-west corner and the east mouths. It ran on 4 threads.
   * - `closure_at_cause.rst <closure_at_cause.rst>`_, run gr7
     - global route
     - not recorded
     - not recorded
     - not recorded
     - 57 tracks, 29 after repair
     - n/a
     - not recorded
     - The x4 configuration on 8 threads left 57 tracks, 29 after repair, and it was kept.
   * - `closure_at_cause.rst <closure_at_cause.rst>`_, run x5
     - global route
     - not recorded
     - not recorded
     - not recorded
     - 58 tracks, 26 after repair
     - n/a
     - not recorded
     - Swapping I and Q on odd banks in the RTL left 58 tracks at the column's south edge.
       The RTL change was not kept.
   * - `closure_at_cause.rst <closure_at_cause.rst>`_, run x6
     - global route
     - not recorded
     - not recorded
     - not recorded
     - 158 tracks, 239 after repair
     - n/a
     - not recorded
     - 30% partial blockages north and south of the column raised overflow to 158 tracks,
       239 after repair, all round the column.
   * - `closure_at_cause.rst <closure_at_cause.rst>`_, run 10
     - detailed routing
     - +0.125 (flow, routed, ahead of the ECO stage)
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - With the earlier core tree the flow's own core_clk figure ahead of the ECO stage was
       met, which the new tree later lost.
   * - commit ``29d78eb``
     - detailed routing
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - The core tree with a branch per SRAM channel gave a routed skew of 0.470 ns slow and
       0.196 ns fast, from 0.584 and 0.235 ns.
   * - `closure_at_cause.rst <closure_at_cause.rst>`_
     - sign-off, failed (netlist)
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - A bank's tie cell and its net had the same name, which stopped the netlist reader.
       The tie cells and their nets are now named apart.
   * - `closure_at_cause.rst <closure_at_cause.rst>`_, run final2
     - sign-off, failed (crossings, clocks)
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - A lane's chain segment ended on a reset synchronizer's first stage, and shift-mode
       port skew reached 1.265 ns against 1.2 ns. The stitch now keeps first stages off
       segment ends, and the lane registers are listed as clocked apart.
   * - commit ``888f292``
     - sign-off clock check
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - With the 268 lane registers listed as clocked apart, the clock check passed on the
       layout that had failed it.
   * - `closure_at_cause.rst <closure_at_cause.rst>`_, run final4
     - full sign-off from an empty build, SIGNOFF PASS
     - +0.284 (sign-off)
     - 0
     - +0.077 (func, fast)
     - 32 tracks, 33 after repair
     - 0
     - 1,700,592
     - Every check passed at ``888f292``, with overflow and the flow's figure ahead of the
       ECO stage (-0.095 ns) still open. This run is the reference.
   * - `closure_at_cause.rst <closure_at_cause.rst>`_, run x7
     - detailed routing, from the tree stage
     - -0.025 (flow, routed), +0.342 (global route)
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - Setup repair with a 0.3 ns margin at global routing left the routed figure below
       zero. It was not kept.
   * - `closure_at_cause.rst <closure_at_cause.rst>`_, run x8
     - detailed routing, from the tree stage
     - -0.079 (flow, routed), +0.404 (global route)
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - A 0.75 ns slew limit for repair on top of x7 left the routed figure below zero. It
       was not kept.
   * - `closure_at_cause.rst <closure_at_cause.rst>`_
     - DRC with the kit's extra rules
     - n/a
     - n/a
     - n/a
     - n/a
     - 0 (extra rules included)
     - n/a
     - Every part of the deck found no violation on the layout of final4 in 64 minutes.
       Density was not checked.
   * - commit ``d4c60e8``
     - hand-off views read back
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - The resolved constraints named the slow library for the driving cell, which a session
       with the fast corner alone could not read. They name the cell alone, and the views
       are now read back whenever they are made.
   * - `release.rst <release.rst>`_, run rel1
     - release run from a clean clone, views read back, SIGNOFF PASS under the release bars
     - +0.284 (sign-off)
     - 0.000
     - +0.077 (func, fast)
     - 32 tracks
     - 0
     - 1,700,592
     - Release 1.0. The layout equals that of final4, every view reads back clean, and
       nothing is open.
   * - `clock_gating.rst <clock_gating.rst>`_
     - register activity of release 1.0
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - Register clock pins and the clock tree drew 115.8 of 152.8 mW. The gates were chosen
       from the groups' enables and sizes.
   * - `clock_gating.rst <clock_gating.rst>`_, run trial1
     - clock tree stage, 4 threads
     - not recorded
     - not recorded
     - not recorded
     - n/a
     - n/a
     - not recorded
     - Gates driving their leaves directly gave subtrees of up to 1.8 ns, and the tree
       builder pushed the latest register to 4.03 ns. Each gate of more than 8 registers
       now drives one sg13g2_buf_16.
   * - `clock_gating.rst <clock_gating.rst>`_, run trial2
     - clock tree stage, 4 threads
     - -0.357 (tree stage)
     - -2.084 (tree stage)
     - not recorded
     - n/a
     - n/a
     - not recorded
     - Mean arrival 1.82 ns, but recovery -0.994 ns: the placement stage's reset tree took
       the wrong net behind the synchronizer's test-mode gate.
   * - `clock_gating.rst <clock_gating.rst>`_, run trial3
     - clock tree stage, 4 threads
     - not recorded
     - not recorded
     - not recorded
     - n/a
     - n/a
     - not recorded
     - Picking the net with the most sinks still found the wrong one. The reset net is now
       the one within three cells that reaches the most reset pins.
   * - `clock_gating.rst <clock_gating.rst>`_, run trial4
     - clock tree stage, 4 threads
     - +0.190 (tree stage)
     - 0
     - not recorded
     - n/a
     - n/a
     - not recorded
     - Recovery +1.003 ns. The channels' ungated registers came 0.7 ns ahead of their gated
       neighbours, and the builder's skew was 0.637 ns.
   * - `clock_gating.rst <clock_gating.rst>`_, run trial5
     - clock tree stage, 4 threads
     - +0.196 (tree stage)
     - 0
     - not recorded
     - n/a
     - n/a
     - not recorded
     - With the ungated channel registers behind a balance buffer, the builder's skew fell
       to 0.215 ns. This plan was kept.
   * - `clock_gating.rst <clock_gating.rst>`_, run gating1
     - full flow and sign-off, 8 threads, SIGNOFF FAIL on the record alone
     - +0.247 (sign-off)
     - 0
     - +0.028 (func, fast)
     - 29 tracks, 24 after repair
     - 0
     - 1,695,748
     - Release 1.1's layout: 101.61 mW, clock targets met with the gates, the flow's
       routed figure ahead of the ECO stage +0.097 ns. The views check and the power
       check first stopped on a net named like a cell, fixed from the tree stage.
   * - `clock_gating.rst <clock_gating.rst>`_, run gating2
     - sign-off with ``--record`` on the layout of gating1
     - +0.247 (sign-off)
     - 0
     - +0.028 (func, fast)
     - 29 tracks, 24 after repair
     - 0
     - 1,695,748
     - Recorded the moved figures (power, synthesized cells, wire length).
   * - `release_1v1.rst <release_1v1.rst>`_, run rel2
     - release run from a clean clone, views read back, SIGNOFF PASS under the release bars
     - +0.247 (sign-off)
     - 0
     - +0.028 (func, fast)
     - 29 tracks, 24 after repair
     - 0
     - 1,695,748
     - Release 1.1. The layout equals that of gating1, every view reads back clean, the
       power goal passes at 101.61 mW, and nothing is open.
   * - `eco_constant_registers.rst <eco_constant_registers.rst>`_, run eco1
     - first patch (243 registers), ECO and whole sign-off, SIGNOFF FAIL on frozen and record
     - +0.246 (sign-off)
     - 0
     - +0.051 (func, fast)
     - 29 tracks, 24 after repair (released layout)
     - 0
     - not recorded
     - The ECO's flow works on the released database; power 99.95 mW. Frozen failed on a
       resized and moved hold buffer and on tie cells that the ECO made and swept.
   * - `eco_constant_registers.rst <eco_constant_registers.rst>`_, run eco2
     - ECO edit, stopped
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - The second patch removes AXI-domain flops ahead of a lockup latch, on which the edit
       stopped. Removed flops now leave the chain heads too.
   * - `eco_constant_registers.rst <eco_constant_registers.rst>`_, run eco3
     - second patch (394 registers), ECO to the final layout, review
     - +0.089 (flow)
     - 0
     - +0.03 (flow)
     - as eco1
     - 0
     - not recorded
     - 624 cells removed. The review found the scan input buffers swept, logic left behind
       the tie cells, a resized cell moved and 273 constant bits kept without cause.
   * - `eco_constant_registers.rst <eco_constant_registers.rst>`_, run eco4
     - constants carried through, port buffers kept, released cells held in repair
     - +0.077 (flow)
     - 0
     - +0.03 (flow)
     - as eco1
     - 0
     - not recorded
     - 902 cells removed and none moved or resized; sign-off's equiv passed.
   * - `eco_constant_registers.rst <eco_constant_registers.rst>`_, run eco5
     - third patch (667 registers), ECO, views and whole sign-off with ``--record``
     - +0.250 (sign-off)
     - 0
     - +0.051 (func, fast)
     - as eco1
     - 0
     - 1,649,107
     - Release 1.2's layout: 97.87 mW, 1,399 cells removed. Frozen failed only on three
       ECO-made names in its except list and then passed on the same layout.
   * - `release_1v2.rst <release_1v2.rst>`_, extra DRC rules
     - the kit's extra DRC rules on the layout of run eco5
     - n/a
     - n/a
     - n/a
     - n/a
     - 0
     - 1,649,107
     - All 862 rules passed with no marker in 68 minutes on one core, the first run of
       the extra rules since release 1.0's layout.
   * - `release_1v2.rst <release_1v2.rst>`_, first attempt at ``d87979c``
     - release run from a clean clone, cut off in the project's own checks
     - +0.250 (sign-off)
     - 0
     - +0.051 (func, fast)
     - 29 tracks, 24 after repair
     - 0
     - 1,649,107
     - Its sign-off passed under the release bars with every figure as run eco5's, but
       the machine shut down during the own checks and its logs were lost, so the run was
       made again as rel3.
   * - `release_1v2.rst <release_1v2.rst>`_, run rel3
     - release run from a clean clone, views read back, SIGNOFF PASS under the release bars
     - +0.250 (sign-off)
     - 0
     - +0.051 (func, fast)
     - 29 tracks, 24 after repair
     - 0
     - 1,649,107
     - Release 1.2, at ``3305d07`` in 55 minutes: SIGNOFF PASS under the release bars
       with nothing open, every view read back, every own check and failing case as
       it must be, and the ECO's final DEF as eco5's.
   * - `eco_canceller_axi_reset.rst <eco_canceller_axi_reset.rst>`_, run c1
     - release 1.3 ECO, timing repair on the edited layout
     - -2.887 (flow, routed)
     - -57.635
     - not recorded
     - n/a
     - 0
     - not recorded
     - The correction computed between the NCO's registers and the released angle
       subtraction missed the core period at the 30 angle registers, and repair could not
       mend it (E4). The centre phase is registered since.
   * - `eco_canceller_axi_reset.rst <eco_canceller_axi_reset.rst>`_, run c2
     - release 1.3 ECO with the centre phase registered, final layout
     - +0.055 (flow, routed)
     - 0
     - +0.03 (flow)
     - n/a
     - 0
     - not recorded
     - Mapped against a 2.6 ns input delay in place of 1.2 ns, the module met the core
       period once placed (815 cells in place of 752).
   * - `eco_canceller_axi_reset.rst <eco_canceller_axi_reset.rst>`_, run c3
     - sign-off logic and timing groups on run c2's layout
     - passed (sign-off)
     - 0
     - passed (sign-off)
     - n/a
     - n/a
     - not recorded
     - Three faults: 10 core leaf buffers over the fanout limit with the new registers
       (E5), the false path to the valid ports matching no path (E6), and 53 registers
       undecided in the equivalence check (E7). Frozen, crossings and slack passed.
   * - `eco_canceller_axi_reset.rst <eco_canceller_axi_reset.rst>`_, run c4
     - release 1.3 ECO with its own leaf buffers, final layout
     - +0.090 (flow, routed)
     - 0
     - +0.06 (flow)
     - n/a
     - 0
     - not recorded
     - Four new leaf buffers on parents with room, within 16 ps of their siblings. The
       equivalence check then could not read the netlist, since each buffer had the name
       of its net, and the buffers were renamed.
   * - `eco_canceller_axi_reset.rst <eco_canceller_axi_reset.rst>`_, run c5
     - sign-off equivalence with four times the time-outs
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - The array's registers were proved, and 24 of the 32 centre phase registers stayed
       undecided against a second mapping of the module, so the synthesis of the copy now
       links the module's own netlist.
   * - `eco_canceller_axi_reset.rst <eco_canceller_axi_reset.rst>`_, run c6
     - sign-off logic, timing and layout groups on the final layout
     - +0.250 (sign-off)
     - 0
     - +0.086 (func, fast)
     - n/a
     - n/a
     - 1,659,699
     - 21 checks passed, equivalence in 64 s. The function and deck groups were left to
       the next run.
   * - `eco_canceller_axi_reset.rst <eco_canceller_axi_reset.rst>`_, first record attempt
     - whole sign-off with --record, stopped
     - passed (sign-off)
     - 0
     - passed (sign-off)
     - n/a
     - n/a
     - 1,659,699
     - The bench came from the project root, release 1.2's testbench, so lms and
       lms_tracking failed. The copy's design file now names its own testbench, data and
       model.
   * - `eco_canceller_axi_reset.rst <eco_canceller_axi_reset.rst>`_, run v13rec
     - whole sign-off with --record
     - +0.250 (sign-off)
     - 0
     - +0.086 (func, fast)
     - n/a
     - 0
     - 1,659,699
     - SIGNOFF PASS chubut_ddc_1v3, 30 passed, goals 8 of 8, frozen (876 cells added, none
       removed, moved or resized), figures written to signoff.csv.
   * - `release_1v3.rst <release_1v3.rst>`_, extra DRC rules
     - sign-off DRC with the kit's extra rules on release 1.3's layout
     - n/a
     - n/a
     - n/a
     - n/a
     - 0
     - 1,659,699
     - Passed with no violation in 79 minutes on one core.
   * - `release_1v3.rst <release_1v3.rst>`_, run rel4
     - release run from a clean clone, views read back, SIGNOFF PASS under the release bars
     - +0.250 (sign-off)
     - 0
     - +0.086 (func, fast)
     - 29 tracks, 24 after repair
     - 0
     - 1,659,699
     - Release 1.3, at ``aa9882b`` in 107 minutes: SIGNOFF PASS under the release bars
       with nothing open, every view read back, every own check and failing case as it
       must be, and all three layouts' final DEFs as recorded.
   * - `rebuild_1v3.rst <rebuild_1v3.rst>`_, run rebuild13
     - release 1.3 rebuilt from its commit c8f4e12 in a worktree, its own sign-off
     - +0.250 (sign-off)
     - 0
     - +0.086 (func, fast)
     - 29 tracks, 24 after repair
     - 0
     - 1,659,699
     - ``make release-1v3``: SIGNOFF PASS chubut_ddc_1v3 and all three final DEFs hashed
       as recorded, in 106 minutes.
   * - `area_recovery_2v0.rst <area_recovery_2v0.rst>`_
     - unit synthesis and lockstep of each area change
     - -0.91 (synthesis estimate)
     - not recorded
     - n/a
     - n/a
     - n/a
     - 926,753 (synthesis, standard cells with scan flops, no SRAMs)
     - Release 2.0's sources came to 1,943 registers and 162,696 um2 less than release
       1.3's, under the 958,490 um2 target, with every output unchanged in all twelve
       lockstep runs.
   * - `layout_2v0.rst <layout_2v0.rst>`_, floorplan runs
     - global routing, release 1.3's RTL in the provisional 338-row core
     - +0.324 (global routing)
     - 0
     - +0.03
     - 52 tracks, 41 after repair
     - not run
     - not recorded
     - The new floorplan and grid fit release 1.3's cells at 57% with setup met; the
       core reset tree needed holding from repair.
   * - `layout_2v0.rst <layout_2v0.rst>`_, closure runs
     - global routing, area-recovered RTL in the provisional core
     - +0.143 (global routing)
     - 0
     - +0.10
     - 508 tracks, 353 after repair, down to 3 and 0
     - not run
     - not recorded
     - The write-port logic outside the channel fences and the register file's logic
       outside its fence caused the overflow; fences, ties, repeaters, the scan enable
       tree and TopMetal1's capacity cured it.
   * - `layout_2v0.rst <layout_2v0.rst>`_, run main1
     - repair on the routed layout, failed
     - -0.924 (routed, extracted)
     - -1.546
     - +0.10
     - 7 tracks, 2 after repair
     - 391 after the repair stage's reroute
     - not recorded
     - The freeze layout routed clean, but setup missed at the channel gate enables and
       the repair stage's 1,278 hold buffers left violations over bank 0.
   * - `layout_2v0.rst <layout_2v0.rst>`_, runs r1 to r4
     - final stage of the freeze layout in a copy of the build
     - +0.014 (flow, routed)
     - 0
     - +0.099 (func, fast)
     - 2 tracks after repair (r4)
     - 0
     - not recorded
     - The channel gates' enable logic joins the channel fences, hold repair on the
       routed layout pads only failing ends and antennas are bridged: the final stage
       has no routing, DRC or antenna fault.
   * - `signoff_2v0.rst <signoff_2v0.rst>`_, run sig1
     - whole sign-off with --record on run r4's layout, failed
     - +0.315 (sign-off)
     - 0
     - +0.098 (func, fast)
     - 2 tracks after repair
     - 0
     - 1,472,163
     - SIGNOFF FAIL on the clock slew of three registers on a gate leaf that spanned
       the core (161.69 ps against 150 ps at the typical corner).
   * - `signoff_2v0.rst <signoff_2v0.rst>`_, run sig2
     - whole sign-off with --record on the freeze layout with the widest-gap cut
     - +0.354 (sign-off)
     - 0
     - +0.105 (func and shift, fast)
     - 48 tracks after repair
     - 0
     - 1,475,336
     - SIGNOFF PASS chubut_ddc, 29 passed, goals 9 of 9, power 84.47 mW, figures written
       to signoff.csv.
   * - `port_faults_2v0.rst <port_faults_2v0.rst>`_, run lay1
     - flow from synthesis of the mended RTL to the views, sign-off's logic, layout,
       timing and deck checks
     - +0.198 (sign-off)
     - 0
     - +0.110 (sign-off)
     - 12 tracks after repair
     - 0
     - about 1,465,300
     - Clock slew 187.01 ps against 150 ps at the typical corner on a leaf of the NCO's
       sample gate with two registers 820 um from the other six: the subtree cut now
       also splits any gap of more than 200 um.
   * - `port_faults_2v0.rst <port_faults_2v0.rst>`_, run lay2
     - flow from the clock tree with the new cut, sign-off's slack, clock and
       electrical checks
     - -0.056 (sign-off)
     - -0.056
     - +0.105 (sign-off)
     - 0 after repair
     - 0
     - not recorded
     - The final stage's slew repair put three buffers on the core reset tree, which
       feeds HB2's gate enable: the final stage now repairs setup after it.
   * - `port_faults_2v0.rst <port_faults_2v0.rst>`_, run sig3
     - whole sign-off with --record on the final layout, stopped
     - not recorded
     - not recorded
     - not recorded
     - 0 after repair
     - not recorded
     - not recorded
     - Sign-off's design check allows twelve testbench runs and the bench had fifteen:
       the new tests moved into the lms and resync runs.
   * - `port_faults_2v0.rst <port_faults_2v0.rst>`_, run sig4
     - whole sign-off with --record on the layout of the mended RTL
     - +0.087 (sign-off)
     - 0
     - +0.105 (shift, fast)
     - 0 after repair
     - 0
     - 1,465,883
     - SIGNOFF PASS chubut_ddc, 29 passed, goals 9 of 9, power 82.93 mW, figures written
       to signoff.csv.
   * - `lane_references_2v0.rst <lane_references_2v0.rst>`_, run lay3
     - flow from synthesis of the per-lane quarter counts, stopped at the scan stitch
     - +0.379 (global placement)
     - 0
     - n/a
     - n/a
     - n/a
     - not recorded
     - Chain 2 ended on a synchronizer's first stage: the stitch now moves a segment's
       last flop that is no first stage to its end.
   * - `lane_references_2v0.rst <lane_references_2v0.rst>`_, run lay4
     - flow to the ECO stage, stopped
     - -0.287 (detailed routing, flow)
     - -9.279
     - not recorded
     - not recorded
     - 523 after the ECO's routing
     - not recorded
     - The ECO's repair changed 436 nets, its routing did not converge and extraction
       found 172 nets touching other nets: replaced by the offset mend's netlist.
   * - `lane_references_2v0.rst <lane_references_2v0.rst>`_, run lay5
     - flow from synthesis of the per-lane quarter counts and offsets to the views
     - +0.268 (sign-off)
     - 0
     - +0.094 (sign-off)
     - 45 tracks after repair
     - 0
     - about 1,474,300
     - Sign-off's slack and electrical checks pass on the layout; the flow's timer reads
       +0.054 ns at the end.
   * - `lane_references_2v0.rst <lane_references_2v0.rst>`_, run sig5
     - whole sign-off with --record on run lay5's layout
     - +0.268 (sign-off)
     - 0
     - +0.094 (sign-off)
     - 45 tracks after repair
     - 0
     - about 1,474,300
     - SIGNOFF FAIL on mutants alone, 25 of 30 caught against 85%: a test of test mode
       followed. The own checks then passed, each failing case as it must.
   * - `lane_references_2v0.rst <lane_references_2v0.rst>`_, run mut1
     - sign-off's bench, coverage and mutants with the test mode test
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - Mutants passed; the bench failed because scan_clk had no period in design.json
       and the test ran it at 13.7 ns: it now runs at 40 ns.
   * - `lane_references_2v0.rst <lane_references_2v0.rst>`_, run sig6
     - whole sign-off with --record on run lay5's layout
     - +0.268 (sign-off)
     - 0
     - +0.094 (sign-off)
     - 45 tracks after repair
     - 0
     - about 1,474,300
     - SIGNOFF PASS chubut_ddc, 29 passed, goals 9 of 9, power 83.21 mW, figures written
       to signoff.csv; every own check passed and each failing case failed.
   * - `spur_step_2v0.rst <spur_step_2v0.rst>`_, run lay6
     - flow from synthesis of the signed spur step to the final layout
     - +0.370 (sign-off)
     - 0
     - +0.110 (sign-off)
     - 32 tracks after repair
     - 0
     - not recorded
     - Sign-off's electrical check failed on rst_n, whose lane reset synchronizers setup
       repair had put on the port: rst_n now gets a buffer that no repair may remove. A
       first try of that marked nothing and failed the same way.
   * - `spur_step_2v0.rst <spur_step_2v0.rst>`_, run lay7
     - flow from placement with the rst_n buffer to the views
     - +0.372 (sign-off)
     - 0
     - +0.103 (sign-off)
     - 23 tracks after repair
     - 0
     - about 1,476,200
     - Sign-off's slack and electrical checks pass; the flow's timer reads +0.065 ns at the
       end.
   * - `spur_step_2v0.rst <spur_step_2v0.rst>`_, run sig7
     - whole sign-off with --record on run lay7's layout
     - +0.372 (sign-off)
     - 0
     - +0.103 (sign-off)
     - 23 tracks after repair
     - 0
     - about 1,476,200
     - SIGNOFF PASS chubut_ddc, 29 passed, goals 9 of 9, power 83.96 mW, figures written
       to signoff.csv; every own check passed and each failing case failed, the lockstep
       and the lms run on a faulty canceller beside it.
