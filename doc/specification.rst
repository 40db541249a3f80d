Specification
=============

Chubut-DDC is the digital core of a coil-side MRI receiver. Four ADCs
undersample the coil signals at 73.0 MS/s with 14 bits, so the 3 T Larmor
frequency of about 127.73 MHz falls near a quarter of the sample rate in the
fourth Nyquist zone. The block moves each lane into one core clock, aligns the
lanes to the scanner's sample epoch, demodulates and decimates every lane by
32 to 2.28125 MS/s complex, removes the Larmor offset with a shared NCO,
cancels up to three known spurs per lane, and frames 24-bit I and Q onto a
16-bit output port. It is built in IHP SG13G2 at 146.0 MHz with eight
single-port SRAM macros.

The ports, registers and the outcome of every access are specified in the
:doc:`interface` document. The arithmetic of every stage is given in the
:doc:`datapath` document, the filter array's schedule in the
:doc:`filter_array` document, the lane front end and the deskew in the
:doc:`front_end` document, and the registers' behaviour in the
:doc:`registers` document. Integration with the chip is covered in the
:doc:`integration` notes.

The design is routed to GDS. The full sign-off run on the routed layout
passed every check that applies: lock, design, size, bench, placement,
structure, grid, antenna, macros, coverage, equiv, crossings, parasitics,
electrical, corners, slack, mutants, gatesim, power, exceptions, constrained,
clocks, sdc, ir, routing, drc with the kit's main rules, lvs, rtl and goals.
The row of sign-off figures in the run records is written only by a run with
``--record``. Figures below are measured on the routed layout unless they are
called estimates, and the :doc:`design_review` lists what verification does
not cover.

Release 2.0 moves the block to a die of at most 2,700,000 um2. It recovers
the standard-cell area in the RTL, and every output port carries the same
value as in release 1.3 on every cycle. ``make lockstep-1v3`` checks this. It
runs release 1.3's RTL beside the current RTL in all twelve testbench runs
and compares the 12 output ports of the two 0.5 ns after every edge of
``core_clk`` and ``axi_clk``, with no mask. The release 2.0 sources are
frozen and laid out on the new outline up to detailed routing, but the routed
layout is not closed or signed off yet. The layout, timing, power and sign-off
figures in this document are therefore those of release 1.3 unless they are
given as release 2.0's, and the changes are described under `Area`_.

Level
-----

The design is one block, ``chubut_ddc``, implemented flat. At about 70,100
placed instances the layout runs from placement to the final stage in about
five and a half minutes, and a hardened partition would add abstract views,
partition budgets and antenna hazards at its edge without shortening a run.
The sign-off configuration is ``signoff/chubut_ddc.toml``,
which includes the locked ``signoff/chubut_ddc.limits.toml``. The whole
IR-drop limit of 3% per rail is spent at this level, and there is no
hierarchy to time flat.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1
   :widths: 18 18 34 30

   * - Clock
     - Period
     - Domain
     - Tree target
   * - ``core_clk``
     - 6.849 ns
     - Everything after the lanes' write sides, and the SRAMs.
     - Insertion at most 2.7 ns, skew at most 0.6 ns.
   * - ``axi_clk``
     - 13.698 ns
     - AXI4-Lite slave and the staged registers.
     - Insertion within 0.6 ns of ``core_clk``.
   * - ``lane0_clk`` to ``lane3_clk``
     - 13.698 ns
     - One lane's write side each, about 65 sinks.
     - Insertion at most 0.8 ns, skew at most 0.5 ns.
   * - ``scan_clk``
     - 40.0 ns
     - Every scan flop in shift.
     - None beyond the functional trees.

``axi_clk`` is ``core_clk`` divided by two in the clock block, with rising
edges aligned at the ports. The two are timed as related clocks. Every path
between them is a single-cycle path of ``core_clk``, and no synchronizer sits
between them. Each lane clock comes from the same reference as the core but
with unknown phase, so it is asynchronous to the core and to the other lanes.
The crossings from a lane into the core are timed by the exceptions listed
under `Timing exceptions`_.

There are two modes:

* ``func``, with ``test_mode`` and ``scan_en`` at 0 by case analysis.
* ``shift``, with both at 1. A test clock select at the root of each of the
  six functional trees passes ``scan_clk``, every reset synchronizer output
  is held inactive, and every SRAM has ``A_MEN`` held low.

Capture is not a timed mode. The constraints are one file per mode under
``constraints/``, arranged by clock and then by interface.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Reset
     - Scope
     - Behaviour
   * - ``rst_n``, core
     - Core domain.
     - Asserted and released synchronously through a two-flop reset
       synchronizer on ``core_clk``.
   * - ``rst_n``, lanes
     - The four lane write sides.
     - Asserted asynchronously, released through a two-flop reset
       synchronizer on each lane clock.
   * - ``s_axi_aresetn``
     - AXI domain.
     - Asserted and released synchronously through a two-flop reset
       synchronizer on ``axi_clk``.
   * - ``s_axi_aresetn``, response ports
     - The port copies of ``s_axi_bvalid`` and ``s_axi_rvalid``.
     - Asserted asynchronously, so both outputs fall at once. The release
       lands while the synchronized AXI reset still holds the slave, where
       each copy's next state is 0.
   * - Lane soft reset
     - One lane's core-side buffer and alignment storage.
     - A synchronous clear from a shadow bit, never a reset pin, so scan
       shift cannot trigger it.

Only the outputs of the reset synchronizers drive asynchronous reset pins,
apart from the two port copies of the AXI response valids. Every flop has a
reset pin, because every IHP flop has one. The staged registers are reset
by ``s_axi_aresetn`` alone, and the configuration reaches the core through
shadow registers in the core domain that a COMMIT write loads. An AXI reset
alone therefore leaves the data path running on the configuration that it
last received. The outcome of every access during and after each reset is
given in the :doc:`interface` document.

The port copies of ``s_axi_bvalid`` and ``s_axi_rvalid`` have the clock and
the next state of the slave's two response registers and take
``s_axi_aresetn`` at their reset pins, so the master sees both valids low
for as long as it holds its reset. ``test_mode`` holds that reset inactive,
as it does every other. ``s_axi_aresetn`` must stay low for the 4 ``axi_clk``
cycles that the interface asks for, at least three rising edges, so that its
release lands while the synchronized reset still holds the slave. The sign-off configuration's
crossing list declares this path apart from the reset crossing into the AXI
reset synchronizer, and its timing exceptions are listed under
`Timing exceptions`_.

The core reset is asserted on a ``core_clk`` edge, not directly from the pin.
An asynchronous assertion would clear core flops at an arbitrary time, and
the AXI registers and the output port, which read those flops without a
synchronizer, could capture a metastable or partly cleared state. With a
synchronous assertion the paths from the synchronizer through the cleared
flops to the AXI registers and the output port are ordinary timed paths, and
the recovery and removal checks at every reset pin cover the rest.
``rst_n`` must therefore be held low for at least 4 core cycles.

Each lane's reset synchronizer output is brought into the core through a
two-flop synchronizer and appears as the lane's ``lane_ready`` bit.

Ports by interface
------------------

.. list-table::
   :header-rows: 1
   :widths: 20 22 10 48

   * - Interface
     - Edge
     - Pins
     - Ports
   * - ADC lanes
     - West, lane 0 north to lane 3 south
     - 64
     - ``laneN_clk``, ``laneN_data[13:0]``, ``laneN_frame``
   * - Clocks, reset, sync
     - West, middle
     - 4
     - ``core_clk``, ``axi_clk``, ``rst_n``, ``sync``
   * - AXI4-Lite
     - North, over the west strip
     - 107
     - ``s_axi_aresetn`` and the five AXI4-Lite channels
   * - Output
     - East, middle
     - 18
     - ``out_data[15:0]``, ``out_valid``, ``out_frame``
   * - Test
     - South, over the west strip
     - 19
     - ``scan_clk``, ``scan_en``, ``test_mode``, ``scan_in[7:0]``,
       ``scan_out[7:0]``

Port timing is given in the :doc:`interface` document. Budgets other than the
lanes' count from the mean clock arrival at the registers. The lane budgets
count from the lane clock at the pin, because the lane trees are short and
the minimum input delay has to cover them.

Data path and rates
-------------------

The core runs one 64-cycle frame per output sample. Each lane delivers a
sample every 2 core cycles, and every stage below halves the rate.

.. list-table::
   :header-rows: 1
   :widths: 20 8 22 50

   * - Unit
     - Copies
     - Rate per lane, MS/s
     - Function
   * - ``lane_input``
     - 4
     - 73.0
     - Write side of the elastic buffer. Four 15-bit entries written from the
       pins and a 3-bit Gray write pointer.
   * - ``elastic_buffer``
     - 4
     - 73.0
     - Core side. Pointer synchronizers, read, overflow and stopped-clock
       detection.
   * - ``deskew``
     - 1
     - 4 x 73.0
     - Eight samples of alignment storage per lane, kept as a shift register.
       Releases all lanes in one core cycle.
   * - ``polyphase_demod``
     - 1
     - 4 x 73.0 real to 4 x 36.5 complex
     - Quarter-rate demodulator with HB1 (11 taps). Filters the four lanes in
       turn from per-lane delay lines, each split into an even and an odd
       branch that are clocked a cycle after their samples arrive.
   * - ``halfband_front``
     - 1
     - 4 x 36.5 to 4 x 18.25
     - HB2 (11 taps). Filters the four lanes in turn from per-lane delay lines
       split into even and odd branches, one real output per core cycle.
   * - ``nco_mixer``
     - 1
     - 4 x 18.25
     - Phase accumulator with frequency and drift, sine and cosine table,
       complex multiply.
   * - ``filter_array``
     - 1
     - 18.25 to 2.28125
     - HB3 (7), HB4 (11), HB5 (23) and the final filter (``FINAL_TAPS``) on
       one array of multiply-accumulate units over eight SRAM banks.
   * - ``lms_canceller``
     - 1
     - 4 x 2.28125
     - Three spur references, complex weights per lane and spur, one shared
       unit that adds two real products per cycle.
   * - ``framer``
     - 1
     - 4 x 2.28125
     - 13 words per frame, or raw capture of one lane.
   * - ``axi_regs``
     - 1
     -
     - AXI4-Lite slave, staged and shadow registers, sticky bits.

The demodulator follows the polyphase approach of "Polyphase Filter Approach
for High Performance, FPGA-Based Quadrature Demodulation", sections II and
III, with a halfband prototype. Mixing is folded into coefficient signs and
constant multipliers are shift-add. Because the Larmor frequency lies in the
fourth Nyquist zone, the sampled spectrum is inverted, and the demodulator
mixes with e^{+j pi n/2} to give an upright baseband. Only the signs of the Q
branch differ from the paper's. Every filter is linear phase and sums exactly
before it rounds once. Coefficients are constants in the RTL, generated with
the reference model into the package ``ddc_pkg``.

Every decimation phase, the NCO and the frame grid restart at the deskew
release. Wrappers hold every technology cell that the RTL names:
``sram_64x64``, ``clock_mux``, ``sync_2ff`` and ``reset_sync``.

Memories and the array
----------------------

``FINAL_TAPS`` sets the array's size. It is 16, and any even length from 16
to 32 is accepted with the throughput unchanged. The array holds
ceil(``FINAL_TAPS`` / 8) complex units, so 16 taps give 2. The length was set
after the first synthesis, as described under `Area`_. Each unit pre-adds
the two samples of a symmetric tap pair, multiplies the pair (at most 25 bits)
by the whole 18-bit coefficient for I and for Q and adds the products to its
45-bit accumulators in one stage. Halfband centre taps are added by shift-add
in the same stage of the first unit.

