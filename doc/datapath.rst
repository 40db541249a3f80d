Data path arithmetic
====================

Each lane turns 14-bit real samples at 73.0 MS/s into 24-bit complex samples
at 2.28125 MS/s. The chain is a quarter-rate demodulator folded into the first
halfband (HB1), a second halfband (HB2), the NCO mixer, three more halfbands
(HB3, HB4, HB5) and the final channel filter. The LMS canceller and the framer
follow. Every number in this document is produced by the reference model in
``model/``, and every constant that the RTL needs is generated into the
package ``ddc_pkg`` (``rtl/ddc_pkg.sv``) by ``model/gen_pkg.py``.

.. table:: Stages of one lane

   =============  ======  ============  =========  =====  ===========
   Stage          Taps    Rate out      Width out  Shift  Gain
   =============  ======  ============  =========  =====  ===========
   ADC sample             73.0 MS/s     14
   Demod and HB1  11      36.5 MS/s     18         13     16
   HB2            11      18.25 MS/s    20         15     4
   NCO mixer              18.25 MS/s    22         15     4
   HB3            7       9.125 MS/s    24         15     4
   HB4            11      4.5625 MS/s   24         17     1
   HB5            23      2.28125 MS/s  24         17     1
   Final filter   16      2.28125 MS/s  24         17     1
   =============  ======  ============  =========  =====  ===========

The final filter has FINAL_TAPS taps, 16 in this build. Any even length
from 16 to 32 is accepted.

Arithmetic rules
----------------

All values are signed two's complement. Coefficients are 18-bit integers
with a scale of 2^17, so 131072 stands for 1.0 and the halfband centre tap,
65536, is exactly 0.5. Every filter forms its full sum of products without
loss and then rounds once. Rounding by a shift S adds 2^(S-1) and shifts
right arithmetically by S, so ties round towards plus infinity. The result
is then saturated to the output width of the stage. The gain column above is
2^(17-S), the factor by which a stage with unity DC gain scales its input.

Note that any sign that the formulas below apply to a sum belongs to the sum
before the rounding. Negating after the rounding gives a different result
whenever the discarded bits are exactly one half.

Demodulator and HB1
-------------------

The 3 T Larmor frequency, about 127.73 MHz, lies near 7 fs/4 with fs =
73.0 MHz, in the fourth Nyquist zone. A real RF tone at 7 fs/4 + d aliases to
-fs/4 + d, and its mirror image to +fs/4 - d, so the sampled spectrum is
inverted. The demodulator therefore multiplies by e^{+j pi n/2}, which moves
the -fs/4 image to d and gives an upright baseband. The polyphase structure
and the folding of the mixer into coefficient signs follow "Polyphase Filter
Approach for High Performance, FPGA-Based Quadrature Demodulation", sections
II and III. Only the signs of the Q branch differ from the paper's, because
the paper mixes with e^{-j pi n/2}.

Sample index n counts the released samples of a lane from 0 at the restart,
which is the lane's framed sample, and every sample before the restart is
zero. A realignment that moves a lane's framed sample by m lane samples
therefore turns that lane's output by m quarter turns back against a mixing
that had counted on, and the LMS canceller turns that lane's references to
match. HB1 output m is formed when sample 2m arrives:

.. math::

   y[m] = \sum_{k=0}^{10} h_1[k]\, x[2m-k]\, j^{\,2m-k}

Because the odd taps of HB1 are zero except the centre, h1[5] = 0.5, this
folds into

.. math::

   I[m] &= (-1)^m \sum_{k \in \{0,2,4,6,8,10\}} h_1[k]\,(-1)^{k/2}\, x[2m-k] \\
   Q[m] &= (-1)^{m+1}\, h_1[5]\, x[2m-5]

Each of I and Q is rounded by HB1_SHIFT = 13 and fits 18 bits for every
input, so neither is saturated (:doc:`front_end` gives the bound of I). The Q
branch needs no multiplier: it is the sample five places back, times 8, with
an alternating sign, and its rounding never discards a nonzero bit. An even
sample reaches only I and an odd sample only Q.

