Integration notes
=================

These notes tell you what you need to place, route, power and time
Chubut-DDC on a chip, and what the block expects from you in return. The
ports are specified in the :doc:`interface` document and the design in the
:doc:`specification`.

Release 2.0 is a new layout of the block on a smaller outline. It holds the
changes of releases 1.2 and 1.3 in its sources, and it recovers standard-cell
area in the RTL with every output equal to release 1.3's on every cycle, as
the opening section of the :doc:`specification` describes. The interface, the
register map and the latency do not change. It is not a drop-in replacement
for release 1.3, because the outline, the pin positions and the heights of
your TopMetal2 straps change, and `Changes in release 2.0`_ lists what that
means for you.

Every figure of release 2.0 comes from its final layout, through the
read-back check of its views, its clock report and its sign-off run. The
clock report counts the gated sinks of both trees together and names the
latest gated sink of each tree, so the gate table gives those figures.
Budgets, constraints and rules of the specification hold as given, and
figures of an earlier release name that release.

Hand-off views
--------------

``make views`` builds every view from the final layout, and ``make signoff``
builds them before it runs sign-off. The views are built, never committed.
You find them in ``build/chubut_ddc/views``.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Content
   * - ``chubut_ddc.gds``
     - Layout of the filled block with the SRAM macros' layout merged in.
   * - ``chubut_ddc.lef``
     - Abstract with every signal pin, the TopMetal1 supply straps as pins,
       antenna areas on each pin, and obstructions over the whole block on
       every signal layer from Metal1 to TopMetal1.
   * - ``chubut_ddc_slow.lib``, ``chubut_ddc_fast.lib``
     - Timing models of the ``func`` mode at the slow corner (1.08 V, 125 C)
       and the fast corner (1.32 V, -40 C), each written in a session with
       only its own corner loaded.
   * - ``chubut_ddc_shift_slow.lib``, ``chubut_ddc_shift_fast.lib``
     - Timing models of the ``shift`` mode at the same two corners, written
       in the same way.
   * - ``chubut_ddc.v``
     - Netlist of the routed block without fill cells.
   * - ``chubut_ddc_slow.spef``, ``chubut_ddc_fast.spef``
     - Parasitics of the routed block, with capacitance scaled by 1.12 for the
       slow corner and 0.88 for the fast one.
   * - ``chubut_ddc_func.sdc``, ``chubut_ddc_shift.sdc``
     - The constraints of each mode, resolved on the routed block, so that
       every port budget names its reference register and no script is
       needed to read them.

``make views`` reads each view back before it succeeds, each check in a
session of its own, and fails on any error, warning or unmatched name. The
table gives what the views check of the final layout read.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Result
   * - Abstract in the router
     - The LEF and the slow model are read into a chip 60 um larger than the
       block on each side. Its 212 signal pins sit on the sides that the
       specification gives, on Metal2 and Metal3, and its 40 supply straps on
       TopMetal1. No shape of the abstract is on TopMetal2. Every pin is
       routed to a port on the chip's edge with no violation.
   * - Constraints on the netlist
     - Each mode's resolved constraints on the netlist, with each corner's
       parasitics. ``func`` reads +0.078 ns of setup at the slow corner and
       +0.098 ns of hold at the fast corner. ``shift`` reads +17.786 ns and
       +0.085 ns.
   * - Models against the block
     - Each model is timed in the chip and compared with the flat block at
       every port, both against the clock pins. A model fails the check if
       it is more than 10 ps optimistic at any port. The ``func`` models make
       374 port checks per corner and the ``shift`` models 390. None is
       optimistic. The worst pessimism is 11 ps at the slow corner and 8 ps
       at the fast one in both modes, apart from ``s_axi_aresetn``, which
       `Timing models`_ explains.

``make views_check_bad`` runs the same checks on damaged copies of the views
and passes only when each of them fails.

The constraints and the models come from the flow's own extraction and its
copy of the cells' Liberty, which is more pessimistic than sign-off's. On the
final layout the flow reads +0.078 ns of setup where sign-off reads
+0.354 ns, and +0.098 ns of hold where sign-off reads +0.105 ns. The
Closure at the cause run record gives the reasons for the difference.

Timing models
~~~~~~~~~~~~~

The views hold models of both modes at both corners. The ``func`` models
hold no arc at ``scan_out``, which ``test_mode`` holds at 0, and no model
holds an arc at ``s_axi_bresp[0]``, ``s_axi_rresp[0]`` and
``s_axi_rresp[1]``, which tie cells hold at 0. ``rst_n`` is not compared,
as the `Port timing`_ section explains.