The final filter of one lane output takes at most 4 array cycles at every
length, so the four lanes take 16 cycles of the 64-cycle frame and the
halfbands have the other 48. The halfband cycles, summed over the lanes with
each output rounded up to whole array cycles, must come to at most 48. This
rule binds both the halfband lengths and ``FINAL_TAPS``.

Eight banks of 64 words by 64 bits (``RM_IHPSG13_1P_64x64_c2_bm_bist``) hold
the delay lines of HB3, HB4, HB5 and the final filter for all lanes. A word
holds one complex sample, I in the upper 32 bits and Q in the lower 32 bits.
A halfband's line is stored as its two polyphase branches. The bank of a
sample is its index in its line plus twice its lane number, modulo 8, so the
aligned lanes do not pile onto one bank and the two samples of a tap pair lie
in different banks. Each bank does one read or one write per cycle, and an
8-word write queue holds writes that arrive while every bank is reading. The
queue passes at most two words per cycle to the banks through two write port
registers, and each bank's inputs are registered once, in the bank's channel.
The reference model checks the whole static schedule for bank conflicts over
the eight-frame period at every even length from 16 to 32 taps. At 32 taps the
lines use 352 of the 512 words.

The read is single-cycle. DOUT is captured by a register placed under each
DOUT pin with no logic in front of it, because the macro's clock-to-output is
5.22 ns at the slow corner and 5.48 ns with the 5% derate, which leaves about
0.75 ns of the 6.849 ns period. The SRAM clock pins take a tree branch about
0.4 ns early, which the read path needs and which also eases hold on the
write side. DIN holds about 1.0 ns and ADDR about 0.8 ns at the slow corner,
so about 600 delay cells for hold repair are budgeted in the channels. On
the routed layout the SRAM clock pins run about 0.4 ns ahead of the registers,
and hold passes at every corner.

.. _spec-latency:

Latency and alignment
---------------------

Latency runs from a sample at the pins to the output frame that carries the
peak of its impulse response. It must be identical on every lane and after
every reset, because the reconstruction combines coils sample by sample.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Stage
     - Design
     - Measured at 16 taps
   * - Pins to deskewed sample
     - At most 12 core cycles, limit 14
     - 11.67 core cycles at worst
   * - Filter group delay (HB1 to final)
     - 483 input samples, 6.62 us
     -
   * - Pipeline and frame alignment
     -
     - About 1.41 us
   * - Sample to output frame carrying the impulse peak
     - Limit 12 us
     - 8,026.8 ns

The group delay is 739 input samples or 10.12 us at 32 taps, and it is
derived for every length in the :doc:`datapath` document. The plan allowed
about 1.0 us for the pipeline and frame alignment. With the measured 1.41 us
a 32-tap filter would come to about 11.5 us, still under the limit. The output figure
is measured by the testbench's workload run from the impulse at the pins to
the frame that carries its peak. The pins-to-deskew figure is measured on the
raw capture output over the lane phases and skews of the sync window.

The deterministic part of the latency is counted in core cycles from the
sync capture edge. The interface fixes the window in which each lane's framed
sample reaches the pins, from the sync capture edge to 4 core cycles after
it. That window covers the unknown phase of each lane clock and up to one
lane period of skew. The release is the core edge at which the deskew output
register takes the framed samples of all four lanes, and it comes exactly
RELEASE_COUNT core cycles after the sync capture edge. RELEASE_COUNT is 12,
a local parameter of ``deskew``.

RELEASE_COUNT covers the late end of the window plus the crossing. A framed
sample captured 4 core cycles after the sync capture edge has passed the
pointer synchronizer, with one cycle for a late resolution, and been stored
by edge 10, which leaves two cycles of margin. A sample at the early end of
the window waits longest, so its latency from the pins to the deskewed
sample is at most 12 core cycles. It is measured on the raw capture output,
whose word reaches the port register exactly 2 core cycles after the deskew
output register. Because all lanes release their framed samples in the same
cycle at a fixed count after the sync, the latency from the scanner's epoch
to every output is the same on every lane and after every reset. The
testbench measured a spread of 0 core cycles over 16 resets with random lane
phases and skew.

A sync that agrees with the running frame changes nothing, and one that
disagrees realigns all lanes. Syncs are ignored while aligning and while any
lane is in reset. The full table of outcomes is in the :doc:`interface`
document, and the deskew's design is in the :doc:`front_end` document.

Restart and reset rules
-----------------------

The following rules settle cases that an earlier version of this specification
left open. Each is covered by a testbench run listed in the
:doc:`design_review`.

A lane that slips
~~~~~~~~~~~~~~~~~

A lane clock that misses an edge while the lane's storage holds spare samples
delays every later sample of that lane by one sample, or 90 degrees at a
quarter of the sample rate, without an underflow. To catch it, every agreeing
sync checks each lane's frame bit on the sample released RELEASE_COUNT cycles
later. A mismatch, an overflow, an underflow, a stopped clock or a lane soft
reset clears that lane's aligned bit and sets its sticky bit. The deskew unit
takes each lane's overflow and stopped-clock events from its elastic buffer
for this purpose. The next accepted sync then realigns all four lanes even if
it agrees, and restarts the decimation phases and the NCO of all of them. No lane is ever realigned
alone, because that would give it a different latency.

.. _spec-settling:

Settling frames
~~~~~~~~~~~~~~~

At a release, every filter treats the samples from before the release as
zero. The array masks them with line fill counters, and the demodulator and
HB2 mask every tap older than the release with a count of outputs since the
release. This also covers the random contents of the
SRAMs after power-up. Even so, the first SETTLE_FRAMES output frames after a
release are not valid, because the impulse response of the whole chain still
spans the release. They carry the settling bit in their header, and the LMS
canceller holds its weights while it sees them. SETTLE_FRAMES is 31 at 16
taps. It is derived for every final filter length in the :doc:`datapath`
document and generated by the reference model into the package ``ddc_pkg``.

Spur references
~~~~~~~~~~~~~~~

The spur references of the LMS canceller run free from the core reset and
are never restarted by a sync. Each spur phase advances by a 64th of its
signed per-sample step (SPUR_FREQ) every core cycle, not by the whole step
once per frame. A realignment can move the frame grid by any number of core
cycles, and the reference is then still sampled at the same point of the new
frame grid. The reference is taken relative to the NCO phase.

The demodulator restarts its quarter-rate mixing at each lane's framed
sample, so a lane whose framed sample moves by m lane samples turns the spur
in its output by m quarter turns back. Because the spur phases are taken on
the frame grid, a lane whose framed sample moves against the sync by a few
core cycles would also take its reference that far from its samples' time.
The lanes of one realignment can differ in both, because a sync moved by an
odd number of core cycles falls between the edges of a lane clock, and
because each lane can frame its sample on either lane edge of the sync
window (see the :doc:`interface`, Sync window). The reference of each lane
is therefore turned back a quarter turn for each of that lane's samples
since its framed sample at the first release that aligned it, modulo 4, and
turned on by the spur's phase advance over the core cycles that the lane has
moved against the sync since then. The :doc:`interface` (Spur references)
gives both terms exactly. The quarter turns are exact and the advance is
rounded to the step of the 10-bit angle, so weights that have converged on a
spur stay valid on every lane after any realignment that the sync window
allows.

Frames after a restart
~~~~~~~~~~~~~~~~~~~~~~

The framer takes the frame mode at each frame start, and a frame in progress
always finishes. Raw capture is switched at once instead, because it must
show the first released sample, which comes long before the first frame. The
realigned flag goes to the first frame started after a restart and stays
pending until a flagged frame whose flags were taken after the latest restart
is sent. A frame that was already running at the restart never carries that
restart's flag, and one that carries an earlier restart's flag leaves the
flag pending. The sequence number counts the frames sent
since the core reset, so the receiver sees no gap when a realignment cuts a
frame.

Synchronous assertion of the core reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The core reset is asserted on a ``core_clk`` edge 2 or 3 cycles after
``rst_n`` falls, as described under `Resets`_. A COMMIT is answered from the
core's ready state at the COMMIT's handshake edge. If the core reset asserts
before the shadows load, the reset wins and STATUS.reset_config reports that
the core runs on reset values.

The NCO at a commit
~~~~~~~~~~~~~~~~~~~

A COMMIT that changes NCO_FREQ or NCO_DRIFT loads the frequency accumulator
with the new NCO_FREQ at the next 18.25 MS/s sample and keeps the phase
continuous, so drift accumulates again from the new frequency. Any other
COMMIT leaves the NCO's phase, frequency and accumulated drift untouched, so
software can change a lane soft reset or the LMS settings at any time without
disturbing the NCO. A release sets the phase to 0 and reloads the frequency
accumulator from the shadow NCO_FREQ.

Sticky bits in the core domain
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sticky bits for core events are held in the core domain, because the AXI
domain samples core signals only at every second core edge and would miss
half the phases of a one-cycle event. The AXI side reads them over the timed
single-cycle paths between the related clocks and sends a clear mask, and an
event in the same core cycle as the clear wins.

Floorplan
---------

The core area is set from 52% utilization of standard cells and macros, with
an aspect ratio of 1.6 and the long side west to east. The data flows from
west to east. The outline is derived from the synthesized netlist at RTL
freeze, with each flop counted at the size of its scan twin, and the
floorplan script holds the core width and height as constants from then on.
``scripts/outline.py`` applies the rule below to a netlist and prints both
constants. Release 2.0 must also keep the die within 2,700,000 um2, and
``make outline`` fails when the rule's die for the synthesized netlist is
larger. Neither the 52% nor the die goal is relaxed, so the cells must fit
the budget below.

The core width is the square root of 1.6 times the core area, rounded to
whole sites of 0.48 um. The height is the width divided by 1.6, rounded to
whole rows of 3.78 um. The die adds 24 sites and 3 rows on each side. The
widest core that the rule gives within the die goal is 4,265 sites by 338
rows. One more site would round to 339 rows and a die of 2,700,426 um2.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Area
   * - Core, 4,265 sites (2,047.20 um) by 338 rows (1,277.64 um)
     - 2,615,585 um2
   * - Die, 2,070.24 um by 1,300.32 um
     - 2,691,974 um2
   * - Largest core area that rounds to 4,265 sites
     - below 2,620,006 um2
   * - Cells and macros at 52% of that
     - below 1,362,403 um2
   * - SRAM macros, 8 of 784.48 um by 64.36 um
     - 403,913 um2
   * - Cell budget, flops counted as scan flops
     - below 958,490 um2

