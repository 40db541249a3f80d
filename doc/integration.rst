Integration notes
=================

These notes tell you what you need to place, route, power and time
Chubut-DDC on a chip, and what the block expects from you in return. The
ports are specified in the :doc:`interface` document and the design in the
:doc:`specification`. Release 1.3 is release 1.2's layout with the canceller's
centre phase and the AXI response port copies added by a second ECO, and
`Changes in release 1.3`_ lists what that changes for you. The power table and
that section come from run v13rec, the sign-off of Chubut-DDC 1.3, whose
record is the Canceller centre phase and AXI response port ECO run record.
Every other figure comes from run eco5, the routed layout and sign-off of
Chubut-DDC 1.2, unless a row names another run, and holds for release 1.3
where that section names no change. Release 1.2 removed the registers that
hold a constant from release 1.1's layout, and `Changes in release 1.2`_ lists
what that changed.

Hand-off views
--------------

``make views`` builds every view from the routed layout, and ``make signoff``
builds those of the ECO's layout after the ECO. The views are built, never
committed. You find them in ``build/chubut_ddc_eco/views``.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Content
   * - ``chubut_ddc.gds``
     - Layout with the SRAM macros' layout merged in.
   * - ``chubut_ddc.lef``
     - Abstract with every signal pin, the TopMetal1 supply straps as pins,
       antenna areas on each pin, and obstructions over the whole block on
       Metal1 to TopMetal1.
   * - ``chubut_ddc_slow.lib``, ``chubut_ddc_fast.lib``
     - Timing models of the ``func`` mode at the slow corner (1.08 V, 125 C)
       and the fast corner (1.32 V, -40 C), each written in a session with
       only its own corner loaded.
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
table gives what run eco5 read.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Result
   * - Abstract in the router
     - The LEF and the slow model are read into a chip 60 um larger than the
       block on each side. Its 212 signal pins sit on the sides that the
       specification gives, on Metal2 and Metal3, and the 43 supply straps on
       TopMetal1. No shape of the abstract is on TopMetal2. Every pin is routed
       to a port on the chip's edge with no violation.
   * - Constraints on the netlist
     - Each mode's resolved constraints on the netlist, with each corner's
       parasitics. ``func`` reads +0.096 ns of setup at the slow corner and
       +0.029 ns of hold at the fast corner. ``shift`` reads +17.550 ns and
       +0.099 ns.
   * - Models against the block
     - Each model is timed in the chip and compared with the flat block at
       every port, both against the clock pins. Of 374 port checks per corner,
       none is optimistic and the worst is 10 ps pessimistic at the slow corner
       and 8 ps at the fast one. ``rst_n`` is not compared, as the
       `Port timing`_ section explains, and the three constant AXI response
       outputs have no arc to compare.

``make views_check_bad`` runs the same checks on damaged copies of the views
and passes only when each of them fails.

The constraints and the models come from the flow's own extraction and its
copy of the cells' Liberty, which is more pessimistic than sign-off's. The
flow reads +0.096 ns of setup where sign-off reads +0.250 ns, and +0.029 ns
of hold where sign-off reads +0.051 ns. The run record of the closure at the
cause gives the reasons.

Placement and pins
------------------

Place the block without rotation or mirroring, because its pin sides follow
the data flow. The ADC lanes, the clocks, ``rst_n`` and ``sync`` are on the
west edge, the east output on the east edge, AXI4-Lite on the north edge and
the test pins on the south edge. The block measures 2194.56 um by 1379.70 um.
Positions count from its south-west corner. Signal pins on the west and east
edges are on Metal3 and those on the north and south edges on Metal2, each
0.72 um deep and 0.20 um wide at the edge. Their centres lie on multiples of
0.42 um in y and 0.48 um in x from the block's origin, the track pitches
that the block is routed on. Place the origin on a multiple of 3.36 um in both
directions, so that every pin lies on your tracks. The read-back check places
the block 60 um in from its chip's edges, off that grid, and routes every pin
with no violation all the same.

.. include:: integration_pins.inc

Power and TopMetal2
-------------------

The block's supply pins are its TopMetal1 straps, which run north to south
over the full height of the core. Signals inside the block route on Metal1 to
TopMetal1, so TopMetal2 is free over the whole block and belongs to you. The
SRAMs' ``VDDARRAY!`` pins are tied to VDD inside the block. There is one
supply, 1.2 V nominal.