The ``func`` models are pessimistic at ``s_axi_aresetn``. The cause was
traced on release 1.3's views, whose models gave its setup check 0.224 ns
less slack than the flat block at the slow corner and 0.065 ns less at the
fast one. In the flat block the worst setup path from ``s_axi_aresetn`` ends
at the D pin of the first flop of the AXI reset synchronizer, with 7.18 ns of
slack at the slow corner. The block's constraints declare a false path from
``s_axi_aresetn`` to the RESET_B pins of the two AXI response port copies
(``u_regs.s_axi_bvalid*`` and ``u_regs.s_axi_rvalid*``). Their recovery
check runs through the OR of ``s_axi_aresetn`` and ``test_mode`` and a
buffer, with 6.96 ns of slack. The model writer does not carry an exception
that ends on internal pins into the model, so it folds that recovery check
into the port's setup arc. The model is therefore pessimistic by the
difference between the two checks and never optimistic, and you can keep it
as it is.

Release 2.0's models are pessimistic at the same port for the same false
path, in the hold arc instead. The removal check of the two port copies,
which the block excludes, is folded into the port's hold arc. The models
give the port's hold check 0.071 ns less slack than the flat block at the
slow corner (-0.996 ns against -0.925 ns) and 0.047 ns less at the fast one
(-0.458 ns against -0.410 ns). The copies' recovery check now has 7.25 ns of
slack, more than the synchronizer's setup path with 7.045 ns at the slow
corner, so the setup arc equals the flat block's at both corners.

Placement and pins
------------------

Place the block without rotation or mirroring, because its pin sides follow
the data flow. The ADC lanes, the clocks, ``rst_n`` and ``sync`` are on the
west edge, the east output on the east edge, AXI4-Lite on the north edge and
the test pins on the south edge. The block measures 2,043.36 um by 1,285.20 um
(2,626,126 um2), within the die of at most 2,700,000 um2 that the Floorplan
section of the :doc:`specification` sets. Positions count from its south-west
corner. Each group of pins is placed from the core outline by the rule in the
Pins section of the specification, so the pins keep the edges and the order of
release 1.3 and move with the outline.

Signal pins on the west and east edges are on Metal3 and those on the north
and south edges on Metal2, each 0.72 um deep and 0.20 um wide at the edge.
Their centres lie on multiples of 0.42 um in y and 0.48 um in x from the
block's origin, the track pitches that the block is routed on. Place the
origin on a multiple of 3.36 um in both directions, so that every pin lies
on your tracks. The read-back check places the block 60 um in from its
chip's edges, off that grid, and routes every pin with no violation all the
same.
The pin table below is generated from the views check of the final layout.

.. include:: integration_pins.inc

Power and TopMetal2
-------------------

The block's supply pins are its TopMetal1 straps, which run north to south
over the full height of the core. They are 4 um wide in VDD and VSS pairs at
a pitch of 100 um, with the VSS straps 25 um and the VDD straps 75 um east of
the core's west edge and every 100 um from there. Signals inside the block
route on Metal1 to TopMetal1, so TopMetal2 is free over the whole block and
belongs to you. You must also fill it, as `Fill and density`_ explains. The
SRAMs' ``VDDARRAY!`` pins are tied to VDD inside the block. There is one
supply, 1.2 V nominal.

Your TopMetal2 straps run west to east over the block and join its TopMetal1
straps through vias where they cross. The sign-off IR analysis takes your
straps to cross the block at three heights, one across the middle of each
third of the die's height, rounded to whole microns. It feeds each rail only
at those crossings, on every TopMetal1 strap of that rail.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Assumption or result
     - VDD
     - VSS
   * - TopMetal1 straps
     - 20, at x = 86.52 to 1,986.52 um
     - 20, at x = 36.52 to 1,936.52 um
   * - TopMetal2 strap heights (um from the south edge)
     - 214, 643, 1,071
     - 214, 643, 1,071
   * - Feed points
     - 60
     - 60
   * - Worst static drop on the workload, typical corner
     - 1.54 mV (0.128%)
     - 1.96 mV (0.163%)
   * - Where
     - (619.68, 370.02) um
     - (1446.68, 321.05) um
   * - The specification's limit
     - 3%
     - 3%