At the RTL freeze the rule was applied to the freeze netlist (see
`RTL freeze`_), whose standard cells are 36,025 um2 under the budget.
``scripts/outline.py`` gives it the outline below, with an aspect ratio of
1.600 and a utilization of 52.0%. The figures of the floorplan and the power
grid below are those of this outline where no other is named. Release 1.3's
sources, with 1,087,865 um2 of cells, would need a die of 2,946,513 um2, and
``make outline`` fails on them.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Freeze netlist and outline
     - Area
   * - Standard cells, flops counted as scan flops
     - 922,465 um2
   * - Cells and macros
     - 1,326,378 um2
   * - Core area at 52%
     - 2,550,726 um2
   * - Core, 4,209 sites (2,020.32 um) by 334 rows (1,262.52 um)
     - 2,550,694 um2
   * - Die, 2,043.36 um by 1,285.20 um
     - 2,626,126 um2

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Region
     - Contents
   * - West strip, 632.64 um
     - The four lane groups from north (lane 0) to south (lane 3), each in a
       band of whole rows next to its pins. A lane's write side is fenced
       within 50 um of the edge over the whole band, and its core side
       (``elastic_buffer`` and the ready synchronizer) in the next 100 um, in
       a fence centred on the band. ``deskew``, ``polyphase_demod``,
       ``halfband_front`` and ``nco_mixer`` are placed freely between the
       lane groups and the SRAM column. ``axi_regs`` is fenced in the
       north-west corner under the AXI pins.
   * - SRAM column, 784.48 um
     - Eight macros in four facing pairs stacked north to south, centred
       north to south and 14.88 um east of the middle. The margins north
       and south of the column hold the write queue and its write ports,
       which reach every channel from there.
   * - East strip, 603.20 um
     - The ``filter_array`` units, crossbar and scheduler against the column,
       then the ``lms_canceller`` fence over the full core height, which
       also takes the east edge above and below the ``framer`` fence at the
       middle of the east edge, in front of the output pins.

SRAM column
~~~~~~~~~~~

Every macro stands on the row and site grid. Its origin lies a whole number
of sites east and a whole number of rows north of the core's south-west
corner. A macro is 64.36 um high, so it covers 18 rows, the last of them by
0.10 um. The rows stop 2 um short of every macro, because the macro's Metal1
obstruction covers its whole outline, so the row under a macro's south edge
is cut too.

In each pair the upper macro is R0 with its pins facing south and the lower
is MX with its pins facing north. Between them lie the row under the upper
macro, the channel of 26 whole rows (98.28 um) and the lower macro's 18th
row, so the two macros face each other 105.74 um apart. The channel is an
exclusive fence of exactly those 26 rows and holds only the cells that serve
its two banks: the bank registers under the input pins, the read data
registers under the DOUT pins, the enable gates, the tie cells of the unused
pins, and the hold, reset and clock buffers of those registers. The write
queue and its choice stand outside the column, and its two write port
registers reach every channel with a whole cycle (see :doc:`filter_array`).
Pairs stand back to back, and the next upper macro's row span starts 3 rows
under the lower macro's origin, so the macros are 15.02 um apart with a placement
blockage in the gap. Macros are never rotated.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Column dimension
     - Rows or um
   * - One macro
     - 18 rows
   * - One pair (18 + 1 + 26 + 18)
     - 63 rows
   * - Four pairs and three gaps (4 x 63 + 3 x 3)
     - 261 rows, 986.58 um
   * - Macro edges, north to south (986.58 - 3.68)
     - 982.90 um
   * - Margin north of the column, 36 rows and 3.68 um
     - 139.76 um
   * - Margin south of the column, 37 rows
     - 139.86 um
   * - West edge of the column from the core's west edge, 1,318 sites
     - 632.64 um

The column is centred on the macros' edges, which leaves 140 um above and
below it, against 202 um in release 1.3. That is still more than the 10 um
halo and the 20 um corner keep-outs need, and one margin holds the write
queue. From west to east the column stands 31 sites (14.88 um) east of the
middle, the nearest place at which each 10 um keep-out at its ends holds a
TopMetal1 strap whole (the VSS straps at 636.52 um and 1,436.52 um from the
die's west edge). The rows are cut under the keep-outs, so these two straps
cross no rail there. A strap drops a via stack onto every rail that it
crosses, which leaves a third of Metal2 and Metal4 in its 7.2 um gcell
column, and the wires that pass the column run along its ends. The macro's
width is 1,634.33 sites, so its east edge and the halo beyond it are the only
edges of the floorplan off the site grid. The channels run west to east,
which is the direction of the data. Each bank's Q half lies on the west half
of its pins and its I half on the east half, so Q data enters and leaves the
channels mostly at their west ends and I data at their east ends. Metal5
runs west to east over the macros for long data wires.

Fences
~~~~~~

The placer keeps cells that a fence does not hold out of it while it spreads
the design, so a fence is sized for what it holds and no larger. Each fence
is computed in the floorplan script from the netlist, and the figures below
are those of the freeze netlist as printed by the floorplan stage of run
main1 on the frozen outline.

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Fence
     - Size
     - Holds and sizing rule
   * - ``lane0`` to ``lane3``
     - 50 um by 84, 83, 83 and 84 rows
     - The lane's write side and its reset synchronizer, over the lane's
       band. The 334 rows are cut into four bands of whole rows, and the
       outer bands take the rows that do not divide by four.
   * - ``ebuf0`` to ``ebuf3``
     - 100 um by 75.60 um
     - The elastic buffer's registers and the lane's ready synchronizer, at
       30% density in whole rows, centred on the lane's band.
   * - ``regs``
     - 472.64 um by 219.24 um
     - The register file's registers at 30% density in whole rows, under
       the AXI pins, with a band of 3 rows without cells below it for the
       configuration wires that leave it.
   * - ``canceller``
     - 272.16 um by 1,262.52 um, and 99.84 um by 438.48 um twice
     - The canceller's registers and every cell whose loads all belong to
       the canceller (12,219 cells, 215,271 um2). One box spans the core
       height in whole sites west of the framer, and two more take the east
       edge above and below the framer, 431,163 um2 in all.
   * - ``framer``
     - 99.84 um by 385.56 um
     - The framer's registers and the logic that serves it alone (574 cells,
       19,073 um2), 208 sites deep and in whole rows, centred on the output
       pins.
   * - ``channel0`` to ``channel3``
     - 784.48 um by 98.28 um
     - Exclusive, 26 whole rows, as described above.

After synthesis only the registers carry their unit's name, so a unit's logic
is found by growing the unit back from its registers. A combinational cell
joins when every load that it drives already belongs to the unit. The
canceller and framer fences are filled to the density that the cells outside
all fences have over the room outside the fences, macros and blockages,
so that neither the fences nor the rest of the core is crowded. For the
freeze netlist that is 779,795 um2 of cells in 1,560,943 um2 of room, or
50.0%. No part of the east edge lies outside both fences, because a cell
placed there could reach the rest of the design only across the canceller.
The strip left between the canceller fence and the column's halo is
221.20 um wide and holds the array units and the crossbar.

``make density`` reports the density of each region after global placement,
with cells counted where their centres lie. No such report of the freeze
layout is recorded yet. On the 4,265-site by 338-row outline with release
1.3's sources, which started at 57.0%, the core outside the fences ended
about 4 points denser than the canceller and framer fences (64.9% against
60.8% and 60.1%), because placement's repair adds its buffers mostly to the
logic outside them.

In run main1, global routing of the freeze layout ended its passes 7 tracks
over the adjusted capacity on 7 gcell edges, and its repair left 2 tracks on
2 edges, where every edge still has free tracks. Global routing therefore
does not reach the target of no overflow ahead of detailed routing, which
release 1.3 missed as well (33 tracks there). Detailed routing of that
layout ended without violations, but the routed layout is not closed yet.
The run record of release 2.0's floorplan and closure gives its state.

Pins
~~~~

The pins stay on the sides and in the order of release 1.3, and each group
is placed from the core outline, so the pins follow the outline at freeze.
Each lane's 16 pins are centred on its band at a pitch of 4.2 um. The lane
clock is the eighth pin from the south, half a pitch (2.1 um) south of the
band's centre. ``sync``, ``rst_n``, ``axi_clk`` and ``core_clk`` sit at the
middle of the west edge and the 18 output pins at the middle of the east
edge, both at 4.2 um. The 107 AXI pins are placed at 4.8 um from 20 um east
of the core's west edge, which takes 513.6 um of the 592.64 um between that
edge and the column less 40 um. The 19 test pins are placed at 9.6 um on the
south edge from 40 um east of the core's west edge. All of these pitches are
far above the kit's track pitch. The pin stage placed the groups of the
frozen outline as follows, measured along each edge from the die's
south-west corner.

.. list-table::
   :header-rows: 1
   :widths: 40 14 12 34

   * - Pin group
     - Edge
     - Pins
     - Span (um)
   * - Lane 0
     - West
     - 16
     - 1,083.6 to 1,146.6
   * - Lane 1
     - West
     - 16
     - 768.0 to 831.0
   * - Lane 2
     - West
     - 16
     - 454.2 to 517.2
   * - Lane 3
     - West
     - 16
     - 138.6 to 201.6
   * - ``sync``, ``rst_n``, ``axi_clk`` and ``core_clk``
     - West
     - 4
     - 636.3 to 648.9
   * - AXI
     - North
     - 107
     - 31.5 to 540.3
   * - Output
     - East
     - 18
     - 606.9 to 678.3
   * - Test
     - South
     - 19
     - 51.5 to 224.3

Clock trees
-----------

The ``core_clk`` pin sits at the middle of the west edge with its test select
beside it. A buffered trunk carries the clock to the block's centre, and
equal-length branches feed the west strip, each channel and the east strip.
The SRAM clock pins take an early branch. ``axi_clk`` enters beside
``core_clk`` and is balanced to it. Each lane clock pin sits in the middle of
its lane's pins and drives its own test select. The lane trees are built by
hand inside the lane fences, because the tree builder placed their buffers
up to 150 um from the sinks.

Each lane's 65 to 69 sinks are cut by height into groups of 8, the kit's
fanout limit, and each group is driven by an ``sg13g2_buf_8`` in the fence.
Two ``sg13g2_buf_16`` in the middle of their groups feed those from the test
select. The groups are short, so the skew stays small. The minimum input
delay of 1.0 ns at the pin covers this insertion plus the flop's hold time
and the 50 ps hold uncertainty, which is why the lane write side must stay
small and near its pins.

The core tree estimates below were made before layout. They use the
slow-corner Liberty
(``sg13g2_stdcell_slow_1p08V_125C``) with the port driven by
``sg13g2_buf_4`` and about 0.15 fF/um of wire, which is the kit's LEF
capacitance to ground with an allowance for coupling. Each delay is the
larger of rise and fall at the listed load and input slew.

.. list-table::
   :header-rows: 1
   :widths: 34 30 18 18

   * - Core tree stage
     - Load
     - Delay, ns
     - Sum, ns
   * - Port driver ``sg13g2_buf_4``
     - 7 fF
     - 0.14
     - 0.14
   * - Test select ``sg13g2_mux2_2``
     - 19 fF
     - 0.24
     - 0.38
   * - Trunk, two ``sg13g2_buf_16`` over 660 um
     - 65 fF each
     - 0.28
     - 0.66
   * - Three branch levels of ``sg13g2_buf_16``
     - 78 fF to 117 fF
     - 0.43
     - 1.09
   * - ``sg13g2_buf_8`` level
     - 66 fF
     - 0.15
     - 1.24
   * - Leaf ``sg13g2_buf_8``
     - 24 flops and 150 um (89 fF)
     - 0.17
     - 1.40

With the derate the core insertion is about 1.5 ns. A tree builder commonly
adds one or two levels and the detours of a real placement, which brings the
estimate to about 2.0 ns, under the specification's 2.7 ns.

