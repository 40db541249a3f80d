Layout closure on the frozen outline
====================================

This run took the RTL of commit ``8c63a1f`` from synthesis through ``make gds views`` on 8
threads, with the layout fixes for the misses of the first full sign-off. Synthesis gave
57,880 cells, 10,874 registers and 1,374,660 um2. Placement to final took five and a half
minutes, and the hand-off views one minute.

Frozen outline
--------------

The floorplan now sets the core as constants instead of deriving it from the netlist at
every run. The constants come from this synthesis, with every flop counted at the size of
its scan twin::

    cells 1,128,940 um2 + SRAMs 403,913 um2 = 1,532,853 um2
    1,532,853 um2 / 0.52 = 2,947,794 um2
    width  = sqrt(2,947,794 x 1.6) = 2171.7 um, rounded to 4,524 sites of 0.48 um = 2171.52 um
    height = 2171.52 / 1.6 = 1357.2 um, rounded to 359 rows of 3.78 um = 1357.02 um

The die adds 24 sites and 3 rows on each side, so it is 2194.56 um by 1379.70 um. The
floorplan stage prints the starting utilization of whatever netlist it reads against these
constants (52.0% for this one).

Port buffers
------------

Sign-off's electrical check had found ``175 ports meet logic with no buffer or pad
between``. The placement stage now buffers every input and output port (133 inputs and 59
outputs). The port buffering leaves out ports that are constant under the functional case
analysis, so ``test_mode``, ``scan_en`` and the eight ``scan_out`` ports get one buffer
each by hand. Clock ports keep their test clock select as their only load, which sign-off
accepts. A buffer joins the fence that covers its pin, so the lane inputs' buffers stay in
the lane fences with their write-side flops, within 50 um of the west edge.

A first layout with these buffers failed the capacitance check in shift mode::

    fail capacitance/shift/slow_1p08V_125C: 1 pins over; worst scan_out_gate_4/X 302.1 fF (at most 300)

The gate that ANDs a chain's tail with ``test_mode`` stood beside the tail and drove a net
across the block to the pin. Because the gate is constant in functional mode, repair never
sized or buffered that net. The gates now stand at their pins, so the long net is the
tail's own, which repair handles.

Core reset tree
---------------

The core reset net reaches 10,310 reset pins. Global placement had buffered it with 1,802
buffers, and repair then strung about 25 of them in series ahead of the worst recovery
endpoint. The placement stage now removes those buffers and builds a tree of 1,537
buffers, cutting the sinks in halves across the longer side of their spread until each
part fits under one buffer, at most 8 loads a buffer and five levels deep.

On the first try setup repair shrank every tree buffer to ``sg13g2_buf_1``, since it does
not weigh recovery paths, and recovery failed by 1.887 ns at placement. The tree buffers
are now sized by the spread of their loads (``buf_4`` to ``buf_16``) and kept from
resizing. Repair still adds buffers on the long upper nets of the tree, so the worst
recovery path at sign-off again runs through about 25 cells, at +0.93 ns.

Shift-mode hold
---------------

Sign-off found output hold misses in shift mode only::

    fail output_hold/shift/fast_1p32V_m40C: -0.044559 ns (at least 0), u_regs.s_axi_rdata[26]$_DFFE_PP0P_/Q to s_axi_rdata[26]; 21 of 67 endpoints miss

In shift mode the output budgets count from the mean arrival of ``scan_clk`` over every
register, while the AXI registers are clocked by a tree that lies 0.3 ns ahead of that
mean. The tree and repair stages now read the shift constraints as a second mode with
scenes of its own, after the functional repair, and repair hold there. At the tree stage
the shift mode's worst hold went from -0.074 ns (``s_axi_rresp[0]``) to +0.092 ns with 91
hold buffers. The shift hold misses on the lane crossings' functional D pins, now excluded
in the shift constraints, are gone too.

core_clk setup
--------------

In the first sign-off run the flow's own figure after the ECO stage was -0.125 ns, while
sign-off read +0.147 ns. The worst path at sign-off went through a string of eight
``rebuffer`` cells, all shrunk to ``sg13g2_buf_1``, one of them driving 218 fF with a
1.38 ns slew.

