Clock gating
============

Release 1.0 drew 152.8 mW at the typical corner on the testbench's ``workload`` run,
and three quarters of it was sequential and clock-tree power, because every one of its
11,270 registers was clocked on every edge. This record covers the measurement that chose
what to gate, the gates and their enables, the clock tree with the gates, and the layout
and sign-off of release 1.1. Figures name the run that made them. Run gating1 built the
layout with ``make signoff THREADS=8`` from an earlier 1.0 build folder, whose stages all
reran, and after a naming fix rebuilt it from the tree stage; its inputs are those of
commit ``14ebc72``. The closing figures come from that layout's sign-off, recorded with
``signoff run --record`` (run gating2).

Measurement
-----------

``scripts/register_activity.py`` reads a sign-off run's power and activity and a trace of
the registers in the RTL's ``workload`` run, and gives each unit and register group its
registers, the fraction of its clock's cycles in which it loads a new value, its
registers' power and its equal share of its clock tree. Its output for release 1.0, on
run rel1, is ``register_activity_1v0.rst``. By unit:

=========  =========  ==============  ===============  ===========
Unit       Registers  Load fraction   Sequential (mW)  Tree (mW)
=========  =========  ==============  ===============  ===========
u_array    3,933      0.616           31.72            11.89
u_hbf      1,920      0.677           16.05            5.80
u_lms      2,110      0.078           13.79            6.38
u_demod    851        0.660           7.27             2.57
u_nco      689        0.200           4.69             2.08
u_deskew   614        0.369           3.48             1.86
u_regs     499        0.000           2.20             1.13
u_framer   254        0.071           1.36             0.77
=========  =========  ==============  ===============  ===========

A core-clock register that only holds its value drew about 6.4 uW and about 3 uW of tree.
The load fraction is counted over a group, so a group of four lanes' lines reads 0.68
while each lane's line loads one cycle in four. The choice followed from the groups'
enables rather than their totals: a group was gated where its enable is a valid or strobe
term that is high in at most about half the cycles and it holds 16 registers or more. The
filter array's multiply-accumulate pipeline, operands, control and pair sums reach its
outputs in every cycle and stayed free, as did HB2's, the demodulator's and the NCO's
arithmetic stages, the canceller's multipliers and its spur phases, which advance in every
cycle. Lane write sides and synchronizers stayed free by rule. The SRAM banks were already
enabled only in cycles in which they are read or written (``A_MEN`` high in 0.594 of the
cycles, the sum of the read and write fractions), so they needed no change.

Gates
-----

114 gates of the kit's ``sg13g2_slgcp_1`` clock 7,254 of 11,273 registers (commit
``738d688``): 107 on ``core_clk`` with 6,974 registers and 7 on ``axi_clk`` with 280. The
specification's power section lists each gate, its enable and its fraction. Two units
were restructured to be gated: HB2 and the demodulator kept their lanes' delay lines as
rings that turned every cycle, which no enable can stop, and now keep fixed lines picked
by a count that runs free from the end of reset, each line clocked on its turn. The wrapper
opens its gate while its domain is in reset, because a register whose gate stays closed
through a reset held from time zero takes no reset value in simulation.

``make gating-lockstep`` runs the ten testbench runs on the gated RTL and on release 1.0's
side by side and compares every output after every edge of ``core_clk`` and ``axi_clk``:

.. code-block:: text

   lockstep: workload: pass in 0.6 s, exit 0, BENCH PASS, LOCKSTEP PASS workload: 411012 compares
   lockstep: offset: pass in 1.9 s, exit 0, BENCH PASS, LOCKSTEP PASS offset: 1420092 compares
   lockstep: PASS: all 10 runs match release 1.0

``make gating-lockstep-bad`` takes the restart term out of the NCO phase gate's enable
and fails:

.. code-block:: text

   LOCKSTEP MISMATCH lms: out_data at 58842.000 ns (posedge core_clk), gated 0x1f0 released 0x1f4
   LOCKSTEP FAIL lms: 12936 mismatches

Clock tree with the gates
-------------------------

The kit offers the gate in one drive strength, about that of ``sg13g2_buf_1``. The clock
tree stage builds the subtree under each gate by query (``flow/cts.tcl``): registers cut
into nearby groups of at most 8 under ``sg13g2_buf_8`` leaves, ``sg13g2_buf_16`` levels
above where a gate has more than 64, one ``sg13g2_buf_16`` beside the gate when it has
more than 8, and the gate at the middle of what it drives. The tree builder balances the
core tree with the time behind each gate. Trial runs of the tree stage on 4 threads found
the plan:

====== ========================================================= ============================
Run    Change                                                    Result at the tree stage
====== ========================================================= ============================
trial1 Gates drive their leaves directly                         Gates' own delay up to 0.6 ns
                                                                  and their subtrees up to 1.8 ns
                                                                  behind spread registers; the
                                                                  builder balanced everything to
                                                                  them, latest register 4.03 ns
trial2 One ``sg13g2_buf_16`` beside each gate of more than 8     Mean 1.82 ns, latest outside
                                                                  the channels 2.27 ns; recovery
                                                                  -0.994 ns
trial4 Reset net found by its reset pins                         Recovery +1.003 ns, core_clk
                                                                  +0.190 ns; builder skew
                                                                  0.637 ns, channels' ungated
                                                                  registers 0.7 ns early
trial5 Ungated channel registers behind a balance buffer         Builder skew 0.215 ns, timer
                                                                  spread 0.478 ns with derates,
                                                                  core_clk +0.196 ns
====== ========================================================= ============================