Each SRAM channel's registers get a branch of their own, built by hand: leaves
of at most 8 registers cut along the channel, under a lead and an entry
buffer. A trunk 20 um west of the column feeds the four entries with equal
wires, so the tree builder sees it as a single sink. Once the tree is built,
each entry is sized so that its channel arrives with the latest of the other
registers, because the channel registers exchange data with the banks, and
each pair's SRAM clock driver hangs on its channel's entry and is sized to
lead that channel by 0.4 ns, behind delay buffers where even its smallest size
would lead by more. The read path needs that lead, and it also eases hold at
the banks' write pins.

Each clock gate gets a subtree planned by the tree script. The gate's
registers are cut into nearby groups of at most 8 under ``sg13g2_buf_8``
leaves, ``sg13g2_buf_16`` levels take the leaves where a gate has more than
64 registers, and a gate with more than 8 registers drives a single
``sg13g2_buf_16`` beside it, because the kit's gate has about the drive of a
``sg13g2_buf_1``. The gate sits at the middle of what it drives. The tree
builder then balances the core tree with the delay behind each gate. In a
channel, the bank's enable, write and address registers are not gated but
drive the same macros as the gated data registers, so they get the same
subtree behind a ``sg13g2_buf_1`` that stands in for a gate. The ``axi_clk`` tree, with about 300 sinks, is
delayed to within 0.3 ns of ``core_clk``, inside the specification's 0.6 ns.

The Gray pointer bits of each lane launch from flops placed together, and
their first synchronizer flops are placed together, so the spread of bit
arrivals stays under the specification's 1.0 ns. A project script reports
each pointer's spread on the routed layout.

The trees measured as follows on the routed layout of run gating1 with
extracted parasitics (``make clock_report``). The SRAM clock pins are counted with the registers,
and they are the earliest sinks by design.

.. list-table::
   :header-rows: 1
   :widths: 46 30 24

   * - Figure
     - Measured, slow and fast
     - Limit
   * - ``core_clk`` insertion
     - 1.847 ns to 2.414 ns, 0.797 ns to 1.032 ns
     - 2.7 ns
   * - ``core_clk`` skew
     - 0.566 ns, 0.235 ns
     - 0.6 ns
   * - SRAM clock pins ahead of their channel's registers
     - 0.374 ns to 0.470 ns, 0.162 ns to 0.205 ns
     - about 0.4 ns at the slow corner
   * - ``axi_clk`` insertion from ``core_clk``
     - 0.318 ns, 0.165 ns
     - 0.6 ns
   * - Lane insertion
     - 0.590 ns to 0.633 ns, 0.249 ns to 0.270 ns
     - 0.8 ns
   * - Lane skew
     - At most 0.038 ns, at most 0.020 ns
     - 0.5 ns
   * - Gray pointer spread
     - At most 0.291 ns (lane 3), at most 0.106 ns
     - 1.0 ns

The core skew keeps 0.034 ns to the limit, so any change that lengthens a
branch of the core tree must be checked against it. The latest sinks of
release 1.3 sat behind the issue gates of the filter array, which release 2.0
removes, and the latest sinks of release 2.0 will be found on its own layout.
Its trees are built, but the routed layout is not closed, so no insertion or
skew of release 2.0 is signed off yet. In the floorplan runs of the release
1.3 sources in an earlier, larger core, the clock tree stage ended with a worst
hold slack of -0.03 ns, which the repair of global routing raised to +0.03 ns.

Power grid
----------

Metal1 follow-pins feed the standard-cell rows, and TopMetal1 straps run
north to south over the full core height and carry the block's supply pins.
TopMetal1 straps are 4 um wide in VDD and VSS pairs at a pitch of 100 um,
with the VSS straps centred 25 um and the VDD straps 75 um east of the core's
west edge and every 100 um from there. The core holds 20 VSS straps
(36.52 um to 1,936.52 um from the die's west edge) and 20 VDD straps
(86.52 um to 1,986.52 um), each 1,262.96 um long. Each SRAM has its own
Metal5 straps, 2 um wide and 20 um apart, which cross its Metal4 supply pins
(``VDD!``, ``VDDARRAY!`` and ``VSS!``, with ``VDDARRAY!`` on VDD) in either
orientation and connect up to TopMetal1. Metal5 carries no straps over the
cell rows, because the rails between such straps could not be joined by the
grid generator and need no help at these currents. TopMetal2 is left to the
chip, and signals route on Metal1 to TopMetal1.

The chip's TopMetal2 straps run west to east over the block and feed it where
they cross its TopMetal1 straps. The block assumes three of them, one across
the middle of each third of the die's height, rounded to whole microns. They
lie 214 um, 643 um and 1,071 um from the south edge of the 1,285.20 um die.
The sign-off IR analysis feeds each rail only at those crossings, on every
TopMetal1 strap of that rail, which is 60 feed points on each of VDD and VSS.
``scripts/outline.py --grid`` prints the heights and the feed-point lists
from the layout's grid, and the sign-off configuration holds those of the
frozen outline. The chip must place its straps at the heights that the
:doc:`integration` notes give, or rerun the analysis with its own feed
points.

The block's limit is the specification's static drop of 3% per rail, 36 mV
at 1.2 V, measured from those feed points on the block's TopMetal1 straps,
and the sign-off configuration holds it as ``ir_drop_pct = 3``. The drop in
the chip's own supply network, from its pads to the TopMetal2 straps, is the
chip's share and is not part of this figure. Release 1.3 passed the limit on
both rails with the workload's activity (98.2 mW at the typical corner). The
drop of release 2.0 is measured by sign-off on its routed layout with the
workload's activity. It has not been measured yet, because the sign-off IR
check needs the extracted wires of a routed layout, and release 2.0 has no
closed routed layout yet.

Scan
----

Every flop is a scan flop, in eight chains balanced to within 10%. Chains 0 to
3 start in lane write sides 0 to 3 and chain 4 starts in the AXI domain. Each
of these crosses into the core domain through a lockup latch. No chain, and
no lane or AXI segment ahead of a lockup latch, ends on the first stage of a
synchronizer, which must feed its second stage alone. Flops are swapped after
the floorplan, and the chains are stitched by location after the first global
placement. Release 1.3's routed design has 1,324 to 1,353 flops per chain, so
one load takes about 54 us at 25 MHz. Release 2.0 has 8,834 flops, 1,099 to
1,105 per chain in its routed layout, so a load takes about 44 us. Every gate's test enable is ``scan_en``, so the gated
registers are clocked in shift like the others. A project script shifts a pattern through every chain
on the routed netlist, and every chain passes. In shift,
``scan_out`` is the chain tails, and in ``func`` it is held at 0 by
``test_mode``.

Timing budgets
--------------

At the slow corner a core-clock stage has about 5.7 ns for logic. The period of
6.849 ns loses 0.2 ns of setup uncertainty, about 0.42 ns of clock-to-output
of ``sg13g2_sdfrbpq_1``, about 0.25 ns of setup and about 0.3 ns to the 5%
derate. At about 0.3 ns per gate this is 18 levels. Multipliers are pipelined
in two or three stages, and long paths are fixed in the RTL before layout.
The kit has no full-adder cell, so an adder bit costs about four cells. The
array units of release 2.0 are the one exception. Each multiplies a 25-bit
pair by an 18-bit coefficient and accumulates in one stage, which is the
latest path of release 2.0 in synthesis and has not yet been timed with a
clock tree and routing (see `Area recovery in release 2.0`_).

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Path
     - Budget at the slow corner
   * - ``sync`` pin to first register
     - 6.849 - 2.7 - 0.2 = 3.95 ns
   * - Register to ``out_*`` pin
     - 6.849 - 3.1 - 0.2 = 3.55 ns, so the port registers sit at the east
       edge
   * - AXI pin to register, or register to AXI pin
     - 13.698 - 6.8 - 0.4 = 6.5 ns
   * - Lane pin to write-side register
     - 13.698 - 5.5 - 0.4 = 7.8 ns plus the lane insertion
   * - Lane crossing into the core
     - At most 6.85 ns, and a pointer spread of at most 1.0 ns
   * - SRAM DOUT to capture register
     - About 0.75 ns with no logic

At the sign-off of release 1.3 the worst slacks are as follows, with
extracted parasitics and the 5% derate. Release 2.0 has not been signed off.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Check
     - Worst slack
     - Mode and corner
   * - Setup
     - +0.250 ns
     - ``func``, slow
   * - Hold
     - +0.086 ns
     - Worst corner and mode
   * - Hold in shift
     - +0.110 ns
     - ``shift``

Timing exceptions
-----------------

Every exception in the constraints is listed here with its reason. There are
no others.

.. list-table::
   :header-rows: 1
   :widths: 28 10 62

   * - Exception
     - Mode
     - Reason
   * - Each lane clock to ``core_clk``: maximum delay of 6.85 ns without
       clock latency, hold check removed
     - ``func``
     - The lane clocks are asynchronous to the core. The Gray pointers pass
       through two-flop synchronizers, and an entry is read only once the
       synchronized pointer shows it, at least two core cycles after it was
       written. The bound keeps every crossing within one core period, and the
       spread of the pointer bits is checked as described under
       `Clock trees`_. A hold check between asynchronous clocks has no
       meaning.
   * - ``rst_n``: maximum delay of 6.85 ns without clock latency, hold check
       removed
     - ``func``
     - ``rst_n`` is asynchronous. It reaches flops only through the core's
       and each lane's reset synchronizer, as described under `Resets`_.
   * - ``s_axi_aresetn`` to the reset pins of the port copies of
       ``s_axi_bvalid`` and ``s_axi_rvalid``: false path
     - ``func``
     - The release reaches the copies at any phase of ``axi_clk``. The
       synchronized AXI reset still holds the slave at every edge where it
       can land, so each copy's next state is 0, its reset value, and a
       recovery or removal miss cannot change it. The path from
       ``s_axi_aresetn`` through the copies' clear to the two outputs needs
       no exception, because the timer does not propagate clear arcs, and
       while the reset is low the master is in reset and samples neither
       output.
   * - ``rst_n`` held at 1 by case analysis
     - ``shift``
     - The tester holds ``rst_n`` high for the whole shift, and the reset
       synchronizer outputs are held inactive by ``test_mode``.
   * - Hold removed from the lane flops to the functional D pins of the first
       synchronizer stages and of the elastic buffers' read registers
     - ``shift``
     - In shift ``scan_clk`` reaches the lane flops through the short lane
       trees and these flops through the long core tree. Their functional D
       pins capture nothing, because the scan flop's next state in the kit's
       Liberty is (SCE*SCD)+(!SCE*D) and ``scan_en`` holds SCE at 1. The scan
       shift simulation shifts every chain through these flops.

The sign-off configuration also lists the lane write sides as registers
clocked apart for pin timing, so that they are not held to the mean clock
arrival of the port registers. In shift, ``scan_clk`` reaches them through the
short lane trees about 1.2 ns ahead of the core tree, and those trees are
short for the 1.0 ns minimum input delay at the lane pins. This is no
constraint, and every path through them stays timed.

Power
-----

Release 1.1 gates the clocks of most registers in the data path and the
register file, and release 1.2 removes the registers that hold a constant.
Release 2.0 has 105 gates, each the kit's latch-based integrated clock gate
with test enable (``sg13g2_slgcp_1``) behind the wrapper ``clock_gate``. A
gate passes the clock only in cycles in which its enable is high, so its
registers draw no clock power while they hold their values. Of the 8,834
registers of release 2.0, 5,940 are behind a gate and 2,894 stay on the free
clocks. Release 1.3 had 111 gates.

Gating plan
~~~~~~~~~~~

The table lists the gates by unit, one row for each gate or group of like
gates. The count is the number of registers that the gates clock in the
synthesized netlist of release 2.0 (commit ``354bf2b``, 48,453 cells), taken
from the clock pin of every register. The last column is the fraction of
core cycles in which the enable is high on the testbench's workload run,
measured before release 2.0 or, where the row says so, on release 2.0. A
fraction that comes from the schedule alone is marked as not measured. For
the gates on ``axi_clk`` it is a fraction of ``axi_clk`` cycles, and it
depends on the accesses that software makes.

.. list-table::
   :header-rows: 1
   :widths: 20 30 24 9 17

   * - Gates
     - Enable
     - Registers
     - Count
     - Enable high
   * - Deskew lane stores, 4
     - The lane's push (``push``)
     - 8 entries of 15 bits per lane
     - 480
     - 49.3%
   * - Deskew output, 1
     - The pop (``pop_now``)
     - Released samples and frame bits
     - 60
     - 49.2%
   * - Demodulator line branches, 2
     - One cycle after a window start (``slot[1]``) or after another sample
       (``odd_arrived``)
     - Even branches of 5 and 6 samples, 154 per lane pair, and odd branches
       of 3 samples, 84 per lane pair
     - 476
     - About 25% each, not measured
   * - HB2 line branches, 8
     - The lane's turn without or with a pending Q output (``even_load``,
       ``odd_load``)
     - Even branches of 5 I and 6 Q samples, 180 per lane, and odd branches
       of 3 I and 3 Q samples, 99 per lane
     - 1,116
     - About 12.5% each, not measured
   * - NCO phase, 1
     - Restart or input (``phase_enable``)
     - Phase accumulator
     - 32
     - 12.3%
   * - NCO frequency, 1
     - Restart, commit load, input or upper half pending
       (``frequency_enable``)
     - Frequency accumulator and its carry
     - 50
     - 24.6%
   * - NCO sample, 1
     - Input (``in_valid``)
     - I and Q of lanes 0 and 1, I of lane 3 and the table angle
     - 110
     - 12.3%
   * - NCO lane 2, 1
     - Second lookup stage (``lookup_stage[1]``)
     - I and Q of lane 2
     - 40
     - 12.3%
   * - NCO mixing, 1
     - Fourth lookup stage (``lookup_stage[3]``)
     - I and Q of lane 3, held sine
     - 58
     - 12.3%
   * - NCO first pass, 1
     - First pass at the adder output (``first_enable``)
     - First result, which also drives the mixer's I output
     - 22
     - 49.1%
   * - NCO output, 1
     - Second pass at the adder output (``second_enable``)
     - Output lane and Q
     - 24
     - 49.1%
   * - Array write ports, 2
     - The queue chooses an entry for the port (``port_load``)
     - Bank, word and data, 57 per port
     - 114
     - Not measured
   * - Array channel write data, 8
     - A valid write port names the bank (``channel_write``)
     - 48 per bank
     - 384
     - 11.7%
   * - Array read capture, 8
     - An operand that is read and not masked takes the bank, seen one stage
       ahead (``bank_capture``)
     - 48 per bank, under the DOUT pins
     - 384
     - 49.2%
   * - Write queue entries, 8
     - A write can reach the entry (``entry_load``)
     - Bank, word and data, 57 per entry
     - 456
     - 50.8%, 54.5%, 33.6%, 16.6%, 7.6%, 0.2%, 0 and 0 for entries 0 to 7
       before release 2.0, whose queue holds up to 6 entries at 16 taps
   * - Array rounding constant, 1
     - First-step flag (``first``)
     - The two bits that the filters' shifts set, first unit only
     - 2
     - 56.25%
   * - Canceller release counts, 1
     - Restart (``restart``)
     - Released flag, origin index, origin cycle, quarter count and offset
       of each lane, 11 per lane
     - 44
     - One cycle for each release
   * - Canceller next correction, 1
     - One cycle after a restart or a slot start (``correction_due``)
     - Correction of the three spur angles for the next lane
     - 30
     - 4/64, and one cycle for each release
   * - Canceller reference angles, 1
     - Frame start (``frame_start_in``)
     - Three spur angles of the new frame
     - 30
     - 1/64
   * - Canceller sine table, 1
     - Table read or priming (``table_advance``)
     - Both table stages
     - 36
     - 50.1/64, release 2.0
   * - Canceller held cosine, 1
     - Cosine at the table output (``held_load``)
     - Held cosine
     - 18
     - 23.1/64, release 2.0
   * - Canceller lane buffers, 4
     - Input of the lane
     - I, Q and settling flag, 49 per lane
     - 196
     - 1/64 each
   * - Canceller slot controls, 1
     - Slot start (``slot_start``)
     - Lane, spur enables, update flag, step size and angle corrections of
       the slot
     - 40
     - 4/64
   * - Canceller running angles, 1
     - Slot start of lane 0
     - Three spur angles of the running frame
     - 30
     - 1/64
   * - Canceller estimate accumulators, 2
     - Estimate step of the real or imaginary part (``tag_estimate``)
     - 54 per part
     - 108
     - 12/64 each
   * - Canceller output, 1
     - Step 9 of a running slot
     - Lane, I, Q and settling flag
     - 51
     - 4/64
   * - Canceller weight step, 1
     - Update tag (``tag_update``)
     - Step before the step size, and the step size of its slot
     - 38
     - Up to 24/64, 0 with the canceller frozen or off
   * - Canceller early old weight, 1
     - Update tag in a cycle without an estimate read (``early_read``)
     - Old weight
     - 32
     - Up to 24/64, 0 with the canceller frozen or off
   * - Canceller new weight, 1
     - Update stage (``update_stage[0]``)
     - New weight
     - 32
     - Up to 24/64, 0 with the canceller frozen or off
   * - Canceller weights, 24
     - Write of that weight (``update_stage[1]`` with its part and index)
     - 32 per weight
     - 768
     - Up to 1/64 each
   * - Framer lanes, 4
     - Input of the lane
     - I and Q, 48 per lane
     - 192
     - 1/64 each
   * - Framer raw stage, 1
     - Raw sample in raw mode
     - Raw word and frame bit
     - 15
     - 0 in frame mode
   * - Framer port, 1
     - Sending, raw word staged or port valid
     - ``out_data``, ``out_valid`` and ``out_frame``
     - 18
     - 14/64 in frame mode
   * - Register file staged words, 4 on ``axi_clk``
     - Write decode of the word (``write_ctrl``, ``write_nco_freq``,
       ``write_nco_drift``, ``write_spur_freq``)
     - CTRL bits 15 to 12 and 9 to 1, NCO_FREQ, NCO_DRIFT and SPUR_FREQ0
       to 2
     - 173
     - About 1 cycle in 5,700
   * - Register file held write data, 1 on ``axi_clk``
     - Data accepted before its address (``hold_data``)
     - Data and strobes
     - 36
     - One cycle for each such write
   * - Register file clear request, 1 on ``axi_clk``
     - Write decode of STICKY (``write_sticky``)
     - Clear toggle and mask
     - 18
     - One cycle for each STICKY write
   * - Register file read channel, 1 on ``axi_clk``
     - Read accepted or response taken (``read_update``)
     - The read response, its port copy ``s_axi_rvalid`` and ``s_axi_rdata``
     - 34
     - Two cycles for each read
   * - Register file shadows, 1
     - Commit (``commit_load``)
     - The shadows except ``cfg_out_enable``
     - 176
     - One cycle for each COMMIT
   * - Register file sticky bits, 1
     - Event or clear (``sticky_update``)
     - STICKY
     - 17
     - Cycles with an event or a clear
   * - **Total, 105 gates**
     -
     -
     - **5,940**
     -

