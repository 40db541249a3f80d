Filter array
============

The filter array runs HB3, HB4, HB5 and the final channel filter of all four lanes on one set of
multiply-accumulate units. It takes the mixer's lane-serial samples at 18.25 MS/s per lane and
delivers one complex 24-bit sample per lane in every 64-cycle frame. The delay lines of all four
filters live in eight single-port SRAM banks of 64 words by 64 bits (``u_bank0`` to ``u_bank7``).

The array holds ``ceil(FINAL_TAPS / 8)`` complex units, so 2 at 16 taps, 3 at 24 and 4 at 32.
Each unit pre-adds the two samples of a symmetric tap pair, then multiplies I and Q by the pair's
coefficient and adds the products to its accumulator in one stage, over the steps of one output.
The halfband centre tap (exactly 0.5) is added as a shift of 16 bits in that stage of unit 0.
Every filter sums exactly and rounds once: the rounding stage adds the units' accumulators, which
hold 2^(S-1) from the first step, shifts right by the filter's own S and saturates to 24 bits.
The accumulators are 45 bits wide, which holds every sum of four steps of a 25-bit pair times an
18-bit coefficient.

Ports
-----

=================  =====  =====  ==================================================================
Port               Dir    Width  Meaning
=================  =====  =====  ==================================================================
``clk``            in     1      core clock, 146.0 MHz
``rst_n``          in     1      asynchronous reset, active low
``restart``        in     1      one-cycle pulse at the deskew release
``test_mode``      in     1      holds every bank idle during scan shift
``test_enable``    in     1      holds every clock gate of the array open (``scan_en``)
``in_valid``       in     1      one sample of lane ``in_lane``
``in_lane``        in     2      lanes 0 to 3 in order, one every 2 cycles
``in_i`` ``in_q``  in     22     signed sample from the mixer, read only in cycles of ``in_valid``
``out_valid``      out    1      one output of lane ``out_lane``
``out_lane``       out    2      with ``out_valid``, lanes 0 to 3 in order, 16 cycles apart
``out_i``,         out    24     with ``out_valid``, signed output of the final filter
``out_q``
``out_settling``   out    1      with ``out_valid``, set for the first ``SETTLE_FRAMES`` outputs
``frame_start``    out    1      with the ``out_valid`` of lane 0
=================  =====  =====  ==================================================================

The parameter ``FINAL_TAPS`` (default ``ddc_pkg::FINAL_TAPS``) takes any even length from 16 to
32. The parameter ``FINAL_COEF`` defaults to ``ddc_pkg::FIN_COEF`` and must be given together
with any other length.

Timing of the input
-------------------

The frame starts at the first ``in_valid`` after ``restart``. That sample is lane 0 at frame
cycle 0, and lane ``l`` of group ``g`` must then arrive at cycle ``8g + 2l`` of every frame. The
array does not check this rhythm. It keeps running while samples come, and a new ``restart``
clears it and waits for the next first sample.

Frame schedule
--------------

A static table of 64 slots (``rtl/array_schedule_pkg.sv``, written by ``model/array_schedule.py``)
gives the operation of each frame cycle. A block of 16 slots is repeated four times. Each block
holds one HB3 output of every lane, two HB4 outputs, one HB5 output and one final output, which
leaves one slot idle. A ``(+n)`` entry works on the data of the frame n frames back.

======  ========================  ========================  ========================  ========================
Offset  Block 0 (cycles 0-15)     Block 1 (16-31)           Block 2 (32-47)           Block 3 (48-63)
======  ========================  ========================  ========================  ========================
0       HB3 lane 1 out 3 (+1)     HB3 lane 1 out 0          HB3 lane 1 out 1          HB3 lane 1 out 2
1       HB3 lane 2 out 3 (+1)     HB3 lane 2 out 0          HB3 lane 2 out 1          HB3 lane 2 out 2
2       HB3 lane 3 out 3 (+1)     HB3 lane 3 out 0          HB3 lane 3 out 1          HB3 lane 3 out 2
3       HB3 lane 0 out 0          HB3 lane 0 out 1          HB3 lane 0 out 2          HB3 lane 0 out 3
4-5     HB4 lane 0 out 1 (+1)     HB4 lane 2 out 1 (+1)     HB4 lane 3 out 1 (+1)     HB4 lane 2 out 0
6-9     final lane 3 (+2)         final lane 0 (+1)         final lane 1 (+1)         final lane 2 (+1)
10-12   HB5 lane 1 (+1)           HB5 lane 2 (+1)           HB5 lane 3 (+1)           HB5 lane 0
13-14   HB4 lane 1 out 1 (+1)     HB4 lane 0 out 0          HB4 lane 1 out 0          HB4 lane 3 out 0
15      idle                      idle                      idle                      idle
======  ========================  ========================  ========================  ========================

