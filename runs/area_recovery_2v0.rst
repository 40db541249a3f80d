Area recovery of release 2.0
============================

Release 1.3's sources measured 1,089,449 um2 of standard cells with every flop counted
as its scan twin (``make unit-area``, 10,640 registers), against a target of at most
958,490 um2 that the die goal of 2,700,000 um2 sets at 52% and 1.6:1. The changes below
bring the sources to 926,753 um2 (8,697 registers), 3.3% under the target, with every
port output equal to release 1.3's after every clock edge in all twelve testbench runs
(``make lockstep-1v3``, no mask). Each unit was changed on its own copy of the sources,
measured with ``make unit-area`` and checked with the lockstep, then the four were
joined and checked again.

Saved area is scan-counted (synthesis area with 14.5 um2 added for each register). The
slack is synthesis's own figure for the unit's worst path before repair, with ideal
clocks and plain flops, which moves by about 0.3 ns between runs on unchanged logic;
the placed figure is from a detailed placement with scan flops, derates and the clock
uncertainties, where one was made.

.. list-table::
   :header-rows: 1
   :widths: 14 40 12 10 24

   * - Unit
     - Change
     - Saved (um2)
     - Registers
     - Slack left (ns)
   * - Filter array
     - Two registered write ports in place of eight sets of issue registers
     - 23,792
     - -302
     - issue path removed; placed port data +0.69, channel registers +1.38
   * - Filter array
     - Whole-coefficient multiply and accumulate in one stage, no pair stage
     - 52,957
     - -631
     - -0.89 at synthesis; placed +0.59 (16 taps), +0.45 (32 taps)
   * - Filter array
     - Control carried only as far as read, one take flag per operand
     - 10,004
     - -146
     - placed result stage +0.65
   * - Filter array
     - Accumulators of 45 bits, the exact bound
     - 782
     - -12
     -
   * - Deskew
     - Each lane's store as a shift register read at the fill count
     - 13,174
     - -29
     - +0.91 at a fill count (was +0.42 at a store entry)
   * - HB2
     - Even and odd line branches, products and sums sized to their range
     - 18,327
     - -282
     - -0.73 product, -1.15 sum, unit alone
   * - Demodulator
     - Even and odd branches by lane pair, registered lanes, sized products
     - 6,487
     - -93
     - -0.69 product, -0.75 sum, unit alone
   * - NCO mixer
     - Lookups a cycle later, I from the first pass, lanes 2 and 3 from HB2's result
       register
     - 7,602
     - -118
     - register to register only
   * - Framer
     - Three header bits wired from the bits they equal
     - 176
     - -3
     -
   * - Canceller
     - One two-stage unit for the sum of two products, shorter weight step
     - 14,607
     - -133
     - -0.81 first product stage (release 1.3 -0.69)
   * - Canceller
     - References read from the sine table inside each slot
     - 12,478
     - -178
     - -0.60 table first stage
   * - Canceller
     - Sample read from the lane buffer at its step, two shared weight reads,
       reference split at bit 10
     - 6,373
     - -16
     - output path +0.65
   * - **Block**
     -
     - **162,696**
     - **-1,943**
     - flat synthesis wns -2.99 to -0.91

The rows of a unit are sums of measurements taken one after another, so synthesis noise
of a few hundred um2 falls in each. The block's figure is the joined sources against
release 1.3's.

Register policy
---------------

Synthesis keeps constant and duplicate registers so that the equivalence check can pair
registers by name. A synthesis of release 1.3 without that policy dropped 118 registers
and 19,731 um2, all of them bits equal to another register (mostly sign copies), none
constant and none complementary. The changes above remove those of HB2, the demodulator
and the framer at the source. 96 bits of the array and 2 of the canceller were left to
their units' changes, and a default-policy run on release 2.0 was not made.

Cells that read a tie cell
--------------------------

``make tie-readers`` counts them by unit. Release 1.3's layout netlist has 442 (433
logic cells on the ECO's ties, 5 lockup latches and 4 scan flops). Release 2.0's
synthesized netlist has 20, all by design: the reset synchronizers, the core ready flag,
the constant AXI response bits and the scan output buffers.

Where it stops
--------------

Each unit stopped where a further change would cost function or timing. The array kept
its channel registers (the fence and the macros' hold need them) and a spare queue entry
(a depth of 7 saves about 4,000 um2 but leaves no room at 32 taps), and rejected a
one-stage select and pre-add (1.48 ns of placed slack across the column). The deskew
kept its depth of 8 (a depth of 7 flags an overrun about 40 cycles earlier, which the
ports show) and its 8-to-1 read. The lane write sides and elastic buffers did not
change: a gate per entry lengthens the lane trees and a shift structure breaks the
crossing. The canceller's centre phase register still loads every cycle (see the
specification, Gating plan). Sharing one sine table between the NCO mixer and the
canceller was not tried.

Checks
------

Every unit's change passed all twelve lockstep runs on its own, and the joined sources
passed them again (build 530 s, runs 14 s). The unit tests (front end with the new deskew
lockstep bench, back end, the filter array at 16, 24 and 32 taps with the schedule check
at all nine lengths), the four-state check and ``lms-bad`` pass. The array's sources were
synthesized once at 24 taps (1,343,848 um2, wns -1.49 ns) and once at 32 taps (1,422,374
um2, wns -1.16 ns), and placed once at 32 taps (core slack +0.436 ns).
