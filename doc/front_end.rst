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

Deskew
------

The deskew unit captures the ``sync`` pin in a register. The core edge at
which that register takes the pulse is called the sync capture edge in the
rest of this section. Each lane has storage for eight samples.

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
coefficients. The sample that comes with ``restart`` is n = 0, older samples
count as zero, and output m is formed when sample 2m arrives. The second
halfband decimates the complex stream by two in the same way, and its
restart also clears its delay lines and its decimation phase. Both units
share one multiplier per coefficient pair, and the second halfband computes I
and Q in consecutive cycles on the same multipliers. Each constant is split
into a high and a low half, so that a product takes two stages.

.. list-table::
   :header-rows: 1

   * - Stage
     - ``polyphase_demod``
     - ``halfband_front``
   * - 1
     - pre-add of tap pairs with the mixing signs
     - pre-add of tap pairs, I and Q
   * - 2
     - products with the constant halves
     - products with the constant halves, I then Q
   * - 3
     - products joined
     - products joined
   * - 4
     - first two products added
     - products added in pairs, centre tap by shift
   * - 5
     - sum completed, centre tap by shift
     - sum completed
   * - 6
     - rounded and saturated
     - rounded and saturated, I held for Q
   * - 7
     -
     - I and Q output together
   * - ``in_valid`` to ``out_valid``
     - 6 cycles
     - 7 cycles

``restart`` may come with the first new sample or before it. It also drops
every result still in the pipeline, so nothing computed from older samples
leaves a unit after a restart.