The limit of 3% per rail applies from the block's TopMetal1 pins, so the
drop in your grid up to those pins adds to it. Place your TopMetal2 straps
at these heights, or rerun the block's IR analysis with the feed points that
your grid gives.

Fill and density
----------------

The block comes filled. Its layout holds metal fill on Metal1 to TopMetal1,
and active and poly fill. The abstract obstructs every signal layer from
Metal1 to TopMetal1 over the whole block, so your fill cannot enter it on
those layers. Density is checked with the kit's density rules once per
release, at the release, by ``make density-2v0``. It has not been run on
release 2.0's GDS yet, so these notes give no density figure for it.

The block has no TopMetal2, so it cannot meet the kit's TopMetal2 density
rule (TM2.c, at least 25%). You must fill TopMetal2 over the block, so that
your straps and your fill there meet that rule.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 16 16 68

   * - Clock
     - Frequency
     - What you must provide
   * - ``core_clk``
     - 146.0 MHz
     - From the clock block on the west side.
   * - ``axi_clk``
     - 73.0 MHz
     - ``core_clk`` divided by two in the same clock block, with rising
       edges aligned with those of ``core_clk`` at the block's pins.
   * - ``lane0_clk`` to ``lane3_clk``
     - 73.0 MHz
     - Each ADC's own sample clock, from the same reference as ``core_clk``,
       with any phase. Each must run continuously, because the block reports
       a lane whose write pointer stops.
   * - ``scan_clk``
     - 25 MHz
     - From the test port on the south side, for scan shift only.

The insertion delay of each tree, from the clock pin to the clock pins of its
registers, latches and SRAMs, is what you balance your own tree against. The
Liberty models carry the insertion as clock tree path arcs, which the timer
uses once your clocks are propagated. With ideal clocks it takes that
insertion off every arc of the model, so time the block with propagated
clocks.

.. list-table::
   :header-rows: 1
   :widths: 20 8 18 18 18 18

   * - Clock
     - Sinks
     - Slow, min to max (ns)
     - Slow, mean (ns)
     - Fast, min to max (ns)
     - Fast, mean (ns)
   * - ``core_clk``
     - 8,162
     - 1.645 to 2.133
     - 1.986
     - 0.694 to 0.911
     - 0.847
   * - ``axi_clk``
     - 284
     - 1.548 to 1.799
     - 1.648
     - 0.638 to 0.740
     - 0.676
   * - ``lane0_clk``
     - 66
     - 0.589 to 0.615
     - 0.610
     - 0.249 to 0.262
     - 0.259
   * - ``lane1_clk``
     - 66
     - 0.594 to 0.621
     - 0.616
     - 0.251 to 0.263
     - 0.261
   * - ``lane2_clk``
     - 66
     - 0.604 to 0.630
     - 0.624
     - 0.255 to 0.268
     - 0.264
   * - ``lane3_clk``
     - 66
     - 0.608 to 0.630
     - 0.627
     - 0.258 to 0.266
     - 0.265

The earliest ``core_clk`` sinks are the SRAMs' clock pins, which the tree
clocks ahead of the registers that capture their read data, by 0.422 to
0.429 ns at the slow corner and 0.183 to 0.186 ns at the fast one.
``axi_clk``'s registers sit 0.339 ns from ``core_clk``'s mean at the slow
corner, against the specification's limit of 0.6 ns.

Most registers of the data path and the register file are clocked through
one of 103 integrated clock gates (``sg13g2_slgcp_1``). The gates sit inside
the ``core_clk`` and ``axi_clk`` trees, and their sinks are counted in the
insertion delays above. Together they clock 5,829 of the block's 8,710
clock sinks. The lane clocks have no gates.

.. list-table::
   :header-rows: 1
   :widths: 16 12 16 28 28

   * - Clock
     - Gates
     - Gated sinks
     - Slow, latest gated sink (ns)
     - Fast, latest gated sink (ns)
   * - ``core_clk``
     - 96
     - 5,829 on both trees
     - 2.133
     - 0.911
   * - ``axi_clk``
     - 7
     - counted with ``core_clk``
     - 1.799 (earliest 1.548)
     - 0.740 (earliest 0.638)