You can check the convention with a single tone. An RF tone at 127.77 MHz,
20 kHz above 7 fs/4, must appear at +20 kHz at the output, and a tone at
127.73 MHz must appear at -20 kHz. A mirrored design shows the opposite
signs.

Halfbands
---------

A halfband of N = 4q + 3 taps has its centre at c = (N - 1)/2, which is odd,
and its only nonzero taps are the centre and the taps at odd distance from
it, which fall on even k. Decimating by 2,

.. math::

   \mathrm{out}[m] = \sum_{k=0}^{N-1} h[k]\, \mathrm{in}[2m-k]

and output m is formed when input 2m arrives. I and Q are filtered alike with
real coefficients. The two samples of each pair (k, N-1-k) are added before
the multiply, and the centre tap is a shift.

NCO mixer
---------

The NCO runs at 18.25 MS/s, one step per HB2 output. Its sample index p
counts from 0 at the restart and is common to the four lanes. It keeps a
32-bit phase and a 48-bit frequency accumulator whose upper 32 bits are the
phase step.

.. table:: NCO state

   ==========================  ============================================
   Event                       Effect
   ==========================  ============================================
   restart                     phase = 0, freq_acc = {NCO_FREQ, 16'b0}
   every sample p              sample p is mixed with phase[p], then
                               phase += freq_acc[47:16] and
                               freq_acc += sign-extended NCO_DRIFT
   commit changing NCO_FREQ    at the next sample, freq_acc =
   or NCO_DRIFT                {new NCO_FREQ, 16'b0} and the new drift
                               applies, while the phase carries on
   any other commit            no effect on phase or freq_acc
   ==========================  ============================================

The table index is phase[31:22], a = 0 to 1023. NCO_TABLE[i] holds
round(131071 sin(2 pi i/1024)) for i = 0 to 256, and the other quadrants
follow by symmetry: sin(a) is NCO_TABLE[a] for a below 256,
NCO_TABLE[512 - a] below 512, -NCO_TABLE[a - 512] below 768 and
-NCO_TABLE[1024 - a] above that. cos(a) is sin(a + 256). Every value then
equals round(131071 cos(2 pi a/1024)) exactly. The mixer multiplies by
cos - j sin:

.. math::

   I' = I \cos + Q \sin, \qquad Q' = Q \cos - I \sin

Each sum is rounded by NCO_SHIFT = 15 and saturated to 22 bits. A tone at
+f moves to DC when you set NCO_FREQ = round(f / 18.25 MHz x 2^32), taken
modulo 2^32 for a negative f. The 3 T Larmor offset of about -20 kHz, for
example, needs NCO_FREQ = 0xFFB82E03. NCO_DRIFT is in units of 2^-16 of the
NCO_FREQ step per sample, so a drift register of 1 changes the frequency by
about 6.5e-5 Hz every sample.

Filter array
------------

HB3, HB4 and HB5 decimate by 2 each as above. The final filter does not
decimate:

.. math::

   y[k] = \sum_{i=0}^{T-1} h_f[i]\, \mathrm{hb5}[k-i]

with T = FINAL_TAPS. It is symmetric with an even length, so its response is
zero at half the output rate. Samples older than the restart read as zero in
every line.

LMS canceller
-------------

The canceller is bit-exact transparent while it is disabled. When it is on,
it works per output k and per lane l as follows. The spur phases and the
centre phase are shared by the lanes, and each lane's reference is corrected
for that lane's own framed sample.

#. The reference angle of spur s for output k and lane l is
   spur_phase[s] - centre[k] plus the lane correction. centre[k] stands for
   phase[c(k)], where phase[p] is the NCO phase with which sample p is
   mixed and c(k) = 8k - 57 - 4 (FINAL_TAPS - 1) is the output's centre
   sample. It is computed from the NCO's state at sample 8k + 14 as
   described below.
   spur_phase[s] is the upper 32 bits of a 38-bit accumulator that adds the
   SPUR_FREQ[s] shadow, sign-extended, every core cycle, so it advances by
   the signed SPUR_FREQ[s] every 64 core cycles. Output k takes it at a core
   edge fixed to the frame grid, 69 core cycles before the edge that launches
   its header. A frame grid that a realignment moves by any number of core
   cycles therefore still takes the spur phase at the same point of its
   output. The :doc:`interface` gives that edge and the origin of the
   accumulator. Because the demodulator restarts its mixing at each lane's
   framed sample, a lane whose framed sample moves by m lane samples turns
   the spur in its output by m quarter turns back. The lane correction
   therefore turns lane l's reference back by q[l] quarter turns, the lane's
   samples since its framed sample at its first aligned release, modulo 4.
   The lane's framed sample can also move by e[l] core cycles against the
   frame grid, and the lane correction turns the reference on by the spur's
   phase advance over those cycles, as described below. The
   :doc:`interface` gives q[l], e[l] and the lane correction exactly. The
   reference is cos + j sin from NCO_TABLE at the 10-bit angle, which is
   bits [31:22] of the difference plus the lane correction.
#. The estimate is the sum over the enabled spurs of w[s] times the
   reference, rounded by LMS_ESTIMATE_SHIFT = 25. The weights are complex,
   LMS_W_W = 32 bits with LMS_W_FRACTION = 8 fraction bits.
#. The output is e = y - estimate, saturated to 24 bits.
#. Unless updates are held, every enabled weight takes
   w[s] += (e times the conjugate reference) >>> (LMS_UPDATE_SHIFT + mu),
   with LMS_UPDATE_SHIFT = 9, mu from CTRL as it stands at the start of the
   lane's slot, and saturation to 32 bits.

The step size is then 2^-mu of the error per output sample, and a weight
converges with a time constant of about 2^mu output samples. Updates are held
while the settling flag is set, while CTRL.lms_freeze is 1, and for disabled
spurs.

Note that the canceller acts as a notch about 2^-mu x 2.28125 MHz / (2 pi)
wide at each spur, and that it changes the gain of a signal at an angular
distance w from a spur (in radians per output sample) by about
2^-mu / (2 sin(w/2)). The test case uses mu = 3 to converge within its short
run, which suppresses its spurs by about 59 dB but moves the gain at DC by
about 20%. In a scan you must choose a larger mu, such as 10, which keeps
that error to a few tenths of a percent at the price of a time constant of
about 0.45 ms.

The newest NCO sample in output k is 8k, and the filters after the NCO
centre their delay on sample c(k), 8k - 117 at 16 taps, whose NCO phase the
spur carries in output k. When the canceller takes the references of output
k, the NCO holds the phase of sample 8k + 14, L = 4 FINAL_TAPS + 67 samples
after the centre (131 at 16 taps). The canceller steps that phase back by
the L steps between the two samples. Going back, each step is smaller by the
drift d / 2^16, so the L steps before sample 8k + 14 sum to
L F - DS d / 2^16, with F the step after that sample and
DS = L (L + 1) / 2 (8,646 at 16 taps). The drift term is taken from
d >>> 16. The exact formula and the core edges at which its inputs are taken
are given in the :doc:`interface`.

With no drift the centre phase is exact at a constant frequency for every
output whose span from c(k) to sample 8k + 14 holds no retune, because a
restart or a COMMIT that changes NCO_FREQ or NCO_DRIFT loads the accumulator
with NCO_FREQ and 16 zero bits, so every step is then F. An output whose
span holds a retune takes the new frequency for the whole span. The span is
L NCO samples, about L/8 = 16.4 output samples at 16 taps, so after a retune
about 16 outputs take a reference that is off by up to L times the change of
frequency (about 2.6 degrees for 1 kHz at 16 taps), and then the centre
phase is exact again. With a drift the centre phase is within about L + DS
LSBs of 2^32 of the NCO's own phase, which at 16 taps is 8,777 LSBs, less
than 2^-18 of a turn (less than 2^-17 at 32 taps). That is far below the
2^-10 of a turn of one step of the 10-bit reference angle. A realignment
restarts the NCO at NCO_FREQ and is a retune in this sense. The settling
outputs whose centre sample lies before the restart take the phase that the
NCO would have had at the restart's frequency and drift, as the
:doc:`interface` states.

A correction was chosen over a delay line of NCO phases because it needs
fewer cells and registers. A delay line needs 16 or more entries of the
32-bit phase, one per output over the span, and its entries from before a
restart would need the same computation. The correction takes 828 cells of
the layout, 32 of them the registers of the centre phase. For every output whose
span holds no retune it gets the phase that a delay line would give, exactly
without a drift and within the bound above with one, so the two differ only
in the outputs whose span holds a retune. The centre phase register loads in
every core cycle, for the reasons that the :doc:`specification` gives under
Gating plan.

A realignment also moves each lane's samples in time against the frame grid.
The spur phases are taken at a core edge of the frame grid, which moves by
the D core cycles of the sync's move, while a lane's framed sample moves by
m lane samples, which is 2m core cycles. Counted from the lane's first
aligned release, 2m - D is the lane's offset e[l], which the sync window
keeps within -3 to 3. The spur phase advances by SPUR_FREQ[s] / 64 each core
cycle, which is SPUR_FREQ[s] / 2^28 steps of the 10-bit angle, with
SPUR_FREQ[s] signed. The lane correction takes this advance from the upper
12 bits of the SPUR_FREQ[s] shadow as it stands when the correction is
formed (F12[s], signed) as e[l] F12[s] / 256 angle steps, rounded to the
nearest step. The rounding leaves at most half a step, and the bits below
F12 add less than 1/256 of a step for each core cycle of offset. For a spur
at 150 kHz, whose phase advances by 1.0521 angle steps each core cycle, F12
gives 269/256 = 1.0508, so the lane correction is off by about 0.0013 of a
step for each core cycle of offset before its rounding.

Each lane takes a slot of 16 core cycles, with the estimate in steps 0 to 5,
the output at step 9 and the six weight steps in steps 10 to 15, and lane 0
waits eight cycles after each frame start. A frame start in this section is
the edge at which the frame takes its references, 20 core cycles before the
frame start that the :doc:`interface` gives for the framer. Every step adds
two products of a
32-bit weight part and an 18-bit reference, so one two-stage unit forms that
sum. Its first stage adds the products of the low 10 bits of both references,
and its second stage adds the products of the high 8 bits to that sum and
registers the 51-bit result. Where a sum subtracts its second product, the
second reference is negated instead, which gives the same integer. The table's
values lie within +/-131,071, so a negated value fits the 18-bit operand.

The sum of the two products of a weight step fits in 43 bits, and its bits 42
to 9 are registered, which is the fixed shift of LMS_UPDATE_SHIFT. In the
next cycle the shift by mu, the old weight, the addition and the saturation
form the new weight, which is registered and written one cycle later. The
weights are read through one 12-to-1 selection of the real parts and one of
the imaginary parts. The estimate reads both in its even steps and reuses the
operands in the odd steps, which read the same two weights. A weight step
reads its old weight one cycle early, unless the estimate reads in that
cycle, and consecutive weight steps alternate between a real and an imaginary
part, so an early and a late read never need the same selection.

The sine table gives one value per cycle, two cycles after its angle, and an
18-bit register holds each cosine until its sine is at the table output. Each
odd step reuses the references of the even step before it. The estimate's
sines are read half a turn on, which the table returns negated. The operands
of the two products of spur k (k from 0 to 2) are as follows, where the
weights are those of the slot's lane and spur k and the errors are the slot's
output at step 9.

.. list-table:: Operands of the product unit
   :header-rows: 1
   :widths: 10 12 18 12 18 30

   * - Slot step
     - Weight a0
     - Reference b0
     - Weight a1
     - Reference b1
     - Sum of products
   * - 2k
     - Re w
     - cos
     - Im w
     - -sin from the table
     - Real estimate, Re w cos - Im w sin
   * - 2k + 1
     - Re w, kept
     - sin, the b1 of step 2k negated
     - Im w, kept
     - cos, the b0 of step 2k
     - Imaginary estimate, Re w sin + Im w cos
   * - 10 + 2k
     - Error I
     - cos
     - Error Q
     - sin from the table
     - Real weight step, eI cos + eQ sin
   * - 11 + 2k
     - Error Q
     - cos, kept
     - Error I
     - -sin, the b1 of step 10 + 2k negated
     - Imaginary weight step, eQ cos - eI sin

The canceller keeps the three spur angles of the new frame, taken at the
frame start, and those of the running frame, copied from them when lane 0
starts its slot. The table is read in this order within each slot:

.. table:: Table reads of one slot

   ==========  ===============================================  ================
   Slot steps  Angles given to the table                        Set of angles
   ==========  ===============================================  ================
   0 to 2      sine of spur 1, cosine and sine of spur 2        running frame
   7 to 9      cosine and sine of spur 0, cosine of spur 1      running frame
   10 to 12    sine of spur 1, cosine and sine of spur 2        running frame
   13 to 15    cosine and sine of spur 0, cosine of spur 1      next slot's frame
   ==========  ===============================================  ================

The three steps with the angles of spur 0 and spur 1 prime the table. They
leave the cosine of spur 0 in the held register, its sine at the table output
and the cosine of spur 1 in the table's first stage, which is what steps 0
and 10 read. A slot primes its own weight steps in steps 7 to 9 and the next
slot in steps 13 to 15, with the new frame's angles when the next lane is
lane 0. The set of angles is chosen in the first of the three steps and kept
for the other two. The table's clock gate opens only for these reads, so a
primed table holds its state until the next slot starts.

Each read adds to its angle the 10-bit lane correction of its spur for the
lane that it serves. A slot's own reads take the work correction, which the
slot controls load at the slot start, and a priming for the next slot takes
the next correction.

The lane corrections come from counts that the canceller loads at each
restart. Each elastic buffer's read pointer follows every sample that its
lane writes, and the deskew keeps the pointer's low two bits, the lane's
frame index, when it takes each lane's framed sample (:doc:`front_end`,
Deskew). A 3-bit count of core cycles runs free from the core reset. At a
restart, each lane whose aligned bit is set is marked as released. At the
lane's first such restart the canceller keeps the lane's frame index and
the cycle count as its origin, and sets its quarter count and offset to 0.
At every later one it loads the quarter count, which is the frame index
minus the origin's, modulo 4, and the offset, which is twice that
difference less the cycles since the origin, modulo 8. A lane that is not
aligned keeps its counts. These 44 registers share one clock gate that
opens on the restart, and they change at the edge after it.

The next correction is formed, as it loads, from the counts of the next lane
and from F12, the upper 12 bits of each spur's SPUR_FREQ shadow. For each
spur it is the offset times F12 plus 128, shifted arithmetically right by 8
bits, less 256 times the quarter count, modulo 1024. Its 30 registers load
on their own gate one cycle after a restart or a slot start
(``correction_due``), because either can change the next lane or its counts.
The spur phases add the same shadow, so a changed SPUR_FREQ reaches them and
the next correction at the same edge. The slot controls take it as the work
correction at the slot start. A slot that starts at or before the restart's
edge therefore keeps the lane correction of its own frame grid, and the
first slot of the new grid takes the new counts.

A restart, or a frame start while lane 0 is next, changes the next slot's
angles, so each primes the table again unless a slot is before its step 13.
Step 0 of a slot is the cycle after its start. A restart in cycle R starts
the table steps itself, in cycles R to R + 2. It clears the waiting inputs,
and an input in R + 1 is seen in R + 2, so the next slot starts in R + 2 at
the earliest and first reads the table in its step 0, in R + 3. There is no
spare cycle. Table steps that started one cycle after the restart, for
example behind a register on ``restart``, would give that slot wrong
references. The next correction, however, loads only at the end of R + 1,
so the restart's reads in R and R + 1, the cosine and sine of spur 0, add
the next correction from before the restart. After a frame start, lane 0
waits eight cycles, and a counter keeps that wait, so the slot starts do not
move.

The sample of a lane and its settling flag are read from the lane's buffer at
step 9, and the buffer is written again only by the lane's next input. The
canceller follows the equations above for every input sequence that the
filter array gives. Four sequences at the canceller's own ports fall outside
that schedule and give other results:

* A lane 0 slot with no frame start since the core reset reads the table
  entries of angle 0.
* An input of a lane in the cycle of its slot start or in the nine cycles
  after it changes the sample and settling flag read at step 9.
* A lane 0 slot that starts in step 15 of the lane 0 slot before it changes
  the imaginary estimate, because the odd estimate steps reuse the weights
  that the even steps read, and the weights after it.
* A lane 0 slot whose table was last primed by a restart's table steps takes
  the cosine and sine of spur 0 with the next correction from before the
  restart, which was formed for the lane then next and its counts then.

The block never gives any of them. Every lane 0 input comes with a frame
start, which primes the table again before lane 0's slot. A lane's slot
starts 9 cycles after its input and 55 cycles before its next one, and the
canceller's next input comes at least 100 cycles after a restart. The :doc:`specification` (Area recovery in release 2.0) gives the
filter array's timing that ensures this.

Framer words
------------

Each lane output is sent as three words: I[23:8], {I[7:0], Q[23:16]} and
Q[15:0].

Shifts and headroom
-------------------

The shifts are chosen so that a full-scale 14-bit tone in the passband
leaves about one bit of headroom at every stage. A real tone of amplitude A
gives a complex baseband amplitude of A/2, because the demodulator keeps only
one of its two images. The gains of the table above multiply to 2^10, so a
full-scale tone of 8191 reaches about 4.19 million at the output, half of the
24-bit range.

.. table:: Full-scale passband tone at each stage

   =============  =================  ===============  ========
   Stage          Tone amplitude     Full scale       Headroom
   =============  =================  ===============  ========
   HB1            65,528             131,071          1 bit
   HB2            262,112            524,287          1 bit
   NCO mixer      1,048,448          2,097,151        1 bit
   HB3 to final   4,193,792          8,388,607        1 bit
   =============  =================  ===============  ========

HB1 gets 4 bits of gain because its input is 14 bits and its output 18. Its
largest possible I sum, with every sample at full scale and the worst signs,
is 0.70 of its output range, and Q never exceeds 0.5, so HB1 never
saturates. HB2, the NCO and HB3 each take 2 more bits, matching their output
widths. The NCO product is scaled by 131071/131072, so its gain is slightly
under 4. HB4, HB5 and the final filter keep unity gain. Out-of-band signals
near full scale can still saturate a stage, which is why every stage
saturates rather than wraps. The model's full-scale tones at 0, 100, -400 and
790 kHz saturate no stage and peak 5.8 dB below the output range at 16 taps.

Coefficients
------------

``model/coefficients.py`` designs every filter with numpy. A halfband only
needs to reject the band that folds onto the passband when it decimates,
which is the band within 0.35 x 2.28125 MHz = 798 kHz of its output rate. For
each halfband the model designs a maximally flat set and a minimax set by
iteratively reweighted least squares over that band, quantizes both, and
keeps the one with the larger attenuation. The final filter is a minimax
design with its passband to 0.35 fs, its stopband from 0.45 fs and a
stopband weight of 10. Quantization rounds every tap and then moves the
taps with the largest rounding residue by one step, so that the coefficients
of every filter sum to exactly 131072. The DC gain of each filter is
therefore exactly 1.

.. table:: Measured filter figures at FINAL_TAPS = 16

   ======================  =================================  ========
   Filter                  Figure                             Value
   ======================  =================================  ========
   HB1                     rejection of the folding band      155.7 dB
   HB2                     rejection of the folding band      127.6 dB
   HB3                     rejection of the folding band      74.6 dB
   HB4                     rejection of the folding band      74.3 dB
   HB5                     rejection of the folding band      62.8 dB
   Final filter            ripple to 0.35 fs, peak to peak    0.52 dB
   Final filter            rejection from 0.45 fs             30.4 dB
   Final filter            -3 dB point                        872 kHz
   Whole chain             ripple within 798 kHz              0.54 dB
   Whole chain             worst alias onto the passband      63.2 dB
   ======================  =================================  ========

.. table:: Final filter length

   ===========  =============  ============  ===========  =============
   FINAL_TAPS   Ripple         Rejection     Group delay  SETTLE_FRAMES
   ===========  =============  ============  ===========  =============
   16           0.52 dB        30.4 dB       6.62 us      31
   24           0.079 dB       46.9 dB       8.37 us      39
   32           0.022 dB       58.0 dB       10.12 us     47
   ===========  =============  ============  ===========  =============

The tables below list the first half of every filter, and that of the final
filter at every accepted length. The second half mirrors it.

.. include:: datapath_coefficients.inc

Which frame carries which sample
--------------------------------

Every decimator forms output m when input 2m arrives, and every phase
restarts at the release. Output frame k of a lane therefore carries the
final filter output whose newest input is ADC sample 32 k, with an offset D
of zero. Frame 0 depends on sample 0 alone. The frame counted here is the
output index from the restart. The pipeline latency that separates the
release from the frame on the port is measured on the RTL.

One output reaches back over every filter's span, counted in ADC samples:

.. table:: Span of the impulse response

   =============  ====  ============  ===================
   Filter         Taps  Input step    Span
   =============  ====  ============  ===================
   HB1            11    1             10
   HB2            11    2             20
   HB3            7     4             24
   HB4            11    8             80
   HB5            23    16            352
   Final filter   16    32            480
   Total                              966
   =============  ====  ============  ===================

Frame k thus depends on samples 32 k - 966 to 32 k. It still reaches
before the restart while 32 k < 966, which holds for k = 0 to 30, so
SETTLE_FRAMES = 31 at 16 taps. These frames carry the settling flag, and the
canceller holds its weights while it sees them. In general SETTLE_FRAMES is
ceil(span / 32) with span = 966 + 32 (FINAL_TAPS - 16).

The group delay of the whole chain is the sum of each filter's half span,
483 ADC samples or 6.62 us at 16 taps, 611 samples or 8.37 us at 24 taps
and 739 samples or 10.12 us at 32 taps. An impulse at sample 32 k - 483
therefore peaks in frame k at 16 taps. The impulse case puts it at sample
957, and the peak lands in frame 45.

Running the model
-----------------

.. table:: Model scripts

   ========================  ==================================================
   Script                    Purpose
   ========================  ==================================================
   ``model/gen_pkg.py``      writes ``rtl/ddc_pkg.sv``, with ``--final-taps N``
                             for another length, and the coefficient tables
   ``model/check_model.py``  checks coefficients, filter figures, settling,
                             the sign convention, the NCO, headroom and the
                             canceller's passthrough, and exits non-zero on a
                             failure. ``--bad`` runs it on a broken coefficient
                             set, which must fail
   ``model/gen_cases.py``    writes the test vectors in ``tests/cases/``
   ``model/ddc_model.py``    the bit-true model itself, with integer
                             arithmetic throughout
   ========================  ==================================================

The file formats of the vectors are described in the README of the test
cases.
When you change FINAL_TAPS, run ``gen_pkg.py`` and ``gen_cases.py`` with the
same ``--final-taps`` value, so that the package and the vectors agree.
