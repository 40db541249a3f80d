Lane front end
==============

Each of the four ADC lanes enters the core through its own write side
(``lane_input``) in the lane clock domain and an elastic buffer
(``elastic_buffer``) in the core domain. One deskew unit (``deskew``) then
holds the samples of all four lanes and releases them together at a fixed
count of core cycles after an accepted ``sync``. Each lane's samples then pass
through the quarter-rate demodulator with the first halfband
(``polyphase_demod``) and the second halfband (``halfband_front``).

Write side and elastic buffer
-----------------------------

At every rising edge of its lane clock, the write side stores the pins
(14 data bits and the frame bit) into one of four 15-bit entries and
advances a 3-bit Gray write pointer. Writes are never blocked. While the lane
reset is asserted, the entries and the pointer are held at zero and samples
are dropped. The three pointer flops form one register (``wr_gray_reg``), so
that you can find and place them together.

The elastic buffer takes each pointer bit through its own two-flop
synchronizer (``u_sync_gray0`` to ``u_sync_gray2``), converts the pointer to
binary and reads one entry per core cycle whenever the synchronized write
pointer is ahead of its read pointer. The entry data are not synchronized.
They are read at least two core periods after the lane wrote them, because the
pointer change that announces an entry passes two synchronizer flops before
the read register samples the entry. An entry is overwritten four lane periods
(eight core periods) after it was written, so the read register samples stable
data.

The sample leaves the buffer in a register (``sample_valid``,
``sample_data``, ``sample_frame``). In the unit test, the delay from the lane
edge that captures a sample to the core edge that loads it into this register
was between 2.04 and 2.99 core periods over all lane phases.

A soft reset of the lane is a synchronous clear. While it is asserted, the
read pointer follows the synchronized write pointer, ``sample_valid`` stays
low and every sample is dropped. Reading resumes with the first entry written
after the soft reset is released.

The buffer also gives the deskew the low two bits of its read pointer
(``read_index``). The pointer always holds the number of samples that the
lane has written before the next one to be read, modulo 8, because it steps
once for each sample read and moves to the write pointer at an overflow or a
soft reset. Its low two bits therefore count the lane's samples modulo 4.

Deskew
------

The deskew unit captures the ``sync`` pin in a register. The core edge at
which that register takes the pulse is called the sync capture edge in the
rest of this section. Each lane has storage for eight samples, kept as a
shift register of eight 15-bit entries behind the lane's clock gate. A push
shifts the sample into entry 0 and moves every other entry up by one, and a
pop reads the oldest sample, which sits in the entry one below the lane's
fill count. A flush only clears the fill count, and entries at or above it
are never read.

A sync is accepted only when every lane's ``lane_ready`` bit is 1 and no
alignment is in progress. Otherwise it is ignored and ``ev_sync_ignored``
pulses. An accepted sync is agreeing when every lane is aligned, the output is
running and the sync arrives exactly 1024 k core cycles after the last accepted
sync (k of 1 or more). Every other accepted sync realigns.

A realigning sync stops the output (``running`` falls), flushes the storage of
every lane and clears every ``aligned`` bit. Each lane then drops its samples
until the first one with the frame bit set, which it stores together with
every later sample. Exactly ``RELEASE_COUNT`` core cycles after the sync
capture edge, every lane that stored its framed sample pops its head into the
output register in the same cycle, ``restart`` pulses with these samples and
``running`` rises. A lane pops every second cycle after that, and
``out_valid`` is high in the cycles that carry popped samples. A lane that has
no framed sample at the release stays not aligned and ``ev_align_error``
pulses for it.

In the cycle in which a lane takes its framed sample, the deskew keeps the
buffer's ``read_index`` in that lane's two bits of ``frame_index``. The read
pointer then always stands one past the framed sample, so the difference
between two kept values is the count of the lane's samples between its
framed samples, modulo 4. The LMS canceller takes these bits at
each restart (:doc:`datapath`, LMS canceller).

An agreeing sync changes nothing in the data path. ``RELEASE_COUNT`` core
cycles after its capture edge, every aligned lane's popped sample must carry
the frame bit. A lane whose sample does not loses its aligned bit and
``ev_align_error`` pulses for it. A lane that slipped by a sample is found in
this way at the next agreeing sync, and the sync after that realigns all four
lanes.

A lane that is not aligned delivers zeros (data and frame bit) while the
other lanes run, and its storage stays empty until the next realignment.
The ``aligned`` bit of a lane is cleared by:

- an overflow or a stopped clock reported by its elastic buffer
- an underflow (a pop with empty storage)
- its soft reset
- an align error (no framed sample at the release, a missed frame check, or a
  write into full storage)

The deskew's unit test runs the deskew beside release 1.3's, taken from that
release's commit, and compares every output after every core edge. It drives
a lane through fill 8 to an overrun, a lane fault in a push cycle and a later
pop at fill 0, a realigning sync in each output phase, agreeing syncs, core
resets at random clock phases with a sync at the first edge after each, lane
and soft resets, and a million cycles of random traffic. It fails when one of
these cases is reached too rarely. It must fail on a copy whose full flag
rises at seven entries and on a copy whose output gate leaves out the realign
term, and ``tests/unit/run_front.sh`` checks both.

Window and release count
------------------------

The framed sample of every lane must be captured at the lane pins between 0
and 4 core cycles after the sync capture edge. This window covers the unknown
phase of each lane clock and up to one lane period of skew between lanes.
``RELEASE_COUNT`` must cover the late end of the window. The table follows a
framed sample captured at the late end, counted in core edges after the sync
capture edge.

.. list-table::
   :header-rows: 1

   * - Step
     - Latest edge
   * - Sample captured at the lane pins (end of the window)
     - 4
   * - First synchronizer flop samples the new pointer
     - 5
   * - Metastability resolves one cycle late
     - 6
   * - Second synchronizer flop
     - 7
   * - Elastic buffer read register
     - 8
   * - Deskew storage
     - 9
   * - Earliest edge that can pop it into the output register
     - 10
   * - ``RELEASE_COUNT``
     - 12

The two cycles of margin cover the crossing path from the lane pointer flops
to the first synchronizer flop, which is constrained to one core period, and
one spare cycle. ``RELEASE_COUNT`` is 12, a local parameter of ``deskew``.

The early end of the window sets the latency. A framed sample captured at the
sync capture edge is stored 4 edges later and released at edge 12, so its
storage then holds up to five samples of its eight.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Core cycles
     - Time
   * - Sync capture edge to the output register load (every lane)
     - 12
     - 82.2 ns
   * - Pins to deskewed sample, capture at the early end of the window
     - 12
     - 82.2 ns
   * - Pins to deskewed sample, capture at the late end of the window
     - 8
     - 54.8 ns
   * - Limit of the specification
     - 14
     - 95.9 ns

The release depends only on the sync capture edge, so the latency from
``sync`` to the deskewed samples is identical on every lane and after every
reset.

Events
------

Every event is a single-cycle pulse in the core domain, registered one cycle
after its cause. The sticky bits are kept by the register file.

.. list-table::
   :header-rows: 1

   * - Event
     - Unit
     - Condition
     - Effect
   * - ``ev_overflow``
     - elastic buffer
     - more than 4 entries are waiting, outside soft reset
     - the read pointer jumps to the write pointer, waiting samples are dropped
   * - ``ev_stopped``
     - elastic buffer
     - no new entry for 16 core cycles, once until entries arrive again
     - none in the buffer
   * - ``ev_underflow``
     - deskew
     - an aligned lane pops with empty storage
     - a zero sample is delivered
   * - ``ev_align_error``
     - deskew
     - no framed sample at the release, a missed frame check, a write into
       full storage
     - none beyond the aligned bit
   * - ``ev_sync_ignored``
     - deskew
     - sync while aligning or while a lane is in reset
     - the sync is dropped

Every lane event except ``ev_sync_ignored`` also clears that lane's aligned
bit in ``deskew``, which takes the elastic buffer events on its
``lane_overflow`` and ``lane_stopped`` inputs.

Demodulator and halfbands
-------------------------

The demodulator forms one complex output from every two samples, with the
mixing by e^{+j pi n/2} folded into the signs of the first halfband's
coefficients. Its Q output is only the centre tap, which is exactly one half,
so it is the delayed sample with a sign and a shift. The second halfband
decimates the complex stream by two in the same way. The sample that comes
with ``restart`` is n = 0, older samples count as zero, and output m is formed
when sample 2m arrives.

One ``polyphase_demod`` and one ``halfband_front`` serve all four lanes in
turn, with one pre-adder per coefficient pair and one constant multiplier per
pair constant each. The demodulator computes the I output of one lane per core
cycle. The second halfband computes one real output per core cycle: I of lanes
0 to 3 as the even inputs arrive, then Q of lanes 0 to 3 four cycles later.

