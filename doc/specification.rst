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
     - Eight samples of alignment storage per lane. Releases all lanes in one
       core cycle.
   * - ``polyphase_demod``
     - 1
     - 4 x 73.0 real to 4 x 36.5 complex
     - Quarter-rate demodulator with HB1 (11 taps). Filters the four lanes in
       turn from per-lane delay lines, each clocked on its turn.
   * - ``halfband_front``
     - 1
     - 4 x 36.5 to 4 x 18.25
     - HB2 (11 taps). Filters the four lanes in turn, one real output per
       core cycle.
   * - ``nco_mixer``
     - 1
     - 4 x 18.25
     - Phase accumulator with frequency and drift, sine and cosine table,
       complex multiply.
   * - ``filter_array``
     - 1
     - 18.25 to 2.28125
     - HB3 (7), HB4 (11), HB5 (23) and the final filter (``FINAL_TAPS``) on
       one multiplier array over eight SRAM banks.
   * - ``lms_canceller``
     - 1
     - 4 x 2.28125
     - Three spur references, complex weights per lane and spur, two shared
       real multipliers.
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
after the first synthesis, as described under `Area`_. Each unit has two
real multipliers of a sample component of at most 28 bits by an 18-bit
coefficient, with pre-adders for the symmetric tap pairs and accumulators.
Halfband centre taps are added by shift-add beside the multipliers.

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
reference model checks the whole static schedule for bank conflicts over the
eight-frame period at 16, 24 and 32 taps. At 32 taps the lines use 352 of the
512 words.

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
per-sample step (SPUR_FREQ) every core cycle, not by the whole step once per
frame. A realignment can move the frame grid by any number of core cycles,
and the reference is then still sampled at the true output instant. The
reference is taken relative to the NCO phase, so a realignment moves the
reference and the spur together and the converged weights stay valid.

Frames after a restart
~~~~~~~~~~~~~~~~~~~~~~

The framer takes the frame mode at each frame start, and a frame in progress
always finishes. Raw capture is switched at once instead, because it must
show the first released sample, which comes long before the first frame. The
realigned flag goes to the first frame started after a restart and stays
pending until a flagged frame is sent, so a frame that was already running at
the restart never carries it. The sequence number counts the frames sent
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
west to east. The outline was derived from the synthesized netlist at RTL
freeze, with each flop counted at the size of its scan twin, and the
floorplan script holds it as constants from then on. The figures
below are those of the synthesis at freeze, 57,880 cells at 16 taps.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Area
   * - Standard cells, 10,874 flops counted as scan flops
     - 1,128,940 um2
   * - SRAM macros, 8 of 784.48 um by 64.36 um
     - 403,913 um2
   * - Cells and macros
     - 1,532,853 um2
   * - Core at 52% utilization (1,532,853 / 0.52)
     - 2,947,794 um2

With an aspect ratio of 1.6, the core width is the square root of 1.6 times
2,947,794 um2, or 2,171.7 um, which rounds to 4,524 sites of 0.48 um
(2,171.52 um). The height is 2,171.52 / 1.6 rounded to 359 rows of 3.78 um,
which is 1,357.02 um. The die adds 24 sites and 3 rows on each side, so it
measures 2,194.56 um by 1,379.70 um. The plan had estimated 1,958 um by
1,221 um from the planned cell count.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Region
     - Contents
   * - West strip, 693.5 um
     - The four lane groups from north (lane 0) to south (lane 3), each next to
       its pins with its write side fenced within 50 um of the edge and its
       elastic buffer in the next 100 um. ``deskew``, the shared
       ``polyphase_demod`` and ``halfband_front``, and ``nco_mixer`` between
       the lane groups and the SRAM column, and ``axi_regs`` fenced in the
       north-west corner.
   * - SRAM column, 784.5 um
     - Eight macros in four facing pairs stacked north to south, centred in
       the core.
   * - East strip, 693.5 um
     - The ``filter_array`` units, crossbar and scheduler against the column,
       then ``lms_canceller``, then ``framer`` at the middle of the east edge.