The halfbands take 44 cycles per frame (HB3 one, HB4 two and HB5 three cycles per output) and
the final filter 16, at every length. The taps of one cycle are chosen so that they lie in
different banks:

======  ==========================  ==========================  ==========================
Filter  Step 0                      Step 1                      Step 2
======  ==========================  ==========================  ==========================
HB3     pairs 0/6, 2/4, centre 3
HB4     pairs 0/10, 2/8, centre 5   pair 4/6
HB5     pairs 0/22, 2/20            pairs 6/16, 4/18            pairs 8/14, 10/12, centre 11
======  ==========================  ==========================  ==========================

The final filter spreads its ``FINAL_TAPS / 2`` pairs over four steps by the same rule. The
generator finds that order for every even length from 16 to 32 and writes it to the package.

Bank mapping
------------

A word holds one complex sample, I sign-extended to 32 bits in the upper half and Q in the
lower. Every lane owns 16 words in each bank (word ``16 * lane + offset``). A halfband line is
kept as its even and odd branches. Sample ``n`` of a halfband line is number ``n / 2`` (rounded
down) in its branch, and a final-filter sample is number ``n`` in its line. A sample at position
``p`` of its branch or line is placed in bank ``(p + 2 * lane + 4 * odd) mod 8`` at offset
``base + p / 8``. The odd branch is moved by 4 banks, so a centre tap never shares a bank with
the pairs it is summed with.

==========================  ==============  ===========
Line                        Length (words)  Base offset
==========================  ==============  ===========
HB3 even, odd               8, 8            0, 1
HB4 even, odd               8, 8            2, 3
HB5 even, odd               16, 8           4, 6
final                       32              8 to 11
==========================  ==============  ===========

This uses 44 of the 64 words of every bank.

Write queue
-----------

Input samples and halfband results are written through a queue of 8 words. In every cycle the
banks read by the current slot are busy, and the queue chooses the two lowest entries whose banks
are free and differ. Each chosen entry is copied with its bank and word into one of two write
port registers, and in the next cycle every channel loads the port that names its bank. Each port
has a valid flag, which is reset, is clocked in every cycle and is set exactly when the port takes
an entry, so a port whose registers still hold a written entry never writes it again. New writes
fill the lowest free entries, the input sample before a result. Up to 2 writes arrive per cycle
(one sample every 2 cycles, one result per finished output), 60 per frame, while a frame reads
284 bank words at 24 taps. The check below follows every entry and finds at most 6 entries in
use at every even length below 32 taps and 7 at 32 taps, so 8 entries leave a margin of 1 at the
longest filter. An assertion in the queue fires if a write ever finds it full, and an assertion
beside the channels fires if a bank is read and written in one cycle.

Old samples and settling
------------------------

Every line keeps a fill count, derived from the number of frames since the first sample. A read
of a sample older than the first one after ``restart`` is replaced by zero, so old line contents
and the random contents of the banks after power-up never reach an output. Operations that fall
on data from before the first frame are not run and write nothing. ``out_settling`` is set for
the first ``SETTLE_FRAMES`` outputs of every lane after a ``restart``, because the earlier
stages still hold samples from before it. A read whose sample is masked still claims and enables
its bank, but its read capture gate stays closed and the select takes zero in its place.

Pipeline and latency
--------------------

==========  =====================================================
Cycle       Step
==========  =====================================================
t + 1       slot table read
t + 2       sample indices, banks, words and masks
t + 3       queue choice against the slot's reads, port registers
t + 4       reads and ports routed, bank registers in the channel
t + 5       bank access
t + 6       read data registered in the bank's channel
t + 7       operands selected and masked
t + 8       pre-add
t + 9       multiply and accumulate, centre tap added
t + 10      units summed, rounded and saturated, slot table read again
t + 11      ``out_valid``, or the result enters the write queue
==========  =====================================================

