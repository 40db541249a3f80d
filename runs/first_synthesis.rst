First synthesis and outline
===========================

The RTL was synthesized three times while it landed, with registers kept by name, the slow
corner Liberty files and the platform's LEF for the wire model (``make synth``). The last
run is the one the outline below is derived from.

=====================================  ============  ============  ============
Figure                                 First         Second        Latest
=====================================  ============  ============  ============
``FINAL_TAPS``                         24            24            16
Cells, SRAMs included                  97,712        91,068        54,451
Registers                              15,637        14,846        10,343
Buffers and tie cells                  about 4,100   about 4,100   1,684
Logic cells without buffers and ties   93,573        about 87,000  52,759
Cell and macro area (um2)              1,930,797     1,834,383     1,321,844
Estimated setup slack (ns)             -1.43         -1.44         -1.02
=====================================  ============  ============  ============

The estimated slack is taken before layout with ideal clocks. Registers by unit in the
latest run:

==================  ==========
Unit                Registers
==================  ==========
``u_array``         3,527
``u_hbf``           1,920
``u_lms``           1,579
``u_demod``         861
``u_nco``           689
``u_deskew``        614
``u_regs``          499
``u_framer``        254
``u_lane0..3``      252
``u_ebuf0..3``      128
==================  ==========

At the shortest final filter the design is still 1.7 times the planned 32,000 cells,
within the locked ``cells`` of 64,000. ``FINAL_TAPS`` is already at the low end of its
range, so the planned size has to be corrected rather than met by the filter length.

Outline
-------

``flow/floorplan.tcl`` derives the outline from the netlist at each run and prints the
derivation. Flops are counted at the size of their scan twins, since every flop is
swapped before placement.

.. code-block:: text

   floorplan: cells 1068377 um2 (10343 flops as scan flops), macros 403913 um2
   floorplan: core 2831327 um2 at 52% utilization, 2128.32 x 1330.56 um at 1.6:1
   floorplan: SRAM column 784.5 x 953.4 um, channel 98.28 um, pair gap 15.12 um

The core is 2,128.32 um by 1,330.56 um, against the plan's estimate of 1,960 um by
1,220 um. Width is rounded to the 0.48 um site and height to the 3.78 um row. The channel
is 26 rows (98.28 um) and the pair gap 4 rows (15.12 um), so that rows stay aligned with
the macros.

Open
----

The outline must be frozen at RTL freeze. Until then it follows the netlist, and it moves
with every change of the RTL's size.