.. list-table::
   :header-rows: 1

   * - Port
     - Unit
     - Width
     - Meaning
   * - ``in_data``
     - ``polyphase_demod``
     - 56
     - the deskewed samples of lanes 0 to 3, lane 0 in bits 13 to 0
   * - ``out_valid``, ``out_lane``
     - ``polyphase_demod``
     - 1, 2
     - one output per cycle, lanes 0, 1, 2, 3 in consecutive cycles
   * - ``out_i``, ``out_q``
     - ``polyphase_demod``
     - 18 each
     - I and Q of the lane in ``out_lane``
   * - ``in_valid``, ``in_lane``, ``in_i``, ``in_q``
     - ``halfband_front``
     - 1, 2, 18, 18
     - the demodulator's outputs
   * - ``out_valid``
     - ``halfband_front``
     - 1
     - one pulse every 8 cycles
   * - ``out_i``, ``out_q``
     - ``halfband_front``
     - 80 each
     - I and Q of lanes 0 to 3, lane 0 in bits 19 to 0

Note that ``out_i`` and ``out_q`` of ``halfband_front`` are the taps of the
shift register that collects the eight results. In the cycle of
``out_valid`` it holds all eight, and in each later cycle the words move down
by one place. The NCO mixer loads lanes 0 and 1 and I of lane 3 in the cycle
of ``out_valid``, lane 2 two cycles later from the lowest places, and Q of
lane 3 four cycles later from the place of I of lane 3.

Each lane keeps its own delay line in flops, split into an even branch and an
odd branch. The even branch takes the samples that form an I output as they
arrive, and the odd branch the others. An output reads the even-age samples
and the sample of age 5, because the other odd taps are zero, so the odd
branch holds only the three samples up to that age.

In the second halfband the lanes take their turns by a count that runs free
from the end of reset, and the line whose turn it is gives the taps. The odd
branch of a lane is clocked on the turn that computes its Q output and the
even branch on the lane's other turns, each behind its own clock gate. A
branch is therefore clocked one cycle in eight while inputs arrive. The Q
line's even branch is one sample deeper, because Q is computed one turn after
I.

The demodulator keeps one line pair for lanes 0 and 2 and one for lanes 1 and
3, because the deskew delivers all four lanes in one cycle, and reads the
pair of the lane it filters. Every lane enters its line one cycle after it
arrives, from a register that holds the four lanes. The even branches are
clocked one cycle after a sample that starts a window and the odd branches
one cycle after the other samples, so each branch is clocked one cycle in
four. Lanes 2 and 3 are filtered two cycles after their sample arrives, so
their even branches are one sample deeper.

Every gate enable of the lines comes from registers. A line is not cleared at
``restart``. A count of outputs since the restart instead masks every tap
older than the restart when it is read. Every tap that the mask leaves open
reads a sample that arrived after the restart, because the deskew sends a
sample set every second cycle from the restart until a realignment stops it,
so the inputs alternate between even and odd until they stop. A lane that
fails reads zero and keeps its turns. The demodulator checks in simulation
that every sample set without ``restart`` follows the one before by exactly
two cycles, and HB2 that every input without ``restart`` carries the next
lane after an input in the cycle before, or lane 0. HB2's check therefore
also accepts lane 0 after a pause without ``restart``, which the block
cannot produce because the demodulator's check rejects the pause first.
Release 1.3 kept every
line whole and clocked it on every turn, and release 1.0 kept the lines as
rings that turned by one lane every cycle. Every output is the same in every
cycle.

Both units have four pipeline stages.

.. list-table::
   :header-rows: 1

   * - Stage
     - Register contents
   * - 1
     - tap pairs pre-added, with the mixing signs in the demodulator
   * - 2
     - products with the pair constants, each as wide as its least and
       greatest value need
   * - 3
     - sum of the products and, in the second halfband, the centre tap, as
       wide as its least and greatest value with the rounding constant need
   * - 4
     - rounded result, saturated in the second halfband

The demodulator's I output needs no saturation. Each of its three pair
constants multiplies the difference of two 14-bit samples, at most 16,383, so
the rounded sum stays within +/-91,130 for every input, against 131,071 for
18 bits. An assertion in the unit checks this bound in simulation.

.. list-table::
   :header-rows: 1

   * - Latency, from the ``restart`` sample at the demodulator input
     - Core cycles
   * - demodulator output of lane 0 (lane j follows j cycles later)
     - 4
   * - second halfband ``out_valid`` with all four lanes
     - 15

These latencies are the same after every restart. ``restart`` comes with the
first new sample. It drops every result still in either pipeline, so nothing
computed from older samples leaves a unit after a restart. The demodulator
relies on ``restart`` arriving only together with ``in_valid`` and asserts it.