The filter array's issue gates (``u_array.g_issue[*]``) no longer exist in
release 2.0. The latest ``core_clk`` sinks of release 1.3 sat behind them.
The array's two write ports are clocked through two new gates,
``u_array.u_queue.g_port[0].u_port_gate`` and
``u_array.u_queue.g_port[1].u_port_gate``. On ``core_clk`` the latest gated
sink is behind ``u_nco.u_frequency_gate.u_gate`` at both corners, and it is
also the latest sink of the whole tree. The earliest ``core_clk`` sinks are
the SRAM clock pins, on no gate (1.645 ns slow, 0.694 ns fast). On ``axi_clk`` the earliest sink is behind
``u_regs.u_ctrl_gate.u_gate`` and the latest behind
``u_regs.u_spur_freq_gate.u_gate`` at both corners.

The test enable of all 103 gates is ``scan_en``. In scan shift it holds the
gates open, so all registers are clocked and the chains shift through gated
and ungated registers alike. In capture each gate follows its functional
enable. The Liberty models and the block's timing include the gates, so you
have nothing to add for them.

``core_clk`` and ``axi_clk`` are timed as related clocks with no
synchronizer between them, and the constraints take their rising edges to
coincide at the pins. Your clock block must therefore deliver them with
matched delays, because any offset between them at the pins adds to the skew
of every path between the two domains and is not covered inside the block.
The block's timing allows for clock jitter and your skew in its setup
uncertainty of 0.2 ns on ``core_clk`` and 0.4 ns on ``axi_clk`` and the lane
clocks, and in its hold uncertainty of 0.05 ns. Any larger jitter, or any
offset between ``core_clk`` and ``axi_clk`` beyond that, needs the block's
timing rerun.

The models give each clock's minimum pulse width, 0.58 to 0.73 ns for
``core_clk`` at the slow corner, and a minimum period. The slow model's
minimum period of ``core_clk`` is 6.771 ns, the flow's own worst internal
path, which leaves 78 ps under the 6.849 ns period. The flow is more
pessimistic than sign-off, as `Hand-off views`_ explains, so a check of the
model's minimum period at the chip shows the flow's pessimism, not a fault.
The lane clocks' minimum periods are 3.31 to 4.12 ns and that of ``axi_clk``
4.596 ns, against their 13.698 ns.

Port timing
-----------

Every input is timed as if driven by an ``sg13g2_buf_4`` cell and every
output as loaded with 15 fF. A stronger load or a weaker driver must be
timed by you. The specification's budgets count from the clock's mean
arrival at the block's registers for ``sync``, the east output and
AXI4-Lite, as at a chip whose tree is balanced to the block's insertion
delay. The lane budgets count from the lane clock at its own pin.

.. list-table::
   :header-rows: 1
   :widths: 28 16 18 18 20

   * - Ports
     - Clock
     - Input delay (ns)
     - Output delay (ns)
     - Counted from
   * - ``laneN_data``, ``laneN_frame``
     - ``laneN_clk``
     - 1.0 to 5.5
     -
     - Clock pin
   * - ``sync``
     - ``core_clk``
     - 0 to 2.7
     -
     - Mean register arrival
   * - ``s_axi_*``
     - ``axi_clk``
     - 0 to 6.8
     - 0 to 6.8
     - Mean register arrival
   * - ``out_data``, ``out_valid``, ``out_frame``
     - ``core_clk``
     -
     - 0 to 3.1
     - Mean register arrival
   * - ``scan_*``, ``test_mode`` in ``func``
     - ``core_clk``
     - 0 to 1.712
     - 0 to 1.712
     - Mean register arrival
   * - Every port in ``shift``
     - ``scan_clk``
     - 0 to 10.0
     - 0 to 10.0
     - Mean register arrival

The next table gives what the block needs at each group of pins, counted from
the clock edge at the block's clock pin, over both corners and with the
clock uncertainty counted. A new input value must not reach the pin before
the earliest time and must reach it by the latest. An output changes no
earlier than the earliest time and is valid by the latest, so your capture
register must meet its own setup and hold within that window.

.. include:: integration_ports.inc

``rst_n`` is asynchronous. The block samples it through two-flop
synchronizers and bounds its internal paths to one core period from the pin,
without clock latency, a bound that no Liberty arc can hold. Treat
``rst_n`` as an asynchronous input at the chip and do not time its arc in
the models against ``core_clk``, which reads 0.505 ns more slack than the
block's own bound at the slow corner. Its assertion and release need only
the sequence below.

Reset and test sequences
------------------------

The block has two reset pins, and each can be used alone.

* ``rst_n`` resets the core and the four lane write sides. Hold it low for
  at least 4 core cycles with ``core_clk`` and the lane clocks running. The
  core leaves reset on a ``core_clk`` edge and each lane on an edge of its
  own clock.