Against release 1.3, the array loses its eight issue gates and two of its
three rounding-constant gates and gains the two write port gates. The
canceller has 41 gates in place of 43, because the six gates of the next
references go and the held cosine, the early old weight, the release counts
and the next correction get one each. HB2 has eight branch gates in place of
four line gates, and the NCO mixer trades its sine gate for the lane 2 gate. No register that release 1.3 gated is clocked in every cycle in release
2.0.

The 2,894 registers on the free clocks are of three kinds:

* The lane write sides (252 registers) and the synchronizer flops (44),
  which are not gated. A write side loads on every lane clock edge, and its
  tree must stay short for the minimum input delay at the lane pins. A synchronizer
  must sample each edge.
* Groups of fewer than about 16 registers, where a gate would save less than
  it costs. These are counters, state and valid flags (among them the array's
  two port valid flags), the elastic buffers' sample registers, the
  deskew's frame indices (2 bits per lane), the canceller's 3-bit core-cycle
  count and its correction-due flag, and the register file's handshake
  state, toggles and flops that reset to one.
* Groups whose enable would be high in most cycles. These are the array's
  pre-adders and accumulators, its operands and its operand and control
  pipelines, the pair, product and result stages of the demodulator and HB2,
  the NCO's operands, products and sums, the canceller's product unit and
  operands, which work in 48 of the 64 cycles of a frame, and its spur phase
  accumulators, which advance every cycle.

The canceller's centre phase register (32 bits) also loads in every core
cycle, as in release 1.3, though only one value in each frame is used. The
canceller takes the references of frame k at edge S + 138 + 64 k from the
value that the register took at edge S + 137 + 64 k, and the
:doc:`interface` (Spur references) fixes that edge, because there the
register takes the NCO's phase, phase step and NCO_DRIFT shadow as they stand
before it. The register must therefore load on the edge that ends the cycle
before each frame start, and it may skip only the other edges. Nothing in the
canceller or in the centre phase module marks that cycle:

* ``frame_start_in`` comes one cycle too late. Loading on the frame start's
  own edge takes the step and the drift of a later edge, and a COMMIT can
  load the drift shadow at H + 1 and the step at H + 2 on any edge, so a
  COMMIT whose load falls on edge S + 137 + 64 k would change the references
  of frame k.
* The slot step of that cycle depends on the frame period. In the block it
  is step 5 of lane 3's slot (step 0 is the cycle after the slot start), or
  a cycle with no slot running before the first frame after a restart or a
  reset. In the canceller's unit test, whose frames are 65 cycles apart, it
  is step 6, and step 7 before the frame that follows the test's restart. An
  enable of those steps and of the idle cycles would keep the block's outputs
  and pass the unit test, but only for these frame periods. A frame start
  after any other slot step at the canceller's own ports would take a stale
  centre phase, which adds a fourth input sequence to the three under
  `LMS canceller`_, and the canceller would depend on the filter array's
  schedule.
* A count from the last frame start knows neither another frame period nor
  the first frame after a restart or a reset.

An enable that loads the register only when its next value differs keeps
every output at every port, but it still loads on every change of the NCO
phase, not only on the edge that is used, and it puts a 32-bit comparison
(about 60 cells) in front of the gate, on a path that is already at -0.67 ns
in synthesis. A frame start one cycle early from the filter array, which
holds it one stage ahead in its control pipeline, would let the register
load only on the edge that is used, at the cost of a port on the array and
on the canceller. That would save the clock power of 32 registers in 63 of
64 cycles, about 0.2 to 0.3 mW of release 1.3's 98.2 mW on the per-register
figures under `Power by group`_. Neither is built.

Enables
~~~~~~~