In each pair the upper macro is R0 with its pins facing south and the lower
is MX with its pins facing north. The two face a channel of 26 rows
(98.28 um). The channel is an exclusive fence that holds only the cells that
serve its two banks: the bank registers under the input pins, the read data
registers under the DOUT pins, the enable gates, the tie cells of the unused
pins, and the hold, reset and clock buffers of those registers. The issue
logic and the write queue stand outside the column, and their registers reach
every channel with a whole cycle (see :doc:`filter_array`). Pairs stand back to back 4 rows (15.12 um) apart, with a
placement blockage in the gap. Channel and gap are whole rows, so the rows
stay aligned with the macros. Macros are never rotated.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Column dimension
     - um
   * - Width (macro width 784.48 on the site grid)
     - 784.5
   * - One pair (2 x 64.36 + 98.28)
     - 227.0
   * - Four pairs and three gaps (4 x 227.0 + 3 x 15.12)
     - 953.4
   * - Margin north and south of the column ((1,357.02 - 953.4) / 2)
     - 201.8

The strips on either side of the column are (2,171.52 - 784.5) / 2 = 693.5 um
wide. The channels run west to east, which is the direction of the data.
Each bank's Q half lies on the west half of its pins and its I half on the
east half, so Q data enters and leaves the channels mostly at their west ends
and I data at their east ends. Metal5 runs west to east over the macros for
long data wires. The 68 west pins need a pitch of about 20 um and the 107 AXI
pins about 6 um over the west strip, both far above the kit's track pitch.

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
branch of the core tree must be checked against it. The latest sinks sit
behind the issue gates of the filter array, whose registers spread between
the write queue and the channels.

Power grid
----------

Metal1 follow-pins feed the standard-cell rows, and TopMetal1 straps run
north to south and carry the block's supply pins. TopMetal1 straps are 4 um
wide in VDD and VSS pairs at a pitch of 100 um. Each SRAM has its own Metal5
straps, 2 um wide and 20 um apart, which cross its Metal4 supply pins
(``VDD!``, ``VDDARRAY!`` and ``VSS!``, with ``VDDARRAY!`` on VDD) in either
orientation and connect up to TopMetal1. Metal5 carries no straps over the
cell rows, because the rails between such straps could not be joined by the
grid generator and need no help at these currents. TopMetal2 is left to the
chip, and signals route on Metal1 to TopMetal1.

The grid was sized for the specification's static drop of 3% per rail on an
estimate of 100 mW at 1.2 V spread over the core. On that estimate the drop
from the Metal1 rails, the via stacks, the TopMetal1 straps and the SRAM
straps stays under 4.2 mV, or 0.35%, so the straps are set by routing room
and the SRAM pins rather than by the drop.

On the workload's activity the block draws 101.6 mW at the typical corner
(152.8 mW in release 1.0).
The sign-off static IR analysis uses that activity and feeds each rail only
where the chip's TopMetal2 straps cross the block's TopMetal1 straps of that
rail, the 21 VDD straps and the 21 VSS straps east of x = 100 um. The drop passes the specification's limit on both rails. The
heights assumed for the chip's straps, which the chip must match or else
rerun the analysis, are given in the :doc:`integration` notes.

Scan
----

Every flop is a scan flop, in eight chains balanced to within 10%. Chains 0 to
3 start in lane write sides 0 to 3 and chain 4 starts in the AXI domain. Each
of these crosses into the core domain through a lockup latch. No chain, and
no lane or AXI segment ahead of a lockup latch, ends on the first stage of a
synchronizer, which must feed its second stage alone. Flops are swapped after
the floorplan, and the chains are stitched by location after the first global
placement. The release 1.2 ECO takes the removed flops out of the chains and moves the
junctions between chains so that they stay balanced. The routed design has 1,324 to 1,326
flops per chain, so one load takes about 53 us at 25 MHz. Every gate's test enable is ``scan_en``, so the gated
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
in two or three stages, no stage holds an adder wider than about 24 bits plus
one more level, and long paths are fixed in the RTL before layout. The kit
has no full-adder cell, so an adder bit costs about four cells.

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