* ``s_axi_aresetn`` resets the AXI slave and the staged registers. It is
  sampled on ``axi_clk``. Hold it low for at least 4 ``axi_clk`` cycles.

``s_axi_bvalid`` and ``s_axi_rvalid`` fall as soon as ``s_axi_aresetn``
falls, at any phase of ``axi_clk``, and stay low until the slave answers a
new request after the release. ``s_axi_aresetn`` must stay low across at
least three rising edges of ``axi_clk``, which the 4 cycles above cover. It
is therefore an asynchronous input at these two outputs. Its release at the
reset pins of their port copies is a false path, and the timer does not
propagate the copies' clear to the outputs. With ``test_mode`` at 1 the
copies stay out of reset.

A power-up sequence that you can use follows.

1. Hold ``test_mode`` and ``scan_en`` at 0 and start every clock.
2. Release ``rst_n`` and ``s_axi_aresetn``, in either order.
3. Wait until STATUS shows ``core_ready`` and every ``lane_ready`` bit.
4. Write the configuration and then COMMIT.
5. Let the scanner send ``sync``.

A COMMIT before ``core_ready`` is refused with SLVERR, and a ``sync`` before
every lane is ready is ignored and reported in STICKY. After an AXI reset
alone, the core keeps running on its last committed configuration, so
software must rewrite and commit the configuration before it relies on read
back.

For scan, set ``test_mode`` to 1 with the functional clocks stopped, so that
the test select at the root of each tree switches without a short pulse.
``scan_clk`` then clocks every flop through the test select at the root of
each of the six functional trees, every reset synchronizer output is held
inactive and every SRAM is disabled. Set ``scan_en`` to 1 to shift and to 0
for a capture pulse. Shift is timed at 25 MHz with 10 ns of input and output
delay, and capture is not timed. Return ``test_mode`` to 0 and pulse
``rst_n`` before functional use. ``scan_out`` is held at 0 while
``test_mode`` is 0.

.. list-table::
   :header-rows: 1
   :widths: 14 16 16 18 36

   * - Chain
     - Scan in
     - Scan out
     - Flops
     - Starts in
   * - 0
     - ``scan_in[0]``
     - ``scan_out[0]``
     - 1,088
     - Lane 0 write side
   * - 1
     - ``scan_in[1]``
     - ``scan_out[1]``
     - 1,088
     - Lane 1 write side
   * - 2
     - ``scan_in[2]``
     - ``scan_out[2]``
     - 1,088
     - Lane 2 write side
   * - 3
     - ``scan_in[3]``
     - ``scan_out[3]``
     - 1,088
     - Lane 3 write side
   * - 4
     - ``scan_in[4]``
     - ``scan_out[4]``
     - 1,088
     - AXI domain
   * - 5
     - ``scan_in[5]``
     - ``scan_out[5]``
     - 1,088
     - Core domain
   * - 6
     - ``scan_in[6]``
     - ``scan_out[6]``
     - 1,088
     - Core domain
   * - 7
     - ``scan_in[7]``
     - ``scan_out[7]``
     - 1,081
     - Core domain

The chains hold the block's 8,697 flops, balanced to within 10%. Chains 0 to
4 pass into the core domain through a lockup latch. One load of the longest
chain takes 43.52 us at 25 MHz. The SRAMs have no built-in self-test at
the block's boundary, because their BIST pins are tied off inside the block.

Power
-----

The sign-off power analysis reads the activity of the testbench's
``workload`` run on the routed netlist, at the typical corner (1.2 V, 25 C)
in the ``func`` mode. That run lasts 78.2 us with every clock at its
specified frequency. It carries a tone on all four lanes and then an impulse,
each through the whole data path to the output port. The activity comes from
a simulation without cell delays, so glitch power is left out.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Group
     - Power (mW)
     - Share
   * - Sequential cells
     - 35.01
     - 41.4%
   * - Clock trees
     - 14.93
     - 17.7%
   * - Combinational cells
     - 17.69
     - 20.9%
   * - SRAMs
     - 16.84
     - 19.9%
   * - Total
     - 84.47
     - 100%

Of the total, 61.6 mW is internal power, 22.8 mW switching power and
0.014 mW leakage. On the same workload run release 1.0 drew 152.8 mW,
release 1.1 101.6 mW, release 1.2 97.87 mW and release 1.3 98.20 mW, and the
sign-off goal is at most 110 mW. Release 2.0 draws 13.73 mW less than
release 1.3. The Power section of the :doc:`specification` estimated the
effect of release 2.0's changes before its layout was measured.