Each enable is built from the design's valid and strobe terms, such as an
input valid, a pipeline stage flag or a register write decode. The line
branches of HB2 are the exception. They open on their lane's turn of a free
count, the odd branch when a Q output is pending and the even branch
otherwise, and the turn also selects the line to be read. The demodulator's
branches open a cycle after a sample arrives, on registered copies of the
window start and of the odd sample.

An enable must be high in every cycle in which its registers load a value that
can later reach an output. This includes the terms that restart, clear or
start a unit. The NCO's phase gate therefore opens on ``restart`` as well as
on an input, its frequency gate on the commit's ``nco_load`` and on the cycle
after an input that stores the upper half of the add, and the deskew output
gate on every pop, the release included. The canceller's table gate opens on
``restart`` and in the cycle after a frame start while lane 0 is next,
because both prime the table for the next slot.

An enable may be high more often than that, which costs only power. The write
queue's entry enables are bounds of this kind. Some groups are the exception,
because their registers have no hold multiplexer and load on every edge that
their gates pass, so their enables are part of the function and must not be
widened. These are the deskew's store and output register, whose enables are
each lane's push and the pop, and the canceller's sine table, estimate
accumulators, held cosine and weights. Each opening of the table gate moves
the table's two stages. The canceller's accumulator and weight gates were of
this kind in release 1.3 already. The deskew's output gate has the sync decode
on its enable path, which kept 2.41 ns of slack at the clock tree stage of a
trial layout.

The gated RTL is checked against the RTL of release 1.0 with
``make gating-lockstep``. Both run side by side on all ten runs of the
testbench, and their output ports are compared after each edge of
``core_clk`` and ``axi_clk``. With the restart term taken out of the NCO phase
gate's enable (``make gating-lockstep-bad``), the comparison fails. The gates
of release 2.0 are covered by ``make lockstep-1v3`` against release 1.3, as
described at the start of this document.

The gate latches its enable while its clock is low. The enable must therefore
meet the gate's setup time at the gate's clock pin, which is reached earlier
than the registers behind it by the delay of the gate and its subtree. The
enable has that much less of the period than a path to those registers. Where
an enable would come from deep logic, it is formed from registered terms
instead. The demodulator's branch gates, for example, open on registered
copies of the window start and of the odd sample, one cycle after the sample
arrives. The reset term that the wrapper adds is timed in the same way, from
the reset synchronizer to the gate.

Test enable
~~~~~~~~~~~

``scan_en`` drives the test enable of all 105 gates. In scan shift it holds
them open, so all registers are clocked by ``scan_clk`` and the chains shift
through gated and free registers alike. In capture (``test_mode`` at 1 and
``scan_en`` at 0) the reset synchronizers are held inactive and each gate
follows its functional enable. A gated register then captures only if the
shifted-in state raises its enable. In ``func`` mode ``scan_en`` is 0 by case
analysis.

Resets of gated registers
~~~~~~~~~~~~~~~~~~~~~~~~~

The wrapper ORs the inverted reset of the gate's domain into the enable, so a
gate is open while that reset is asserted. Its registers are clocked, and
their asynchronous reset holds them at their reset values, as it holds the
free registers. This matters only to simulation, where a register held in
reset from time zero takes its reset value at its first clock edge. In the
first cycle after the reset ends, each gate follows its enable. Most enables
are valid or strobe terms that are low after a reset, so those gates stay
closed until data arrives. Two kinds of gate open in the first cycles after
the core reset. The even branch gates of HB2 follow a turn count that runs
from the reset, and the array's rounding-constant gate follows a first-step
flag that is taken from the slot table whether or not the array runs. Their
registers take values that no valid output uses, because the taps older than
the next release are masked and the rounding constant is loaded again beside
the first step of each output.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Reset
     - While asserted
     - First cycles after
   * - ``s_axi_aresetn`` alone
     - The gates on ``axi_clk`` are open, and the held write data, staged
       words, clear request and read channel hold their reset values. The
       port copies of ``s_axi_bvalid`` and ``s_axi_rvalid``, the latter on
       the read channel's gated clock, are held at 0 by ``s_axi_aresetn``
       itself from the moment it falls. The shadow gate stays closed,
       because ``commit_load`` contains ``axi_rst_n``, so the core keeps the
       last committed configuration. The
       sticky gate opens on events only, because ``clear_now`` contains
       ``axi_rst_n`` as well, and the sticky bits keep recording.
     - The gates on ``axi_clk`` follow their enables. The commit and clear
       toggles agree with the core's copies, so no commit or clear starts.
   * - Core reset alone
     - The gates on ``core_clk`` are open, and the shadows, the sticky bits
       and the gated data-path registers hold their reset values. The gates
       on ``axi_clk`` follow their enables.
     - ``commit_load`` stays low until a COMMIT, which is accepted once
       ``core_ready`` has risen. The shadow gate stays closed until then, and
       the shadows keep their reset values. The sticky gate opens
       on the first event.
   * - ``rst_n``, lane write sides
     - The write sides are not gated and reset as in release 1.0. The lane
       sends no samples, so its deskew store gate stays closed.
     - The store gate opens with the lane's first push after a sync.
   * - Lane soft reset
     - The shadow bit is loaded through the shadow gate at the COMMIT. The
       elastic buffer holds its sample valid low, so the lane's deskew store
       gate stays closed. The store keeps entries at or above its cleared
       fill count, which are never read. The deskew output gate keeps running for the other
       lanes and loads zeros for this one.
     - The store gate stays closed until the next realignment finds the
       lane's framed sample.

Power by group
~~~~~~~~~~~~~~

The figures are sign-off's power analysis at the typical corner, on the
testbench's workload run in the ``func`` mode, over the whole run.

.. list-table::
   :header-rows: 1
   :widths: 20 16 16 16 16 16

   * - Group
     - Release 1.0 (mW)
     - Release 1.1 target (mW)
     - Release 1.1 measured (mW)
     - Release 1.2 measured (mW)
     - Release 1.3 measured (mW)
   * - Sequential
     - 82.4
     - 49.5
     - 47.2
     - 44.4
     - 44.7
   * - Clock tree
     - 33.4
     - 23.5
     - 19.6
     - 18.8
     - 18.9
   * - SRAM
     - 19.4
     - 19.4
     - 16.9
     - 16.9
     - 16.9
   * - Combinational
     - 17.6
     - 17.6
     - 17.9
     - 17.8
     - 17.8
   * - Total
     - 152.8
     - 110.0
     - 101.6
     - 97.9
     - 98.2

The measured figures of release 1.1 are those of run gating1, the first routed
layout of release 1.1, recorded in the run record of the clock gating. Those of
release 1.2 are from run eco5, the ECO's layout, which the ECO's run record
describes, and those of release 1.3 from run v13rec, the layout of its ECO. The ECO removed 667 registers that hold a constant or that no output
reads, 434 of them behind gates, with their three gates and the logic that
only they fed, and the workload's power fell by 3.7 mW. The total target
is the power goal in the sign-off configuration. Its split is an estimate. On release 1.0's run, a core-clock register that only holds its
value draws about 6.4 uW in its flop and about 3 uW as its share of the clock
tree. Scaled by the enable fractions above, the gated registers save about
33 mW of sequential power and about 10 mW of clock-tree power. The tree
saves less than its share, because the trunk and the branches above the
gates still run in each cycle and the gates themselves are clocked. SRAM and
combinational power are taken as unchanged.

The SRAMs came out 2.5 mW lower than in release 1.0, because the gated write
data registers hold their value between writes, and the toggles at the macros'
data inputs fell from 18.8 to 3.0 per nanosecond over the eight banks. What
keeps the total from falling further is the registers that still load in most
cycles: the filter array's pre-adders, accumulators, operands and control
(about 1,100 registers in release 2.0), the arithmetic stages of HB2, the
demodulator and the NCO, the canceller's product unit and spur phases, and
the clock tree above the gates, which runs in every cycle.

The power of release 2.0 has not been measured, because it needs the routed
layout. Its changes move the power both ways. About 800 of the array's removed
registers were clocked in every cycle, and their flop and clock power goes.
HB2's and the demodulator's branches are clocked half as often as their lines
were, and the canceller's estimate reads the weights in 3 of its 6 steps
instead of 6. The demodulator's four held lanes (56 registers) stay on the free clock,
28 more registers clocked in every cycle than release 1.3's two held lanes.
Against that,
the deskew's store now shifts every held entry on a push, which adds an
estimated 0.4 mW, or about 1.2 mW if the read multiplexers' internal power
triples the cost of each change. The array's write port data run to all four
channels, where each bank had its own issue data, which adds an estimated 1 to
2 mW of wire power. In the canceller, the sine table and the held cosine take
about 1,930 more clock edges in every 64 cycles on the workload run, and the
product unit, the removed control and the removed reference and work registers
about 7,050 fewer, about 0.7 mW less on the per-register figures above. The
table's logic now switches in about 50 of 64 cycles instead of 8, which is not
estimated. The increases that are estimated add at most about 3.2 mW to
release 1.3's 98.2 mW, against the goal of 110 mW.

SRAM enables
~~~~~~~~~~~~

The SRAM banks need no clock gate. Each macro's ``A_MEN`` is the bank's
enable register in its channel, which is high only in a cycle that reads the
bank or writes a queued word into it, and the wrapper holds ``A_MEN`` low in
``test_mode``. One waste remains. The read claim of an operand looks at its
use and not at its mask, so a read whose sample is masked after a restart
still enables its bank. Its read capture gate stays closed. This happens only
in the first frames after a restart, until the lines have filled.

Area
----

Release 2.0 must fit a die of at most 2,700,000 um2. Under the rule of
`Floorplan`_ (52% utilization, an aspect ratio of 1.6 and whole sites and
rows) that die allows a core of at most 4,265 sites by 338 rows, which holds
less than 958,490 um2 of standard cells beside the eight SRAM macros. The
target is therefore at most about 958,000 um2 of standard cells at synthesis,
with every flop counted as its scan twin. Synthesis reports the plain flop of
49.0 um2, and the scan twin is 63.5 um2, so 14.5 um2 is added for each
register.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Figure at ``FINAL_TAPS`` 16
     - Release 1.3
     - Release 2.0
     - Target
   * - Cells
     - 53,881
     - 47,977
     -
   * - Registers
     - 10,640
     - 8,697
     -
   * - Clock gates
     - 111
     - 103
     -
   * - Standard cells, plain flops (um2)
     - 935,169
     - 800,647
     -
   * - Standard cells, flops as scan flops (um2)
     - 1,089,449
     - 926,753
     - below 958,490
   * - Share of the target
     - 113.7%
     - 96.7%
     - 100%

The figures come from ``make unit-area`` (see `Cells by unit`_). The standard
cells are the synthesis area less the 403,913 um2 of the eight macros, so the
35 cells of each SRAM wrapper count with them. The
flat synthesis, which ``make outline`` reads, comes out a little lower,
1,087,865 um2 for release 1.3, because the synthesis by unit keeps the units'
borders. Release 2.0 meets the target with about 31,700 um2 (3.3%) to spare.
The flat synthesis of the freeze netlist is under the budget as well, and the
rule gives it a core of 4,209 sites by 334 rows, smaller than the largest (see
`Floorplan`_).

The first plan (Chubut-DDC architecture, Timing and area budgets) estimated
about 42,600 cells at 24 taps before the clock tree and repair, and about
32,000 placed cells. The 32,000 was an estimate of that first plan, below
even its own sum by unit. The first synthesis counted 97,712 cells at 24 taps,
and each step of 8 taps moves the count by one complex unit of about 5,800
cells, so ``FINAL_TAPS`` was set to 16, the low end of its range. The planned
size was then corrected to release 1.0's measured count, 58,331 synthesized
cells with the eight macros and 71,092 placed cells without them. Neither
function nor padding was used to meet the estimate or the release 2.0 target.