Your TopMetal2 straps run west to east over the block and join its TopMetal1
straps through vias where they cross. The sign-off IR analysis takes your
straps to cross the block at three heights and feeds each rail only at those
crossings. Each VDD strap and the 21 VSS straps east of x = 100 um are fed
there. The westmost VSS strap at x = 36.52 um is left unfed, which errs on
the high side.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Assumption or result
     - VDD
     - VSS
   * - TopMetal2 strap heights (um from the south edge)
     - 230, 680, 1130
     - 230, 680, 1130
   * - Feed points
     - 63
     - 63
   * - Worst static drop on the workload, typical corner
     - 1.99 mV (0.166%)
     - 1.41 mV (0.118%)
   * - Where
     - (1537.60, 218.75) um
     - (1581.08, 397.20) um
   * - The specification's limit
     - 3%
     - 3%

The limit of 3% per rail applies from the block's TopMetal1 pins, so the
drop in your grid up to those pins adds to it. Place your TopMetal2 straps
at these heights, or rerun the block's IR analysis with the feed points that
your grid gives.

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
     - 10,073
     - 1.851 to 2.416
     - 2.202
     - 0.798 to 1.033
     - 0.953
   * - ``axi_clk``
     - 282
     - 1.836 to 1.917
     - 1.882
     - 0.766 to 0.799
     - 0.787
   * - ``lane0_clk``
     - 66
     - 0.594 to 0.632
     - 0.617
     - 0.251 to 0.270
     - 0.262
   * - ``lane1_clk``
     - 66
     - 0.590 to 0.625
     - 0.613
     - 0.249 to 0.267
     - 0.261
   * - ``lane2_clk``
     - 66
     - 0.597 to 0.633
     - 0.620
     - 0.253 to 0.268
     - 0.263
   * - ``lane3_clk``
     - 66
     - 0.591 to 0.625
     - 0.611
     - 0.250 to 0.266
     - 0.259

The earliest ``core_clk`` sinks are the SRAMs' clock pins, which the tree
clocks 0.37 to 0.47 ns ahead of the registers that capture their read data
at the slow corner, and 0.16 to 0.21 ns ahead at the fast one.
``axi_clk``'s registers sit 0.320 ns from ``core_clk``'s mean at the slow
corner, within the specification's 0.6 ns.

Most registers of the data path and the register file are clocked through
one of 111 integrated clock gates (``sg13g2_slgcp_1``). The gates sit inside
the ``core_clk`` and ``axi_clk`` trees, and their sinks are counted in the
insertion delays above. The lane clocks have no gates.

.. list-table::
   :header-rows: 1
   :widths: 16 12 16 28 28

   * - Clock
     - Gates
     - Gated sinks
     - Slow, earliest to latest (ns)
     - Fast, earliest to latest (ns)
   * - ``core_clk``
     - 104
     - 6,560
     - 2.094 to 2.416
     - 0.903 to 1.033
   * - ``axi_clk``
     - 7
     - 260
     - 1.856 to 1.917
     - 0.775 to 0.799

On ``core_clk`` the earliest gated sink is behind
``u_nco.u_sample_gate.u_gate`` at the slow corner and
``u_array.g_issue[4].u_issue_gate.u_gate`` at the fast one. The latest is behind
``u_array.g_issue[0].u_issue_gate.u_gate``, and it is also the latest sink of
the whole tree. On ``axi_clk`` the earliest gated sink is behind
``u_regs.u_clear_gate.u_gate`` at the slow corner and
``u_regs.u_ctrl_gate.u_gate`` at the fast one, and the latest is behind
``u_regs.u_nco_freq_gate.u_gate`` at the slow corner and
``u_regs.u_held_data_gate.u_gate`` at the fast one.

The test enable of all 111 gates is ``scan_en``. In scan shift it holds the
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
timing rerun. The models give each clock's minimum pulse width, 0.61 to
0.80 ns for ``core_clk`` at the slow corner, and a minimum period. The slow
model's minimum period of ``core_clk`` is 6.753 ns, the flow's own worst
internal path, which leaves 96 ps under the 6.849 ns period. Sign-off reads
+0.250 ns of setup on the same layout, so a check of the model's minimum
period at the chip shows the flow's pessimism, not a fault. The lane clocks'
minimum periods are 3.58 to 4.06 ns and that of ``axi_clk`` 5.405 ns, far
under their 13.698 ns.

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
the models against ``core_clk``, which reads 0.49 ns more slack than the
block's own bound at the slow corner. Its assertion and release need only
the sequence below.

