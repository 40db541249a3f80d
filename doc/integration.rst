Integration notes
=================

Chubut-DDC is placed on the chip with its west edge towards the four ADCs and
its east edge towards the optical serializer. These notes list what you must
provide around the block and what you receive from it. The ports and their
timing are specified in the :doc:`interface` document, and the block's
design in the :doc:`specification`.

Placement
---------

The block is placed without rotation or mirroring, because its pin sides
follow the data flow. The ADC lanes, the clocks, ``rst_n`` and ``sync`` are on
the west edge, the output on the east edge, AXI4-Lite on the north edge and
the test pins on the south edge. Every input is timed as if driven by an
``sg13g2_buf_4`` cell and every output as if loaded with 15 fF. A stronger
load or a weaker driver at the chip level must be timed by the chip.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 18 18 64

   * - Clock
     - Frequency
     - What you must provide
   * - ``core_clk``
     - 146.0 MHz
     - From the clock block on the west side.
   * - ``axi_clk``
     - 73.0 MHz
     - ``core_clk`` divided by two in the same clock block, with its rising
       edges aligned with those of ``core_clk`` at the block's pins.
   * - ``laneN_clk``
     - 73.0 MHz
     - ADC N's own sample clock, from the same reference as ``core_clk``.
       Its phase is free.
   * - ``scan_clk``
     - 25 MHz
     - From the test port on the south side, for scan shift only.

The block times ``axi_clk`` and ``core_clk`` as related clocks with no
synchronizer between them, and its constraints assume that their rising edges
coincide at the pins. Route both from the clock block with matched delays,
because any offset between them at the pins adds directly to the skew of
every path between the two domains and is not covered inside the block.

The lane clocks are treated as asynchronous inside the block, so their phases
are free. A lane clock must run
continuously, because the block reports a lane whose write pointer stops for
16 core cycles.

Lane input timing
-----------------

Each ADC launches its data and frame bit on the rising edge of its own clock,
and the block captures them on the next rising edge. At the block's pins the
data must change no earlier than 1.0 ns and no later than 5.5 ns after the
lane clock. The minimum matters most. The lane clock tree inside the block
has an insertion of 0.597 ns to 0.670 ns at the slow corner, and the 1.0 ns
covers that insertion plus the flop's hold time. Keep the ADC clock and data
routes matched and short, which is why the ADCs sit next to the west edge.

The framed sample of each lane must reach the pins within the window after
``sync`` that the :doc:`interface` document gives, and ``sync`` must reach its
pin within 2.7 ns of ``core_clk``.

Output timing
-------------

``out_data``, ``out_valid`` and ``out_frame`` are launched from registers on
the rising edge of ``core_clk`` and are valid at the pins 3.75 ns after the
clock edge at the latest, which is the 3.1 ns output delay. The minimum
output delay is 0 ns. The serializer must capture them on the next rising
edge of the same ``core_clk``, with its clock balanced to the block's
``core_clk`` pin, and the chip must time this path with its own clock tree.

Reset sequencing
----------------

The block has two reset pins, and each can be used alone.

* ``rst_n`` resets the core and the four lane write sides. Hold it low for
  at least 4 core cycles with ``core_clk`` running. The lane write sides
  leave reset only on edges of their own clocks, so the lane clocks must run
  as well.
* ``s_axi_aresetn`` resets the AXI slave and the staged registers. It is
  sampled on ``axi_clk``. Hold it low for at least 4 ``axi_clk`` cycles.

A power-up sequence that you can use is:

1. Start every clock.
2. Release ``rst_n`` and ``s_axi_aresetn``, in either order.
3. Wait until STATUS shows ``core_ready`` and every ``lane_ready`` bit.
4. Write the configuration and then COMMIT.
5. Let the scanner send ``sync``.

A COMMIT before ``core_ready`` is refused with SLVERR, and a ``sync`` before
every lane is ready is ignored and reported in STICKY. After an AXI reset
alone, the core keeps running on its last committed configuration, so
software must rewrite and commit the configuration before it relies on read
back.

AXI4-Lite
---------

The slave has no AxPROT inputs, because it treats every access alike. The
interconnect must drop AWPROT and ARPROT or tie them off. The slave takes
one write and one read at a time and answers every access within one cycle of
its handshake, so no timeout is needed. The only error response is SLVERR for
a COMMIT while the core is in reset.

Scan
----

The block has eight scan chains with ``scan_in[7:0]`` and ``scan_out[7:0]`` on
the south edge. With ``test_mode`` at 1, ``scan_clk`` replaces all six
functional clocks, every reset synchronizer output is held inactive and the
SRAMs are disabled. ``scan_en`` selects shift. Shift is timed at 25 MHz with
10 ns of input and output delay at the pins, and capture is not timed.
``scan_out`` is held at 0 while ``test_mode`` is 0, so it needs no gating on
the chip. The SRAMs have no built-in self-test at the block's boundary,
because their BIST pins are tied off inside the block.

Power
-----

The block's supply pins are its VDD and VSS straps on TopMetal1, 21 for each
rail, which run north to south at a pitch of about 100 um. TopMetal2 is not
used inside the block and belongs to the chip, whose TopMetal2 straps run
west to east across the block and connect to the block's straps through vias
at the crossings. Signals inside the block route on Metal1 to TopMetal1, so
the chip may route only TopMetal2 over it. The SRAMs' ``VDDARRAY!`` pins are
tied to VDD inside the block.

The specification's static IR-drop limit of 3% per rail belongs entirely to
this level, because the block is flat, and it is measured from the block's
TopMetal1 pins. The drop in the chip's grid up to those pins adds to it, so
the chip must budget its own share on top of the block's.

The block's IR analysis assumes that the chip feeds the rails only where its
TopMetal2 straps cross the block's TopMetal1 straps, with the TopMetal2
straps at y = 230, 680 and 1130 um from the block's south-west corner. With
those feed points the drop passes the limit on the workload's activity. You
must place your TopMetal2 straps over the block at these heights, or rerun
the block's IR analysis with the feed points that your grid gives.

Hand-off views
--------------

The Makefile builds the hand-off views from the routed database:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - View
     - Use
   * - GDS
     - Layout for the chip's merge, with the SRAM macros' layout merged in.
   * - LEF
     - Abstract with the pins, the TopMetal1 supply straps and the blockages.
   * - Liberty
     - Timing model of the block's ports at the slow and fast corners.
   * - Netlist
     - Verilog netlist of the routed block, with power pins.
   * - SPEF
     - Parasitics of the routed block, for timing at the chip level.
   * - SDC
     - The block's constraints, one file for ``func`` and one for ``shift``.

The tools that run each step, and their versions, are listed in the README
of the ``tools`` folder.