At sign-off the worst slacks are as follows, with extracted parasitics and
the 5% derate.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Check
     - Worst slack
     - Mode and corner
   * - Setup
     - +0.146 ns
     - ``func``, slow
   * - Hold
     - +0.131 ns
     - ``func`` and ``shift``, fast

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
There are 111 gates, each the kit's latch-based integrated clock gate with
test enable (``sg13g2_slgcp_1``) behind the wrapper ``clock_gate``. A gate
passes the clock only in cycles in which its enable is high, so its registers
draw no clock power while they hold their values. Of the 10,606 registers of
release 1.2, 6,820 are behind a gate and 3,786 stay on the free clocks.

Gating plan
~~~~~~~~~~~

The table lists the gates by unit, one row for each gate or group of like
gates. The count is the number of registers that the gates clock in the
synthesized netlist. The last column is the fraction of core cycles in which
the enable is high on the testbench's workload run. For the gates on
``axi_clk`` it is a fraction of ``axi_clk`` cycles, and it depends on the
accesses that software makes.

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
     - Release or pop phase (``output_enable``)
     - Released samples and frame bits
     - 60
     - 49.2%
   * - Demodulator line pairs, 2
     - The pair's turn of a free turn count (``turn``)
     - Early and late lines, 294 per pair
     - 588
     - 50%
   * - HB2 lines, 4
     - The lane's turn of a free turn count (``turn``)
     - I and Q lines, 345 per lane
     - 1,380
     - 25%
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
     - I and Q of four lanes and the table angle
     - 170
     - 12.3%
   * - NCO sine, 1
     - Third lookup stage (``lookup_stage[2]``)
     - Held sine
     - 18
     - 12.3%
   * - NCO mixing, 1
     - Fourth lookup stage (``lookup_stage[3]``)
     - Lanes 2 and 3 kept, cosine and sine in use
     - 116
     - 12.3%
   * - NCO first pass, 1
     - First pass at the adder output (``first_enable``)
     - First result
     - 22
     - 49.1%
   * - NCO output, 1
     - Second pass at the adder output (``second_enable``)
     - Output lane, I and Q
     - 46
     - 49.1%
   * - Array issued write data, 8
     - A queued write waits for the bank and no read claims it
       (``issue_load``)
     - 48 per bank
     - 384
     - 11.7% to 13.1%
   * - Array channel write data, 8
     - Write issued to the bank (``issue_write``)
     - 48 per bank
     - 384
     - 11.7%
   * - Array read capture, 8
     - An operand reads the bank, seen one stage ahead (``bank_capture``)
     - 48 per bank, under the DOUT pins
     - 384
     - 49.2%
   * - Write queue entries, 8
     - A write can reach the entry (``entry_load``)
     - Bank, word and data, 57 per entry
     - 456
     - 50.8%, 54.5%, 33.6%, 16.6%, 7.6%, 0.2%, 0 and 0 for entries 0 to 7
   * - Array rounding constants, 3
     - First-step flag beside each stage (``first``, ``first_1``,
       ``first_2``)
     - Three stages of the two bits that the filters' shifts set, first
       unit only
     - 6
     - 56.25%
   * - Canceller reference angles, 1
     - Frame start (``frame_start_in``)
     - Three spur angles
     - 30
     - 1/64
   * - Canceller sine table, 1
     - Lookup busy (``lookup_busy``)
     - Both table stages
     - 36
     - 8/64
   * - Canceller next cosine and sine, 6
     - Table output of that value ready (``table_ready``)
     - 18 each
     - 108
     - 1/64 each
   * - Canceller lane buffers, 4
     - Input of the lane
     - I, Q and settling flag, 49 per lane
     - 196
     - 1/64 each
   * - Canceller work registers, 1
     - Slot start (``slot_start``)
     - Lane, sample and controls of the slot
     - 55
     - 4/64
   * - Canceller frame references, 1
     - Slot start of lane 0
     - Cosine and sine of three spurs
     - 108
     - 1/64
   * - Canceller estimate accumulators, 2
     - Estimate step of the real or imaginary part (``tag_estimate``)
     - 55 per part
     - 110
     - 12/64 each
   * - Canceller output, 1
     - Step 9 of a running slot
     - Lane, I, Q and settling flag
     - 51
     - 4/64
   * - Canceller step sums, 1
     - Update tag (``tag_update``)
     - Low and high step sums
     - 36
     - Up to 24/64, 0 with the canceller frozen or off
   * - Canceller step scale, 1
     - Update stage (``update_stage[0]``)
     - Weight step and old weight
     - 66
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
     - 17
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
   * - **Total, 111 gates**
     -
     -
     - **6,820**
     -