The recovery miss of trial2 came from the placement stage's reset tree. Synthesis now
builds the reset synchronizer's test-mode gate as a NOR with inverters behind it, since
the gates' enables take the reset's complement, and the stage took the first gate behind
the synchronizer for the reset net: it built a tree of one buffer and left 10,709 reset
pins to repair, which strung buffers to 9.1 ns. The stage now takes the net within three
cells of the synchronizer that reaches the most reset pins (trial3 counted all sinks and
still picked the wrong net). In the channels, the bank's enable, write and address
registers are not gated but drive the same macros as the gated data registers, so they
now sit behind a ``sg13g2_buf_1`` that stands in for a gate, with the same subtree, and
the SRAM drivers take delay buffers in front until they are no longer early.

Run gating1 at first stopped in the views check, which reported a net named like a cell
(``sram_clock_delay_0_0``), and the power check's netlist reader refused the same name.
The delay buffers are now named apart from their nets, and the flow rebuilt from the tree
stage with the same figures.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Release 1.0 (rel1)
     - Release 1.1 (gating1)
     - Limit
   * - Power, total
     - 152.83 mW
     - 101.61 mW
     - 110 mW
   * - Sequential
     - 82.44 mW
     - 47.20 mW
     -
   * - Clock trees
     - 33.38 mW
     - 19.58 mW
     -
   * - SRAM
     - 19.43 mW
     - 16.88 mW
     -
   * - Combinational
     - 17.58 mW
     - 17.94 mW
     -
   * - Synthesized cells
     - 58,331
     - 54,268
     -
   * - Placed cells
     - 71,092
     - 68,319
     -
   * - Standard-cell area
     - 1,296,679 um2
     - 1,291,835 um2
     -
   * - Setup, func, slow
     - +0.284 ns
     - +0.247 ns
     - 0
   * - Hold, worst (func, fast)
     - +0.077 ns
     - +0.028 ns
     - 0
   * - Hold, shift, fast
     - +0.108 ns
     - +0.110 ns
     - 0
   * - Recovery, func, slow
     - +0.440 ns
     - +1.382 ns
     - 0
   * - Gating setup, slow (flow's timer)
     - none
     - +0.597 ns
     - 0
   * - Gating hold, fast (flow's timer)
     - none
     - +0.31 ns
     - 0
   * - core_clk insertion, slow
     - 2.102 ns
     - 2.414 ns
     - 2.7 ns
   * - core_clk skew, slow and fast
     - 0.478 and 0.215 ns
     - 0.566 and 0.235 ns
     - 0.6 ns
   * - axi_clk from core_clk
     - 0.269 ns
     - 0.318 ns
     - 0.6 ns
   * - Global-route overflow, ahead of and after repair
     - 32 and 33 tracks
     - 29 and 24 tracks
     - 0
   * - Flow's core_clk setup ahead of the ECO stage
     - -0.095 ns, 3 endpoints
     - +0.097 ns
     - 0
   * - Router violations
     - 0
     - 0
     - 0
   * - IR drop, VDD and VSS
     - 0.205% and 0.170%
     - 0.166% and 0.128%
     - 3%
   * - Latency, spread over 16 resets
     - 8,026.8 ns, 0 cycles
     - 8,026.8 ns, 0 cycles
     - 12 us, 0

Sign-off of gating1 passed every check but the record, whose power, synthesized cells and
wire length had moved (``fail power_mw: 101.61, recorded as 152.83``). Run gating2 recorded
them. The gating figures come from the flow's timer on the routed layout with the clock
report's extraction, since sign-off counts the gates' checks within setup and hold:

.. code-block:: text

   u_array.u_queue.g_entry[6].u_entry_gate.u_gate/GATE (sg13g2_slgcp_1)    7.67    7.07    0.60 (MET)
   u_regs.u_sticky_gate.u_gate/GATE (sg13g2_slgcp_1)    0.74    1.05    0.31 (MET)

The clock report names the gates at the ends of the core tree:

.. code-block:: text

   core_clk   slow  earliest   1.847 u_array.u_bank4.u_macro/A_CLK, on no gate
   core_clk   slow  latest     2.414 u_array.g_issue[0].din[33]$_DFF_PP0_/CLK, behind u_array.g_issue[0].u_issue_gate.u_gate
   clock: 114 clock gates clock 7254 sinks
   clock: gate with the earliest sink u_regs.u_clear_gate.u_gate at 1.855 ns, with the latest sink u_array.g_issue[0].u_issue_gate.u_gate at 2.414 ns, slow corner

Setup fell by 37 ps, at the issue registers fed from the operand pipeline, and hold at
the fast corner by 49 ps, at the channel's write data into the macros, whose registers
now sit behind their gate's subtree. Both stay positive at sign-off. The SRAMs fell by
2.5 mW because the gated write data hold their value between writes: the toggles at the
macros' data inputs fell from 18.8 to 3.0 per nanosecond over the eight banks.

What limits the power
---------------------

The registers that still load in most cycles and the tree above the gates, which runs in
every cycle, hold the rest: the filter array's pipeline of about 2,000 registers, HB2's,
the demodulator's and the NCO's arithmetic stages, and the canceller's multipliers and
spur phases. The three rounding-constant gates of the second array unit open on every
first step although their 144 registers hold zero (about 1 mW); that is left for a later
release. The workload run leaves the canceller's weights unchanged, so a run with the
canceller adapting draws more in its gated groups.

Open
----

The global-route overflow ahead of detailed routing is 29 tracks (32 in release 1.0), all
on edges with free tracks, and the router finishes with no violation; it stays open. The
flow's own setup on the routed layout ahead of the ECO stage is now +0.097 ns, so that item
of release 1.0 is closed.