Release 1.3 adds models of the ``shift`` mode at both corners,
``chubut_ddc_shift_slow.lib`` and ``chubut_ddc_shift_fast.lib``, read back
like the others against the flat block at 390 port checks each, none
optimistic and at most 10 ps pessimistic. The ``func`` models of release 1.3
give ``s_axi_aresetn``'s setup check 0.224 ns (slow) and 0.065 ns (fast) less
slack than the flat block, and every other port is within 10 ps. The cause of
that pessimism was not traced. The ``func`` models hold no arc at
``scan_out``, which ``test_mode`` holds at 0, and none of the models holds an
arc at ``s_axi_bresp[0]``, ``s_axi_rresp[0]`` and ``s_axi_rresp[1]``, which
tie cells hold at 0.

Reset and test sequences
------------------------

The block has two reset pins, and each can be used alone.

* ``rst_n`` resets the core and the four lane write sides. Hold it low for
  at least 4 core cycles with ``core_clk`` and the lane clocks running. The
  core leaves reset on a ``core_clk`` edge and each lane on an edge of its
  own clock.
* ``s_axi_aresetn`` resets the AXI slave and the staged registers. It is
  sampled on ``axi_clk``. Hold it low for at least 4 ``axi_clk`` cycles.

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
     - 1,326
     - Lane 0 write side
   * - 1
     - ``scan_in[1]``
     - ``scan_out[1]``
     - 1,326
     - Lane 1 write side
   * - 2
     - ``scan_in[2]``
     - ``scan_out[2]``
     - 1,326
     - Lane 2 write side
   * - 3
     - ``scan_in[3]``
     - ``scan_out[3]``
     - 1,326
     - Lane 3 write side
   * - 4
     - ``scan_in[4]``
     - ``scan_out[4]``
     - 1,326
     - AXI domain
   * - 5
     - ``scan_in[5]``
     - ``scan_out[5]``
     - 1,326
     - Core domain
   * - 6
     - ``scan_in[6]``
     - ``scan_out[6]``
     - 1,326
     - Core domain
   * - 7
     - ``scan_in[7]``
     - ``scan_out[7]``
     - 1,324
     - Core domain

Chains 0 to 4 pass into the core domain through a lockup latch. One load of
1,326 bits takes about 53 us at 25 MHz. The SRAMs have no built-in self-test
at the block's boundary, because their BIST pins are tied off inside the
block.

Power
-----

The sign-off power analysis reads the activity of the testbench's
``workload`` run on the routed netlist, at the typical corner (1.2 V, 25 C)
in the ``func`` mode. That run lasts 78.2 us with every clock at its
specified frequency. It carries a tone on all four lanes and then an impulse,
each through the whole data path to the output port. The activity comes from a simulation without cell delays, so glitch
power is left out.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Group
     - Power (mW)
     - Share
   * - Sequential cells
     - 44.65
     - 45.5%
   * - Clock trees
     - 18.89
     - 19.2%
   * - Combinational cells
     - 17.78
     - 18.1%
   * - SRAMs
     - 16.88
     - 17.2%
   * - Total
     - 98.20
     - 100%

Of the total, 73.6 mW is internal power, 24.6 mW switching power and
0.017 mW leakage. Release 1.0 drew 152.8 mW on the same workload run, release
1.1 101.6 mW and release 1.2 97.87 mW, and the sign-off goal is at most
110 mW.

The figure holds for the activity of the ``workload`` run only. The
canceller's weights do not change on that run, so a run with the canceller
adapting draws more in its gated groups.

Changes in release 1.2
----------------------