Synthesis removes the eight low bits of the canceller's low step sum
(``step_low[7:0]``), which no shift of the weight step reaches, so that gate
clocks 36 of the 44 bits in the RTL. The other counts are the RTL's.

The 3,786 registers on the free clocks are of three kinds:

* The lane write sides (252 registers) and the synchronizer flops (44),
  which are not gated. A write side loads on every lane clock edge, and its
  tree must stay short for the minimum input delay at the lane pins. A synchronizer
  must sample each edge.
* Groups of fewer than about 16 registers, where a gate would save less than
  it costs. These are counters, state and valid flags, the elastic buffers'
  sample registers, and the register file's handshake state, toggles and
  flops that reset to one.
* Groups whose enable would be high in most cycles. These are the array's
  multiply-accumulate pipeline, its operands, pair sums and operand and
  control pipelines, the pair, product and result stages of the demodulator
  and HB2, the NCO's operands, products and sums, the canceller's multipliers
  and operands, which work in 48 of the 64 cycles of a frame, and its spur
  phase accumulators, which advance every cycle.

Enables
~~~~~~~

Each enable is built from the design's valid and strobe terms, such as an
input valid, a pipeline stage flag or a register write decode. The lines of
the demodulator and HB2 are the exception. Each line is clocked on its turn
of a free count, which also selects the line to be read.

An enable must be high in every cycle in which its registers load a value that
can later reach an output. This includes the terms that restart, clear or
start a unit. The NCO's phase gate therefore opens on ``restart`` as well as
on an input, its frequency gate on the commit's ``nco_load`` and on the cycle
after an input that stores the upper half of the add, and the deskew output
gate on the release. An enable may be high more often than that, which costs
only power. The write queue's entry enables are bounds of this kind, and the
deskew output gate leaves out the realign term so that the sync decode stays
off the gate's path, while the load itself still waits for the pop.

The gated RTL is checked against the RTL of release 1.0 with
``make gating-lockstep``. Both run side by side on all ten runs of the
testbench, and their output ports are compared after each edge of
``core_clk`` and ``axi_clk``. With the restart term taken out of the NCO phase
gate's enable (``make gating-lockstep-bad``), the comparison fails.

The gate latches its enable while its clock is low. The enable must therefore
meet the gate's setup time at the gate's clock pin, which is reached earlier
than the registers behind it by the delay of the gate and its subtree. The
enable has that much less of the period than a path to those registers. Where
an enable would come from deep logic, it is formed from registered terms
instead. The array's issued write data, for example, opens on the queue's
pending banks and the read claims rather than on the queue's choice of
entries. The reset term that the wrapper adds is timed in the same way, from
the reset synchronizer to the gate.