Cells by unit
~~~~~~~~~~~~~

The table gives cells, registers and area by unit at ``FINAL_TAPS`` 16 for the
sources of release 1.3, with the patches of releases 1.2 and 1.3 folded in,
and for the sources of release 2.0. It comes from ``make unit-area``, a
second synthesis with the flow's settings that keeps each unit's border, so
you can read every release against the plan unit by unit. Its totals lie a
little above the flat synthesis, because the kept borders add buffers (2,206
um2 in release 1.0). The area is that of synthesis, with plain flops.

The plan gave figures for groups of units only, so a unit inside a group shows
none. Its figures are for 24 taps, and at 16 taps its array is one complex unit
of about 4,000 cells smaller, so its total is 38,600 cells.

.. list-table::
   :header-rows: 1
   :widths: 26 10 8 8 8 8 16 16

   * - Unit
     - Plan (cells)
     - Cells, 1.3
     - Cells, 2.0
     - Registers, 1.3
     - Registers, 2.0
     - Area, 1.3 (um2)
     - Area, 2.0 (um2)
   * - Lane write sides, 4
     - none
     - 840
     - 846
     - 252
     - 252
     - 17,208
     - 17,253
   * - Elastic buffers, 4
     - none
     - 635
     - 626
     - 128
     - 128
     - 10,811
     - 10,764
   * - Deskew
     - none
     - 2,751
     - 1,289
     - 614
     - 585
     - 48,027
     - 35,250
   * - **Lane write sides, elastic buffers, deskew**
     - **2,600**
     - **4,226**
     - **2,761**
     - **994**
     - **965**
     - **76,046**
     - **63,267**
   * - Demodulator with HB1
     - none
     - 2,277
     - 2,065
     - 851
     - 758
     - 55,594
     - 50,266
   * - HB2
     - none
     - 4,592
     - 4,251
     - 1,789
     - 1,507
     - 115,297
     - 101,049
   * - **Demodulator with HB1 and HB2, all lanes**
     - **11,000**
     - **6,869**
     - **6,316**
     - **2,640**
     - **2,265**
     - **170,891**
     - **151,315**
   * - **NCO mixer**
     - **4,500**
     - **5,350**
     - **5,231**
     - **689**
     - **571**
     - **77,893**
     - **71,824**
   * - Complex units of the array, 2
     - 8,000
     - 11,227
     - 9,703
     - 907
     - 367
     - 143,970
     - 106,769
   * - SRAM banks with their wrappers, 8
     - none
     - 280
     - 280
     - 0
     - 0
     - 405,920
     - 405,916
   * - Write queue, with the write ports in release 2.0
     - none
     - 1,867
     - 3,264
     - 464
     - 580
     - 35,679
     - 53,449
   * - Bank registers, crossbar and schedule
     - none
     - 8,029
     - 5,698
     - 2,053
     - 1,386
     - 158,766
     - 109,457
   * - Banks, queue, crossbar and schedule
     - 4,500
     - 10,176
     - 9,242
     - 2,517
     - 1,966
     - 600,364
     - 568,822
   * - **Filter array at 16 taps**
     - **12,500**
     - **21,403**
     - **18,945**
     - **3,424**
     - **2,333**
     - **744,334**
     - **675,590**
   * - Multipliers, 2 in release 1.3, one product unit in release 2.0
     - none
     - 5,390
     - 5,277
     - 266
     - 174
     - 62,359
     - 56,874
   * - Sine table
     - none
     - 664
     - 700
     - 36
     - 36
     - 7,329
     - 7,697
   * - Weights, references, accumulators, centre phase and control
     - none
     - 7,546
     - 6,302
     - 1,840
     - 1,605
     - 147,100
     - 124,919
   * - **LMS canceller**
     - **5,000**
     - **13,600**
     - **12,279**
     - **2,142**
     - **1,815**
     - **216,789**
     - **189,491**
   * - Framer
     - none
     - 577
     - 576
     - 251
     - 248
     - 15,629
     - 15,490
   * - AXI register file
     - none
     - 1,499
     - 1,531
     - 480
     - 480
     - 33,566
     - 33,809
   * - Clock muxes, synchronizers and glue at the top
     - none
     - 357
     - 338
     - 20
     - 20
     - 3,936
     - 3,774
   * - **Framer, register file, clocking and test**
     - **3,000**
     - **2,433**
     - **2,445**
     - **751**
     - **748**
     - **53,131**
     - **53,073**
   * - **Total by unit**
     - **38,600**
     - **53,881**
     - **47,977**
     - **10,640**
     - **8,697**
     - **1,339,082**
     - **1,204,560**

Release 2.0 has 1.24 times the planned cells, against 1.40 for release 1.3.
The demodulator with HB1 and HB2 stays at about half its plan, because one
shared instance of each serves the four lanes. The lane group, the NCO mixer
and the complex units are within 1.25 times their plan. The array's banks,
queue, crossbar and schedule (2.05 times) and the LMS canceller (2.46 times)
stay far over their plan, for the reasons given below. The plan's floorplan
(Chubut-DDC architecture, Floorplan) took about 9,000 flops, and release 2.0
has 8,697.

Area recovery in release 2.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The area that release 2.0 recovers was named from the netlists of releases
1.0 and 1.3:

* The kit has no flop with an enable, so every register bit that holds its
  value has an AND-OR-invert gate and an inverter beside its flop unless a
  clock gate clocks it. The deskew's store alone had 480 such bits.
* Synthesis keeps every register as written, duplicates included, so that the
  equivalence check can pair each register by name. A synthesis of release
  1.3 without that policy finds no constant register and merges 129 bits
  that equal another bit, mostly sign bits of products and sums, 118
  registers net.
* The filter array registered every bank input twice, at issue and in the
  bank's channel, split each product into two partial products, and carried
  its control word and operand flags through every stage.
* The canceller formed each of its two 32 by 18 bit products from two
  partial products with a 50-bit add (the kit has no full-adder cell), held
  six next and six current references, copied each sample into work
  registers, and read its 768 weight flops through two 12-to-1 selections
  and a 24-to-1.

Release 2.0 recovers this area in the RTL and keeps the register policy, so
duplicates are removed at their source. No function is removed, and every
output port is the same as in release 1.3 on every cycle, as the lockstep
described at the start of this document shows. The table gives each unit's
area with flops counted as scan flops.

.. list-table::
   :header-rows: 1
   :widths: 34 11 11 15 15 14

   * - Unit
     - Registers, 1.3
     - Registers, 2.0
     - Area, 1.3 (um2)
     - Area, 2.0 (um2)
     - Saving (um2)
   * - Deskew
     - 614
     - 585
     - 56,930.0
     - 43,732.6
     - 13,197.4
   * - Demodulator with HB1
     - 851
     - 758
     - 67,933.8
     - 61,257.1
     - 6,676.7
   * - HB2
     - 1,789
     - 1,507
     - 141,237.3
     - 122,900.6
     - 18,336.7
   * - NCO mixer
     - 689
     - 571
     - 87,883.1
     - 80,103.6
     - 7,779.5
   * - Filter array, with its SRAM wrappers
     - 3,424
     - 2,333
     - 793,981.6
     - 709,418.8
     - 84,562.8
   * - LMS canceller
     - 2,142
     - 1,815
     - 247,847.8
     - 215,808.3
     - 32,039.5
   * - Framer
     - 251
     - 248
     - 19,268.8
     - 19,085.6
     - 183.2
   * - Lane write sides, elastic buffers, register file and top, unchanged
     - 880
     - 880
     - 78,279.4
     - 78,359.5
     - -80.1
   * - **Standard cells without the macros**
     - **10,640**
     - **8,697**
     - **1,089,448.7**
     - **926,753.0**
     - **162,695.7**

A unit whose logic did not change moves by up to a few hundred um2 between
two syntheses, because synthesis draws its cells anew. The lane write sides,
the elastic buffers and the register file were left as they were. A gate per
entry in a lane write side would lengthen the hand-built lane trees and cut
into the hold margin at the lane pins, a shift structure there would move
entries while the core reads them, and a gate on an elastic buffer's sample
register would save only about 100 um2 per buffer.

Deskew
^^^^^^

Each lane still stores up to eight samples of 15 bits, and a push into full
storage without a pop is still an align error. The depth cannot shrink,
because a lane whose clock runs fast fills its storage to the eighth sample,
and a shorter store would report the overrun earlier. The eight entries of a
lane now form a shift register behind the lane's clock gate. A push shifts
the sample into entry 0 and moves every other entry up by one, and a pop
reads the oldest sample, which sits in the entry one below the lane's fill
count. The write and read pointers and the 480 hold multiplexers go. The
output register's gate opens on the pop itself, so its 60 hold multiplexers
go as well. The release count is taken from the low four bits of the epoch
count, and the pop phase from the inverse of ``out_valid``, because the two
agree in every cycle in which either is read.

The pop, the released sample, the frame check, underflow and overrun see
the samples of release 1.3 in every cycle. A sample pushed in a cycle that
flushes the lane is shifted in, where release 1.3 dropped it, but the fill
count is 0 after that cycle and only entries below the fill count are ever
read. At fill 0 the read index wraps to entry 7, but a lane pops only when
its fill is above 0, and a pop that is due at fill 0 is an underflow that
sends zeros in both releases. The deskew's unit test runs release 1.3's
deskew beside the new one and compares every output after every core edge
(see :doc:`front_end`).

The store's entries lost the hold multiplexer's delay. At the clock tree
stage of a trial layout on release 1.3's outline, the worst hold slack into
entry 0 fell from 0.237 ns to 0.108 ns at the fast corner, above the repair's
0.1 ns margin, and the deskew's worst setup slack rose from 1.39 ns to
1.77 ns. Should routing take entry 0 below the margin, at most 60 delay cells
(about 1,000 um2) are needed.

Demodulator and HB2
^^^^^^^^^^^^^^^^^^^

Each lane's delay line is split into an even and an odd branch. The odd taps
of a halfband are zero except the centre tap at age 5, so the odd branch holds
only three samples where the line held five odd ones. HB2 clocks each branch
on its lane's turn, the odd branch on the turn that computes the Q output. The
demodulator keeps its branches by lane pair and clocks them a cycle after a
sample arrives, from a register that holds all four lanes and is clocked only
with an input. The product and sum registers are sized from the least and
greatest values that they can hold, which removes the duplicated sign bits,
and the demodulator's turn bit, which always equalled a bit of HB2's, goes.

The branches count samples where the lines counted turns. That is exact
because the deskew sends a sample set every second cycle from the release
until a realignment stops it, and a lane that fails only reads zero, so
every lane's inputs alternate between even and odd samples until they stop.
A count of outputs since the restart opens a tap of age k for output m only
when 2m >= k, in both releases, and every tap that it opens finds the sample
that release 1.3's line held at the same age. Both units check this
schedule in simulation. The demodulator stops when a sample set is missing,
and HB2 stops when its lanes arrive out of turn or when a run resumes after
a cycle without an input and without a restart.