Release 1.2 removes, by an ECO on release 1.1's routed layout, the 667
registers that hold a constant or that no output reads, their three clock
gates and the logic that only they fed or that their constants made
redundant. Every port keeps its function. The table gives what changes for
you against release 1.1.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Change
   * - Pins, outline and abstract
     - None. Sign-off's frozen check finds the pin shapes, their order on
       each edge and the outline unchanged, and the pin tables above are the
       same.
   * - ``s_axi_bresp[0]``, ``s_axi_rresp[0]``, ``s_axi_rresp[1]``
     - Driven at 0 from tie cells in place of registers, the values they
       always had. The models hold no arc at them.
   * - Port windows
     - Rebuilt from the ECO's layout. The latest ``sync`` input moved from
       6.972 to 6.984 ns and the latest AXI input from 10.926 to 11.345 ns,
       both later, so your budget gains. The AXI outputs are valid by
       5.012 ns in place of 5.017 ns.
   * - Timing models, netlist, parasitics, constraints
     - Rebuilt from the ECO's layout and read back as before.
   * - Cells
     - 67,342 placed cells in place of 68,319, with 10,606 registers in place
       of 11,273 and 111 clock gates in place of 114. The standard-cell area
       fell from 1,291,835 to 1,245,194 um2.
   * - Power on the workload run
     - 97.87 mW in place of 101.61 mW. Sequential cells 44.45 mW (47.20),
       clock trees 18.76 mW (19.58), combinational cells 17.77 mW (17.94),
       SRAMs 16.88 mW (16.88).
   * - Scan chains
     - 1,324 to 1,326 flops in place of 1,403 to 1,410, with the junctions
       between chains moved. The scan ports and the sequences are unchanged.

Changes in release 1.3
----------------------

Release 1.3 adds, by an ECO on release 1.2's routed layout, the canceller's
centre phase and the port copies of the two AXI response valids. It removes
and moves no cell. The table gives what changes for you against release 1.2.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Change
   * - Pins, outline and abstract
     - None. Sign-off's frozen check finds the pin shapes, their order on
       each edge, the outline and every cell of release 1.2 unchanged.
   * - ``s_axi_bvalid``, ``s_axi_rvalid`` in an AXI reset
     - Both fall as soon as ``s_axi_aresetn`` falls, at any phase of
       ``axi_clk``, and stay low until the slave answers a new request after
       the release. ``s_axi_aresetn`` must stay low across at least three rising
       edges of ``axi_clk``, which the four cycles asked for under
       `Reset and test sequences`_ cover. It is therefore an asynchronous input
       at these two outputs. Its release at the copies' reset pins is a false
       path, and the timer does not propagate the copies' clear to the
       outputs. With ``test_mode`` at 1 the copies stay out of reset.
   * - Canceller
     - Its references follow the NCO phase of each output's centre sample,
       so a retune or a drift no longer turns them against the spurs. Nothing
       changes at the ports while the canceller is off.
   * - Timing models
     - Models of the ``shift`` mode at both corners are new. Every view is
       rebuilt from the ECO's layout and read back as before.
   * - Cells
     - 68,218 placed cells in place of 67,342: the centre phase module (815
       cells, 32 of them registers), 13 inverters, four clock leaf buffers, two
       registers and an OR gate, and 41 cells of timing repair and antenna
       protection. 10,640 registers in place of 10,606.
   * - Power on the workload run
     - 98.20 mW in place of 97.87 mW. Sequential cells 44.65 mW (44.45),
       clock trees 18.89 mW (18.76), combinational cells 17.78 mW (17.77),
       SRAMs 16.88 mW (16.88).
   * - Scan chains
     - 1,324 to 1,353 flops in place of 1,324 to 1,326, with each new register
       behind a neighbour on its chain. The scan ports and the sequences are
       unchanged.

What is not signed off
----------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Item
     - Why, and what was done instead
   * - The kit's extra DRC rules
     - A release of over 10,000 cells leaves them out of sign-off. They were
       run once with sign-off's DRC on the layout of this release
       (``make extra-drc-1v3``), and they passed with no violation in 79 minutes.
   * - Metal and active density
     - Sign-off does not check density on the block. Fill belongs to the chip.
   * - The SRAMs' interiors
     - DRC and LVS read the kit's SRAM macros as black boxes.
   * - Glitch power
     - The activity comes from a simulation without cell delays.
   * - ``rst_n`` in the models
     - The models cannot hold the block's bound on ``rst_n``, as the
       `Port timing`_ section explains.
   * - Scan capture
     - Capture is not a timed mode, and the models hold no ``shift`` arcs.
   * - The IR drop at your grid
     - The figure holds only for the TopMetal2 strap heights given above.

The README lists the project's open items. None of them changes a view or a
figure in these notes.