Test enable
~~~~~~~~~~~

``scan_en`` drives the test enable of all 111 gates. In scan shift it holds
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
the core reset. The line gates of the demodulator and HB2 follow turn counts
that run from the reset, and the array's rounding-constant gates follow
first-step flags that are high while the array waits for its first sample.
Their registers take values that no valid output uses, because the taps
older than the next release are masked and the rounding constants are
loaded again beside the first step of each output.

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
       gate stays closed. The store keeps entries that its cleared pointers
       no longer read. The deskew output gate keeps running for the other
       lanes and loads zeros for this one.
     - The store gate stays closed until the next realignment finds the
       lane's framed sample.

Power by group
~~~~~~~~~~~~~~

The figures are sign-off's power analysis at the typical corner, on the
testbench's workload run in the ``func`` mode, over the whole run.

.. list-table::
   :header-rows: 1
   :widths: 24 19 19 19 19

   * - Group
     - Release 1.0 (mW)
     - Release 1.1 target (mW)
     - Release 1.1 measured (mW)
     - Release 1.2 measured (mW)
   * - Sequential
     - 82.4
     - 49.5
     - 47.2
     - 44.4
   * - Clock tree
     - 33.4
     - 23.5
     - 19.6
     - 18.8
   * - SRAM
     - 19.4
     - 19.4
     - 16.9
     - 16.9
   * - Combinational
     - 17.6
     - 17.6
     - 17.9
     - 17.8
   * - Total
     - 152.8
     - 110.0
     - 101.6
     - 97.9

The measured figures of release 1.1 are those of run gating1, the first routed
layout of release 1.1, recorded in the run record of the clock gating. Those of
release 1.2 are from run eco5, the ECO's layout, which the ECO's run record
describes. The ECO removed 667 registers that hold a constant or that no output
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
cycles: the filter array's multiply-accumulate pipeline, operands, control
and pair sums (about 2,000 registers), the arithmetic stages of HB2, the
demodulator and the NCO, the canceller's multipliers and spur phases, and the
clock tree above the gates, which runs in every cycle.

SRAM enables
~~~~~~~~~~~~

The SRAM banks need no clock gate. Each macro's ``A_MEN`` is the channel copy
of the bank's issue enable, which is high only in a cycle that reads the bank
or writes a queued word into it, and the wrapper holds ``A_MEN`` low in
``test_mode``. One waste remains. The read claim of an operand looks at its
use and not at its mask, so a read whose sample is masked after a restart
still enables its bank, and the read capture gate opens for it as well. This
happens only in the first frames after a restart, until the lines have
filled.

Area
----

The planned size of the block is 58,331 synthesized cells and 71,092 placed
cells at ``FINAL_TAPS`` 16, the shortest accepted final filter. These are the
figures of release 1.0, and you read the size of every later release against
them, unit by unit with ``make unit-area``. The synthesized count includes the
eight SRAM macros. The placed count does not, nor does the sign-off count of
synthesized cells (58,323).

The first plan (Chubut-DDC architecture, Timing and area budgets) estimated
about 42,600 cells at 24 taps before the clock tree and repair, and about
32,000 placed cells. The 32,000 was an estimate of that first plan, below even
its own sum by unit. The first synthesis counted 97,712 cells at 24 taps, and
each step of 8 taps moves the count by one complex unit of about 5,800 cells,
so ``FINAL_TAPS`` was set to 16, the low end of its range. Since the design
was still off the estimate at 16 taps, the planned size is corrected to the
measured count. Neither function nor padding was used to meet the estimate.

Cells by unit
~~~~~~~~~~~~~

The table gives cells, registers and area by unit for the RTL of release 1.0
at ``FINAL_TAPS`` 16. It comes from ``make unit-area``, a second synthesis with
the flow's settings that keeps each unit's border. Its total is 305 cells and
2,206 um2 above the flat synthesis, because the kept borders add buffers, 256
of them on the tied pins inside the SRAM wrappers. Every register matches the
flat netlist. The area is that of synthesis, with plain flops of 49.0 um2.