The queue's choice (bank claims and the choice of entries) serves all eight banks, so it has a
cycle of its own, and only the two chosen entries are registered. The routing to the banks and
the read addresses go in front of the bank registers in the channels, which stand between each
pair of facing banks. Reads and writes pass the channel registers alike, so the banks see them in
the same order as the queue chooses them. A port never names a bank that the channel reads in
the same cycle, because the queue chose it against the same slot's reads one cycle earlier.

Each unit takes the first-step flag beside the pre-added pair and the coefficient. On a first
step its accumulator loads the rounding constant (zero outside unit 0) plus the product in place
of its own sum, so every output starts afresh. The rounding stage takes the filter, lane and
output number of its operation from the slot table again, turned by the 10 cycles since the
slot, and the frame and fill counts go back by the slot's lag and by a frame that has begun
since. Only the valid flag of a last step runs the whole pipeline. After the first stage each
operand carries one flag, that it is read and not masked, in place of its use and mask flags.

Here ``t`` is the slot of the last step of an output. A slot's reads reach the banks 5 cycles
after the slot and a queued write 2 cycles after the queue chooses it, so a result can be read
at the earliest by the slot one cycle before it enters the queue. The schedule places its first
read 10 cycles after it enters the queue, which leaves 11 cycles of margin for queue waits.

After a reset or a ``restart`` the array is not running and issues nothing. The first input
sample starts it with the cycle count at 1, so the first slot read is slot 0 of frame 0. Slots 0
to 2 work on the frame before, so the fill count holds them back, and slot 63 of the frame before
the start is idle.

The latency from the ``in_valid`` of sample ``8v`` of lane ``l`` (the newest sample of output
``v``) to that output's ``out_valid`` is fixed:

====  ==============
Lane  Latency
====  ==============
0     100 cycles
1     114 cycles
2     128 cycles
3     142 cycles
====  ==============

All four outputs of one data frame come out 16 cycles apart, starting 100 cycles after the
frame's first sample, at every length and after every restart and reset. Between outputs,
``out_lane``, ``out_settling``, ``out_i`` and ``out_q`` hold no defined value, and the canceller
takes them only with ``out_valid``.

Schedule check
--------------

``python3 model/array_schedule.py --package rtl/array_schedule_pkg.sv`` rebuilds the table and
checks it at every even length from 16 to 32 taps over 72 frames, which covers the eight-frame
period of the bank pattern and the 32-frame period of the addresses. It follows the bank reads
5 cycles after their slot, 3 cycles later than in release 1.3, as the pipeline above issues
them, and the writes at the cycles at which samples and results arrive. It follows every read and write cycle by cycle, and fails on a
bank read twice in one cycle, a sample that is not in its word when it is read (a write too late
or an overwrite too early), a full queue, or missing outputs. It exits with 1 on a failure and
writes the package only when every length passes. ``--bad`` puts two HB5 pairs that share banks
into one step and must fail.

===========  ======  ==========  ======================================
Taps         Result  Queue peak  Conflicts
===========  ======  ==========  ======================================
16 to 30     pass    6 of 8      0
32           pass    7 of 8      0
bad          fail                1,140 at every length, bank read twice
===========  ======  ==========  ======================================

Unit test
---------

``tests/unit/run_filter_array.sh`` runs the simulator at 16, 24 and 32 taps, and ``TAPS``
names other even lengths. The testbench fills every bank with random words, sends a tone on lanes
0 and 2 and full-scale noise on lanes 1 and 3, and compares every output bit for bit with its own
model of the arithmetic above. It then restarts in the middle of the traffic, fills the banks
with new random words and repeats, and it also resets the array four times in mid-traffic, while
a write port holds an entry. It checks the lane order, ``frame_start``, ``out_settling``, that the
latency never changes, and that the write queue holds at most 6 entries below 32 taps and 7 at
32. It compares every bank write (enable, write, word and data) with the entry that the queue
chose two cycles before. At lengths other than the package's it uses a symmetric pseudo-random
coefficient set.