The figure holds for the activity of the ``workload`` run only. The
canceller's weights do not change on that run, so a run with the canceller
adapting draws more in its gated groups.

Changes in release 2.0
----------------------

Release 2.0 is laid out anew from its own sources on a smaller outline. The
table gives what changes for you against release 1.3. The interface, the
register map, the latency, the clocks, the port budgets, the reset and test
sequences and every output on every cycle do not change.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Change
   * - Outline and die
     - A smaller outline, 2,043.36 um by 1,285.20 um in place of
       2,194.56 um by 1,379.70 um, within the specification's die of at
       most 2,700,000 um2. The block is not a drop-in replacement.
   * - Pins
     - The same 212 pins on the same edges and in the same order along each
       edge, on the same layers and grid. Their positions are placed from
       the new outline by the same rule, and the pin table under
       `Placement and pins`_ gives them.
   * - Power grid
     - TopMetal1 straps at the same width, pitch and offsets from the core's
       west edge, 20 on VDD and 20 on VSS in place of 21 and 22. Your
       TopMetal2 straps move to 214, 643 and 1,071 um in place of 230, 680
       and 1,130 um. The IR analysis now feeds every TopMetal1 strap, which
       gives 60 feed points on VDD and 60 on VSS in place of 63 and 63, and
       no longer leaves the westmost VSS strap unfed.
   * - Fill
     - The block comes filled on Metal1 to TopMetal1 and with active and
       poly fill, and its abstract keeps your fill out of it. Release 1.3
       carried no metal, active or poly fill. You must fill TopMetal2 over
       the block.
   * - Clock gates and tree sinks
     - 103 gates in place of 111. The filter array's issue gates
       (``u_array.g_issue[*]``) are gone and its two write port gates are
       new. ``core_clk`` has 8,162 sinks and a slow insertion delay of 1.645
       to 2.133 ns, and its latest sink is behind the NCO's frequency gate
       in place of an issue gate. `Clocks`_ gives every tree.
   * - Cells
     - 8,697 registers in place of 10,640, and 926,753 um2 of standard cells
       at synthesis with every flop counted as a scan flop, in place of
       1,089,449 um2. 60,476 placed cells in place of 68,218.
   * - Scan chains
     - 1,081 to 1,088 flops per chain in place of 1,324 to 1,353. The scan
       ports, the chains' starting domains and the sequences do not change.
   * - Power on the workload run
     - 84.47 mW in place of 98.20 mW.
   * - Timing models and other views
     - Rebuilt from the new layout, with ``func`` and ``shift`` models at
       both corners as in release 1.3. The port windows and the read-back
       figures under `Hand-off views`_ and `Port timing`_ are those of the
       new layout.

Earlier releases
----------------

Releases 1.2 and 1.3 were ECOs on release 1.1's routed layout and kept its
outline and pins. Release 1.2 removed the 667 registers that held a constant
or that no output read, with their three clock gates, and drove
``s_axi_bresp[0]``, ``s_axi_rresp[0]`` and ``s_axi_rresp[1]`` from tie cells.
Release 1.3 added the canceller's centre phase and the port copies of
``s_axi_bvalid`` and ``s_axi_rvalid``, and its views added the ``shift``
models. The Constant register ECO and the Canceller centre phase and AXI
response port ECO run records describe them. Release 2.0 holds both changes
in its sources, so neither ECO layout is part of this hand-off.

What is not signed off
----------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Item
     - Why, and what was done instead
   * - The kit's extra DRC rules
     - A release of over 10,000 cells leaves them out of sign-off. They are
       run once per release with sign-off's DRC on the final layout. Release
       1.3's run (``make extra-drc-1v3``) passed with no violation. They
       have not been run on release 2.0's GDS yet.
   * - The SRAMs' interiors
     - DRC and LVS read the kit's SRAM macros as black boxes.
   * - Glitch power
     - The activity comes from a simulation without cell delays.
   * - ``rst_n`` in the models
     - The models cannot hold the block's bound on ``rst_n``, as the
       `Port timing`_ section explains.
   * - Scan capture
     - Capture is not a timed mode, so neither the constraints nor the
       models cover it. Shift is timed and has models of its own.
   * - The IR drop at your grid
     - The figure holds only for the TopMetal2 strap heights given above,
       214, 643 and 1,071 um.

The README lists the project's open items.