The plan gave figures for groups of units only, so a unit inside a group shows
none. Its figures are for 24 taps, and at 16 taps its array is one complex unit
of about 4,000 cells smaller, so its total is 38,600 cells.

.. list-table::
   :header-rows: 1
   :widths: 36 14 10 10 14 10

   * - Unit
     - Plan (cells)
     - Cells
     - Registers
     - Area (um2)
     - Ratio to plan
   * - Lane write sides, 4
     - none
     - 841
     - 252
     - 17,210
     -
   * - Elastic buffers, 4
     - none
     - 630
     - 128
     - 10,796
     -
   * - Deskew
     - none
     - 2,723
     - 614
     - 47,653
     -
   * - **Lane write sides, elastic buffers, deskew**
     - **2,600**
     - **4,194**
     - **994**
     - **75,659**
     - **1.61**
   * - Demodulator with HB1
     - none
     - 2,086
     - 851
     - 53,673
     -
   * - HB2
     - none
     - 4,139
     - 1,920
     - 115,476
     -
   * - **Demodulator with HB1 and HB2, all lanes**
     - **11,000**
     - **6,225**
     - **2,771**
     - **169,148**
     - **0.57**
   * - **NCO mixer**
     - **4,500**
     - **6,406**
     - **689**
     - **86,714**
     - **1.42**
   * - Complex units of the array, 2
     - 8,000
     - 11,685
     - 1,286
     - 163,405
     - 1.46
   * - SRAM banks with their wrappers, 8
     - none
     - 280
     - 0
     - 405,916
     -
   * - Write queue
     - none
     - 1,861
     - 464
     - 35,069
     -
   * - Bank registers, crossbar and schedule
     - none
     - 8,521
     - 2,183
     - 167,464
     -
   * - Banks, queue, crossbar and schedule
     - 4,500
     - 10,662
     - 2,647
     - 608,449
     - 2.37
   * - **Filter array at 16 taps**
     - **12,500**
     - **22,347**
     - **3,933**
     - **771,853**
     - **1.79**
   * - Multipliers, 2
     - none
     - 5,482
     - 266
     - 62,650
     -
   * - Sine table
     - none
     - 662
     - 36
     - 7,389
     -
   * - Weights, references, accumulators and control
     - none
     - 10,145
     - 1,808
     - 164,882
     -
   * - **LMS canceller**
     - **5,000**
     - **16,289**
     - **2,110**
     - **234,920**
     - **3.26**
   * - Framer
     - none
     - 1,017
     - 254
     - 19,311
     -
   * - AXI register file
     - none
     - 2,041
     - 499
     - 38,159
     -
   * - Clock muxes, synchronizers and glue at the top
     - none
     - 117
     - 20
     - 1,697
     -
   * - **Framer, register file, clocking and test**
     - **3,000**
     - **3,175**
     - **773**
     - **59,167**
     - **1.06**
   * - **Total by unit**
     - **38,600**
     - **58,636**
     - **11,270**
     - **1,397,462**
     - **1.52**
   * - Flat synthesis
     -
     - 58,331
     - 11,270
     - 1,395,256
     -

The demodulator with HB1 and HB2 is about half its plan, because one shared
instance of each serves the four lanes. The NCO mixer and the complex units
are within 1.5 times their plan. The plan's floorplan (Chubut-DDC
architecture, Floorplan) took about 9,000 flops, and release 1.0 has 11,270.

Units far over their plan
~~~~~~~~~~~~~~~~~~~~~~~~~