No stage gains logic, but two paths of the demodulator are slower when the
unit is synthesized alone, by ideal clocks before repair. Its sum, which
adds the three products in one stage, goes from -0.02 ns to -0.43 ns, and a
product from -0.07 ns to -0.33 ns. Part of the cause is that each product's
sign flop now drives the whole sign extension of its operand. Products of
release 1.3's width, 9 registers more, bring the sum back only to -0.22 ns.
HB2's sum alone does not move. In the synthesis of the whole block with
these changes alone, HB2's sum was the latest path by the synthesis's
estimate of the layout, with 0.02 ns to spare, or about -0.16 ns once the
0.18 ns that scan flops add is counted. Placement must repair these paths,
and if the demodulator's fail in the placed block, its sign copies are put
back.

NCO mixer and framer
^^^^^^^^^^^^^^^^^^^^

The mixer holds the sine of its fourth lookup stage behind the mixing gate
until its last lane step, and loads the cosine straight into the cosine
operand, so the registers of the cosine and sine in use (36) and the old sine
gate go. It takes lane 2 two cycles and Q of lane 3 four cycles after the
input from HB2's result register, which moves its words down by one place in
every cycle, so the 60 registers that kept lanes 2 and 3 go. Each word is read
while HB2's register still holds that set, so the mixer multiplies the same
values in the same cycles. Two properties beside the reads check in simulation
that the words moved down one place in each cycle. An HB2 that held its
register between results would keep its own outputs and pass the other tests,
yet the mixer would take wrong words for the last set of a run. Its first-pass
register now drives its I output, and the 22 output registers of I go. The I
output then differs from release 1.3 outside ``out_valid``, and the filter
array, its only reader, loads it only with ``in_valid``.

The framer stores header bits 15 and 13 in one register, takes its raw word's
bit 14 from bit 13 and its raw frame bit from the register that drives bit
15, which saves 3 registers.

Filter array
^^^^^^^^^^^^

Each bank input is registered once, in the bank's channel. The write queue
chooses at most two entries per cycle as before, against the banks that the
slot reads, and copies each into one of two write port registers with its
bank, word and data. In the next cycle each channel loads its bank registers
from the port that names its bank, or from the slot's read. Each port has a
valid flag, reset and clocked in every cycle, so a channel writes an entry
only in the cycle after the port took it. The issue registers of the eight
banks and their eight gates go.

Each complex unit multiplies the pre-added pair by the whole 18-bit
coefficient and adds the product to its 45-bit accumulator in one stage,
where release 1.3 registered two partial products and then their sum. The
centre tap and, on a first step, the rounding constant are added in the same
stage, and the rounding stage adds the accumulators of all units, so the
pair sums go. The control word and the operand flags are carried only as far
as they are read, and the rounding stage reads the slot table again for the
filter, lane and output number of its operation.

Every sum is exact in both releases, so every result is the same bit for bit.
The pipeline from the queue's choice to the result is three stages shorter,
so the slot table is read one cycle after the slot, where release 1.3 read it
two cycles ahead. Every result still reaches ``out_valid`` and the write
queue 11 cycles after its slot, and only the bank reads move three cycles
later against the writes. The schedule check follows the new timing at every
even length from 16 to 32 taps and passes. The write queue then holds at most
6 of its 8 entries below 32 taps and 7 at 32 taps, where release 1.3 held 4
to 6. After a reset or a restart the first slot read is slot 0 of frame 0,
so every output leaves in the same cycle as in release 1.3, and the
latencies of 100, 114, 128 and 142 cycles are unchanged. Between outputs,
``out_lane``, ``out_settling``, ``out_i`` and ``out_q`` of the array can
differ from release 1.3, and the canceller loads them only with
``out_valid``. The :doc:`filter_array` document gives the pipeline.

The multiply-accumulate of the first unit is the latest path of release 2.0.
The block's worst slack in synthesis, by ideal clocks before any repair, is
-0.91 ns (-2.99 ns in release 1.3, in the canceller), and synthesis's
estimate of the layout meets the clock with 0.09 ns to spare on that path
(0.15 ns in release 1.3), or about -0.09 ns once scan flops are counted. In a placement of the array's change on release
1.3's outline, with scan flops, repair and ideal clocks, the accumulator kept
+0.59 ns at 16 taps and +0.45 ns at 32 taps, and the paths from the write
ports across the column at least +0.69 ns. Neither has been through a clock
tree and routing. Should the multiply-accumulate fail there, the pipeline has
room for one more stage, with the slot table read in the slot's own cycle,
which the schedule check passes at every length. Should the port paths fail,
the port registers can be duplicated for each half of the column.

LMS canceller
^^^^^^^^^^^^^

The canceller keeps its function, its ports, its slot schedule and the
timing of every port. Every step adds the two products of a weight and a
reference, so release 2.0 forms that sum in one two-stage unit in place of
two multipliers and the adds behind them. The canceller reads the references
from its sine table within each slot, with the three spur angles of the
running frame copied from those of the new frame at lane 0's slot start,
instead of holding six next and six current references (216 registers). It
reads the lane's sample from the lane's buffer at the output step instead of
copying it at the slot start, registers the weight step before the step size
and the new weight before its write, and reads the weights through one
12-to-1 selection of the real and one of the imaginary weights, which the
estimate and the weight steps share.

The table gives the entries of the angles that release 1.3 looked up, the
running frame takes them at the same slot start, and every sum is exact, so
the operands and results are the same. The :doc:`datapath` document gives
the operands of every step, the order of the table reads and the cycles of a
restart.

Three input sequences give other outputs than release 1.3 at the
canceller's own ports. The block never gives any of them, because the
canceller's inputs are the filter array's outputs, whose timing is that of
release 1.3 at every length from 16 to 32. The array's frame start is its
lane 0 output, the four lanes follow 16 cycles apart and each lane repeats
every 64 cycles, a restart drops every later output of the running frame,
and the first output after a restart comes 100 cycles after the array's
first input, at least 125 cycles after the restart in the testbench's runs.
The core reset resets the array and the canceller together.

.. list-table::
   :header-rows: 1
   :widths: 36 32 32

   * - Input sequence at the canceller
     - What differs
     - Why the block never gives it
   * - A lane 0 slot with no frame start since the core reset
     - The references, zero in release 1.3 and the table entries of angle 0
       in release 2.0
     - Every lane 0 input comes with a frame start
   * - An input of a lane in the cycle of its slot start or in the nine
       cycles after it
     - The sample and the settling flag read at step 9
     - A lane's slot starts 9 cycles after its input and 55 cycles before the
       lane's next input
   * - A lane 0 slot that starts in step 15 of the lane 0 slot before it
     - The imaginary estimate, because the odd estimate steps reuse the
       weights that the even steps read, and the weights after it
     - Only a restart allows it, and the next input comes at least 100
       cycles after a restart

The write into the 24 weights, the worst path of release 1.3 at -2.99 ns,
now starts at the new weight register. Synthesis times every path with ideal
clocks before repair, and its slacks include the 0.2 ns setup uncertainty
and the 5% late cell derate of the constraints but not the scan flops, which
add about 0.18 ns to each path. The canceller's worst path runs from the
operands into the first product stage, at -0.81 ns (-0.69 ns in release
1.3), and the second stage is at -0.60 ns, so with scan flops they come to
about -0.99 ns and -0.78 ns. In a synthesis of release 1.3 with only the
canceller's change, the block's worst path was -0.90 ns in HB2, about
-1.08 ns with scan flops. The centre phase path, whose logic did not change,
reads 0.27 ns worse than in release 1.3, so these figures move by about
0.3 ns between syntheses. Placed timing of the canceller comes from the
layout of release 2.0, which has not been run. The canceller stays 2.46
times its plan, mainly for the 768 weight registers, the product unit and
the spur phase accumulators, which the function needs.

Changes weighed and not made
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

* A deskew store of seven entries would report an overrun about 40 core
  cycles earlier, which changes ``ev_align_error``, STICKY and STATUS.
* A clock gate per deskew entry would save about 0.8 mW but costs 28 more
  gates and about 1,100 um2.
* Summing both products of an NCO pass in the multiply stage would save
  about 56 registers but deepens the mixer's worst path.
* One sine table for the mixer and the canceller (about 7,200 um2 each)
  needs their lookups never to meet, which needs a change of the canceller's
  schedule.
* A gate on the canceller's centre phase register needs an early frame start
  from the array (see `Gating plan`_).
* Registering the two high products in the canceller's first product stage,
  in place of the weights and the high reference bits (82 registers against
  80), would leave only an addition in the second stage. The first stage
  sets the canceller's worst path and would not get shorter.

Placed size
~~~~~~~~~~~

The placed count adds the trees, the repair and the scan logic to the
synthesized standard cells. The table takes each addition from the layout of
release 1.0, and it shows what placement adds to a netlist of this design.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Step
     - Cells
   * - Synthesized standard cells, without the eight SRAMs
     - 58,323
   * - Tie cells for the SRAM pins, 16 at the floorplan and 1,625 at
       placement
     - +1,641
   * - Scan output gates and buffers, lockup latches with their tie cells,
       ``scan_en`` and ``test_mode`` buffers
     - +27
   * - Clock trees
     - +1,727
   * - Core reset tree
     - +1,669
   * - Hold repair
     - +1,565
   * - Timing, slew and port repair, with one antenna diode
     - +10,399
   * - Synthesized cells taken out by the reset tree and the repair, mostly
       buffers and inverters
     - -4,259
   * - **Placed cells**
     - **71,092**

In release 1.0 the standard-cell area grew from 991,343 um2 synthesized to
1,296,679 um2 placed, 57.7% of the core with the macros. The swap to scan
flops after the floorplan accounted for about 163,800 um2 of it, because each
of the 11,270 flops grew from 49.0 um2 to 63.5 um2. Release 1.3 has 68,218
placed cells. In the floorplan runs of the release 1.3 sources in the
4,265-site by 338-row core, which start at 57.0%, utilization was 60.0% after
placement and 63.3% after global routing. Release 2.0 starts at 52.0% of its
frozen core. In run main1 its cells and macros came to 58.5% of the core at
the legalization of the ECO stage, after that stage's hold buffers, and the
routed layout of that run is not closed.

The sign-off configuration plans 64,000 cells, twice the first estimate,
because synthesis settings alone move the count by half. Its size check
counts the synthesized logic without buffers and ties, 56,209 cells in
release 1.0, and passes up to 96,000.

RTL freeze
----------

Release 1.0's RTL was frozen with a core of 2,171.52 um by 1,357.02 um
(4,524 sites by 359 rows), the outline that release 1.3 still has.

Release 2.0's RTL is frozen at commit ``180cac1``, on 2026-12-21. It changes
the RTL of release 1.3 for area with every output unchanged, as described
under `Area recovery in release 2.0`_. The freeze netlist is the flat
synthesis of that commit (``make synth``), 47,414 standard cells beside the
eight SRAM macros, with 8,697 flops that the outline counts as scan flops. The rule under
`Floorplan`_ gives it a core of 4,209 sites by 334 rows (2,020.32 um by
1,262.52 um) and a die of 2,043.36 um by 1,285.20 um, which keeps the die
within the goal of 2,700,000 um2. The floorplan script holds this core as
constants, and the feed points of the sign-off configuration follow it.
Coverage stays part of the continuous checks. After the freeze, a change of
the RTL needs a reason from a report, a review or a failing test.

One change followed the freeze. The clock gate of the demodulator's held lanes
failed the front end's unit bench and was taken out (design review B40), which
removes one cell and leaves the outline as it is.