In this run global routing estimated +0.049 ns, and detailed routing with extracted
parasitics gave -0.646 ns at 72 endpoints. The worst nets connect cells in different SRAM
channels, and the router takes them round the end of the column rather than over the
macros::

    _055396_ sg13g2_nand4_1 at (1207.7, 551.9) um drives u_array.operand_i[2][3] at (1216.8, 321.3) um
    wire length 834 um, 179 fF, slew 3.16 ns, -0.537 ns

Repair on the extracted parasitics of the routed layout (the ECO stage) buffers those
nets and brought the flow's figure to -0.034 ns at three endpoints, all on the bank
address logic (about 35 cells deep). Sign-off reads +0.146 ns.

Rerouting the nets that repair changed also moved some of their neighbours round the
column. A net that was 247 um long after detailed routing came out of the ECO stage at
1,038 um, and sign-off failed it::

    fail slew/func/slow_1p08V_125C: 2 pins over; worst _094134_/B1 2.855 ns (at most 2.507), _078298_/Y 2.84 ns (at most 2.507)

The finish stage now reads the ECO stage's parasitics on the saved layout, repairs slew
and load once more and routes only the nets that changed (9 in this run). A version with
10% margins and up to four rounds did not converge: each round moved new neighbours (53,
82, 15 and 18 nets changed), left new violators and took the flow's figure to -0.199 ns,
so it was dropped. The root cause, logic in one channel with loads in another, is still
in the placement.

Results
-------

Sign-off figures are from the full run at the end, flow figures from the flow's own
extraction.

===================================  ======================  ======================
Figure                               First sign-off          This run
===================================  ======================  ======================
ports without a buffer               175                     0
core_clk setup, func slow, sign-off  +0.147 ns               +0.146 ns
core_clk setup after ECO, flow       -0.125 ns               -0.034 ns
hold, func fast                      +0.120 ns               +0.131 ns
hold, shift slow / fast              -0.612 / -0.339 ns      +0.391 / +0.131 ns
output hold, shift fast / typ        -0.045 / -0.013 ns      +0.169 / +0.303 ns
recovery, func slow / fast           +1.084 ns / passes      +0.931 / +4.165 ns
removal, func slow / fast            passes                  +0.824 / +0.303 ns
slew and load limits                 pass                    pass (after the fix)
design area                          (older netlist)         1,656,145 um2 (56%)
global route overflow                1,637 tracks            1,598 tracks, 1,375 edges
router violations                    0                       0
===================================  ======================  ======================

Project checks on the final layout:

=========================  ==================================================================
Check                      Result
=========================  ==================================================================
``make gray_spread``       pass, widest spread 0.405 ns (lane 3, slow), limit 1.0 ns
``make gray_spread_bad``   fails on the renamed synchronizer flop, as it must
``make clock_report``      pass, core_clk 1.908 ns insertion and 0.584 ns skew at slow, axi_clk
                           0.298 ns from core_clk, lane insertion 0.626 to 0.670 ns
``make scan_shift``        pass, every chain of 1,354 to 1,360 flops shifts
``make scan_shift_bad``    fails on the cut chain 5, as it must
floorplan check            0 failed on the placed layout, and the bad floorplan fails on the
                           turned bank and the pin sides
=========================  ==================================================================

The scan shift's chain tracer and the floorplan check now follow the buffer between each
scan output gate and its port. The floorplan check was run by hand on the placed layout of
this run, after that change.

Sign-off
--------

The full run on this layout passed 29 checks, every one that applies but the last::

    SIGNOFF FAIL chubut_ddc (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for chubut_ddc: run once with --record, and commit it

The figures of that run were 0.146 ns of setup and 0.131 ns of hold slack, 139.8 mW and
4.29 m of wire. The record row is written only by a run with ``--record``, which was not
made here.

Open
----

- core_clk skew at the slow corner is 0.584 ns against the specification's 0.6 ns.
- Recovery is met with 0.93 ns, but repair's buffers on the reset tree's upper nets make
  the path as deep as before.
- Nets between SRAM channels still detour round the column after detailed routing. Keeping
  other logic out of the channels, or a fence for each channel's bank registers, was not
  tried.
- The flow reads about 0.18 ns less core_clk slack than sign-off after the ECO stage.
- The kit's extra DRC rules were not run, by the sign-off configuration, and neither was a
  run with ``--record``.