Three groups are more than 1.5 times their plan. The counts below are read
from the RTL of release 1.0 and from its netlist by unit. Two facts apply to
all three. The kit has no flop with an enable and release 1.0 has
no clock gate, so every register bit that holds its value has an AND-OR-invert
gate and an inverter beside its flop. Synthesis keeps every register as
written, constant and duplicate ones included, so that the equivalence check
can pair each register by name.

The LMS canceller has 16,289 cells against 5,000 planned. It contains:

* Two multipliers of a 32-bit weight by an 18-bit reference. Each is split
  into two 32 by 9 bit partial products and registered in two stages for the
  6.849 ns period (146 MHz) at the slow corner, which gives 133 registers.
  The kit has no full-adder cell, so the 50-bit shift and add of each
  multiplier takes 2,741 cells.
* 24 weights of 32 bits, the real and imaginary parts for three spurs in four
  lanes. Their 768 registers hold between updates. Two 12-to-1 selections
  read them for the multipliers, and a 24-to-1 selection for the update.
* Three 38-bit spur phase accumulators that advance every core cycle (114
  registers), four lane buffers (200), the current and next references
  (216), two estimate accumulators (110) and the multiplier operands (100).
* A quarter-wave sine table of its own (662 cells, 36 registers).

The array's banks, queue, crossbar and schedule have 10,662 cells against
4,500 planned. They contain:

* The bank channel registers. Every bank's inputs (48 data bits, 6 address
  bits, enable and write) are registered at issue and again in the bank's own
  channel, and the 48 used bits of its read data are captured under the
  macro. That is 8 x (56 + 56 + 48) = 1,280 registers.
* The write queue of 8 entries of 58 bits (464 registers, 1,861 cells). Each
  cycle it picks two entries whose banks are free and routes them to any of
  the eight banks.
* The operand pipeline. The five operands keep their bank, use and mask bits
  for five stages and their address for one (155 registers), the control
  word runs through 12 stages (208 registers), and each of the five selected
  operands takes 48 registers and is chosen from eight banks.
* The pair sums, four of 50 bits (200 registers). At 16 taps the second pair
  is constant zero, and its 100 registers stay under the register policy.
* The eight macros and 272 cells in their wrappers.

The lane write sides, elastic buffers and deskew have 4,194 cells against
2,600 planned. They contain:

* The deskew's store for each lane, eight entries of 15 bits held in flops,
  which is 480 of its 614 registers. Each lane reads its store through an
  8-to-1 selection. The unit has 784 AND-OR-invert gates and 849 inverters,
  most of them in the hold and read paths of the store, and its 2,723 cells
  are about the plan of the whole group.
* Each lane write side holds four 15-bit entries in flops (60 of its 63
  registers), with 60 AND-OR-invert gates and 64 inverters beside them, in
  210 cells.

Placed size
~~~~~~~~~~~

The placed count adds the trees, the repair and the scan logic to the
synthesized standard cells. The table takes each addition from the layout of
release 1.0.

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

The standard-cell area grows from 991,343 um2 synthesized to 1,296,679 um2
placed, 57.7% of the core with the macros. The swap to scan flops after the
floorplan accounts for about 163,800 um2 of it, because each of the 11,270
flops grows from 49.0 um2 to 63.5 um2. The plan's floorplan had already taken
64 um2 per flop.

The table by unit is of the RTL of release 1.0. Release 1.1 adds 114 clock
gates and their subtrees, and the gates take the place of the hold
multiplexers in front of the registers that they clock, so its synthesized
count is lower. The run record of release 1.1 gives its figures.

The sign-off configuration plans 64,000 cells, twice the first estimate,
because synthesis settings alone move the count by half. Its size check
counts the synthesized logic without buffers and ties, 56,209 cells in
release 1.0, and passes up to 96,000.

RTL freeze
----------

The RTL is frozen. The outline is fixed at a core of 2,171.52 um by
1,357.02 um, derived under `Floorplan`_, and coverage is part of the
continuous checks. After the freeze, a change of the RTL needs a reason from
a report, a review or a failing test.
