Design review
=============

Before design work, reviewers who had no part in the specification worked
concrete cases through it, recomputed its budgets and reported the faults
that they could show. R1 to R12 are the findings of the first review, and S1
to S5 come from a second review of the alignment, restart and reset rules.
A1 and A2 are changes of the architecture, made after the first synthesis
and after the first routed layout, and A3 is the clock gating of release 1.1.
E1 to E3 were found while release 1.2 was specified and verified, and the
ECO that fixes E1 was reviewed in turn. A4 is the release 1.3 change that
fixes E2 and E3, and E4 to E7 were found while it was put into the layout.
Each was reviewed against the requirements and the specification by reviewers
who had no part in it. V1 and V2 are faults that the mutation check found later. Every fix is part
of the :doc:`specification` and the :doc:`interface`. The covering runs are
the testbench runs, the reference model's checks, the unit tests and the
sign-off checks named below. All twelve testbench runs pass, coverage passes,
and every layout check passes in the full sign-off run on the routed layout.

Release 2.0 moves the block to a die of at most 2,700,000 um2. A5 is the
recovery of standard-cell area in the RTL, with a row for each unit that
changes, and A6 is the floorplan and power grid of the smaller outline. Every
output of the area-recovered RTL equalled release 1.3's on every cycle of the
twelve testbench runs of that time, with no mask. Since P1 to P3, ``make
lockstep-1v3`` names the outputs that their fixes change, in the runs that
reach them, and shows every other output equal. Each unit's
change was first written as a section of the specification and reviewed by
reviewers who had no part in it and got only the requirements and that
section. Each built change was then read against release 1.3 by an engineer
who had not written it, who worked the review's findings through the built
design and added findings of the reading. B1 to B68 are those findings, by
unit: the filter array (B1 to B16), the deskew (B17 to B31), the register
policy with the demodulator, HB2, the NCO mixer and the framer (B32 to B37
from the review, B38 to B43 from the reading), the LMS canceller (B44 to
B49 from the review, B50 to B61 from the reading) and the floorplan (B62 to
B68). These reviews grade a finding high, medium, low or none, and
each status is that of the built design. P1 to P3 are faults of the RTL that
were found later by driving and reading only the block's ports, at 16 and at
32 final taps, with inputs that the :doc:`interface` allows. Each has a
testbench run that fails on the RTL before its fix.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 24 16 18

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - If every lane puts sample index k in bank k mod 8, the aligned lanes hit
       the same bank. In every eighth frame bank 0 then needs 72, 76 or 80
       accesses at 16, 24 or 32 taps, against 64 cycles.
     - major
     - The bank is the index plus twice the lane, modulo 8. An 8-word write
       queue, and a conflict check of the whole schedule.
     - The model's schedule check at 16, 24 and 32 taps, ``workload``
     - Fixed. The schedule check passes at all three lengths and fails
       on a bad schedule, and ``workload`` passes.
   * - R2
     - 127.73 MHz lies in the fourth Nyquist zone, so mixing with
       e^{-j pi n/2}, as for the first zone, takes the wrong image. An offset of
       -18.4 kHz comes out at +18.4 kHz and the NCO doubles it.
     - major
     - Mix with e^{+j pi n/2}, so only the Q signs change. The frequency
       convention is stated in the interface.
     - ``offset``
     - Fixed. ``offset`` passes.
   * - R3
     - A second sync N samples after the first, with N mod 4 = 1, leaves HB1
       pairing other samples. The latency moves by 2 cycles and the output
       turns by (-j)^N.
     - major
     - Every decimation phase and valid flag restarts at the release.
     - ``resync``
     - Fixed. ``resync`` passes.
   * - R4
     - An 8-entry buffer with a registered full flag needs about 9 core
       cycles for the read pointer's round trip. At the worst phase a sample
       is dropped and the lane moves by 2 cycles.
     - minor
     - Writes are never blocked. Overflow is detected in the core and is
       sticky. The write side has 4 entries.
     - ``resets``, ``raw``, ``lanes``
     - Fixed. ``resets``, ``raw`` and ``lanes`` pass.
   * - R5
     - With lane 2's clock at 13.6 ns of phase, the core takes a sync at
       14.7 ns while lane 2 is held in reset until 41.0 ns. Its framed sample
       is lost and the lane is released one sample off.
     - major
     - Each lane's reset state is synchronized into the core, and a sync is
       accepted only when every lane is ready. Per-lane aligned and sticky
       bits.
     - ``resets``, ``raw``, ``lanes``
     - Fixed. ``resets``, ``raw`` and ``lanes`` pass.
   * - R6
     - A re-sync 1,000 output samples after convergence turns a restarted
       spur reference by about 182 degrees, doubling the spur. An off-grid
       sync cuts a frame after 10 words, and a second sync while aligning
       overflows the early lane.
     - major
     - Spur references run free from the core reset and are taken relative to
       the NCO phase. Syncs are ignored while aligning, an agreeing sync
       changes nothing, and a frame in progress finishes.
     - ``lms``, which compares every frame before and after a re-sync off
       the epoch grid bit for bit with the model, ``resync``, the
       canceller's unit test with an NCO phase jump
     - Fixed. All three pass, and ``lms`` fails on a copy of the RTL whose
       spur references restart at the release (``make lms-bad``). A spur that
       runs on across a re-sync moved by a number of lane samples that is not
       a multiple of 4 was still added back, because ``lms`` restarts its
       input with the sync. P1 fixes that case.
   * - R7
     - A commit during the core reset got OKAY and was lost. An AXI reset
       alone cleared unshadowed lane soft resets. An AXI reset just before a
       commit edge loaded a mix of old, new and metastable fields.
     - major
     - A commit during the core reset answers SLVERR and a status bit reports
       reset values. The soft resets are shadowed, and the AXI reset is
       synchronous.
     - ``resets_alone``, ``axi``
     - Fixed. ``axi`` and ``resets_alone`` pass.
   * - R8
     - A soft reset driven from a register onto reset pins clears lane flops
       on chains 0 to 3 whenever a 1 shifts through.
     - minor
     - Soft resets are synchronous clears.
     - Scan shift simulation of every chain
     - Fixed. The scan shift simulation passes through all eight chains on
       the routed netlist.
   * - R9
     - A 28 by 18 multiply-accumulate is about 1,900 cells without a
       full-adder cell, so six units made the design about 49,500 cells.
     - major
     - Pre-adders halve the products, the array holds ceil(FINAL_TAPS / 8)
       units, and FINAL_TAPS is chosen after the first synthesis. It is 16,
       the shortest accepted length, so the array holds 2 units.
     - Cell count of the first synthesis, in the run record "First synthesis
       and outline"
     - Measured. 97,712 cells at 24 taps, and 57,880 at 16 taps with A1
       at RTL freeze. The planned size is corrected.
   * - R10
     - At 16 taps with 4 units, HB3 to HB5 need 44 of 48 cycles, 64 with the
       centre taps on the multipliers, and 60 with HB3 at 11 taps.
     - major
     - Centre taps by shift-add, and the 48-cycle rule on the halfband lengths
       and FINAL_TAPS.
     - The model's schedule check at 16, 24 and 32 taps
     - Fixed. The schedule check passes at all three lengths.
   * - R11
     - About 155 sinks behind the test select need two buffer levels, 0.85 ns
       with the port's driver and the derate, over the 0.8 ns limit.
     - major
     - The write side is four entries and the pointer, about 65 sinks on one
       buffer level, and the alignment storage is in the core.
     - Insertion and skew report after the clock tree, lane pin hold at the
       fast corner in sign-off
     - Fixed. Lane insertion is 0.670 ns at worst, and hold at the lane
       pins passes at the fast corner.
   * - R12
     - SRAM DIN holds 1.01 ns at the slow corner against 0.37 ns from a
       register under the pin. All 512 DIN pins miss hold by 0.69 ns, and by
       0.29 ns with an SRAM clock 0.4 ns early.
     - minor
     - The early SRAM clock branch, and about 600 hold cells budgeted in the
       channels.
     - Hold at both corners in sign-off, channel area after placement
     - Fixed. Hold passes at every corner, with the SRAM clock pins about
       0.4 ns ahead of the registers.
   * - S1
     - Lane 2's clock misses an edge while its storage holds spare samples.
       The lane is one sample late with no underflow, and every agreeing sync
       leaves it so while it reads aligned.
     - major
     - An agreeing sync checks every lane's frame bit. A mismatch, overflow,
       underflow, stopped clock or soft reset clears the aligned bit, and the
       next sync realigns all lanes.
     - ``lanes``, ``resync``
     - Fixed. ``resync`` and ``lanes`` pass.
   * - S2
     - After a realignment the SRAM lines still hold old samples, so about 38
       frames mix old and new data unflagged and the LMS adapts on them.
       Random SRAM contents at power-up do the same.
     - major
     - Samples before a release read as zero. The first SETTLE_FRAMES frames
       carry the settling bit, and the LMS holds its weights during them.
     - ``resync``, ``lms``, with random SRAM contents at the start
     - Fixed. ``resync`` and ``lms`` pass.
   * - S3
     - ``rst_n`` falling just before an ``axi_clk`` edge clears core flops at
       an arbitrary time, so AXI registers can see the core both running and
       in reset during one commit.
     - major
     - The core reset asserts on a ``core_clk`` edge, and the paths through
       the cleared flops to the AXI registers and the output are timed.
     - ``resets_alone``, the four-state simulation after reset, recovery and
       removal in sign-off
     - Fixed. ``resets_alone``, the four-state simulation, and recovery and
       removal in sign-off pass.
   * - S4
     - After 60 s of drift, a commit of an unrelated field either drops the
       drift or, in another reading, adds it to a later commit of the
       measured frequency.
     - major
     - Only a commit that changes NCO_FREQ or NCO_DRIFT reloads the frequency,
       with continuous phase. Any other commit leaves the NCO alone.
     - ``nco``
     - Fixed. ``nco`` passes.
   * - S5
     - A one-cycle core event that falls between two ``axi_clk`` edges is
       never seen by a sticky bit in the AXI domain.
     - major
     - The sticky bits are held in the core domain, and an event wins over a
       simultaneous clear.
     - ``axi``, with events at both phases of ``axi_clk``
     - Fixed. ``axi`` passes.
   * - A1
     - Four copies of the demodulator with HB1 and of HB2 took about 35,000
       cells at the first synthesis, against the plan's 11,000, and the
       design counted 97,712 cells against about 42,600. Most of it was wide
       pipeline registers and constant multipliers busy one cycle in four or
       eight.
     - major
     - One shared demodulator (``u_demod``) and one shared HB2 (``u_hbf``)
       filter the four lanes in turn from per-lane delay-line rings, one
       real output per core cycle, in 5,767 cells.
     - Bit-exact unit tests of both shared units against the model across
       restarts at odd and even sample counts, ``workload``, the review
     - Unit tests and ``workload`` pass. The review found no functional
       fault and two minor ones, listed below.
   * - A2
     - After detailed routing, nets from the bank issue logic (about 35 cells
       deep, serving all eight banks) to registers in another SRAM channel
       detoured round the column, -0.646 ns with an 834 um net of 3.16 ns
       slew, and global routing overflowed by 1,598 tracks at the channel
       mouths.
     - major
     - Every bank input is registered at issue and again in the bank's own
       channel, and the pair sums are rounded in the stage that adds them, so
       the schedule and the latency stay as they were. Each channel is an
       exclusive fence for the cells that serve its two banks.
     - Schedule check at 16, 24 and 32 taps, the array unit test,
       ``workload``, ``resets``, equivalence, the floorplan check, the review
       below
     - Fixed. All of these pass, and sign-off reads +0.284 ns of setup on
       the final layout. The review's findings are below.
   * - A3
     - Release 1.0 clocked all 11,270 registers on every edge, and register
       clock pins and the clock tree drew 115.8 of its 152.8 mW, while most
       groups load one cycle in two to one in 64.
     - major
     - 114 clock gates with test enable, on the design's valid and strobe
       terms, each with a planned subtree, and a power goal of at most
       110 mW.
     - ``make gating-lockstep`` and its failing case, the ten testbench
       runs, the unit tests, the clock report, sign-off, the review below
     - Fixed. Power 101.6 mW, every output equal to release 1.0 in every
       cycle of the ten runs. The review's findings are below.
   * - V1
     - The mutation check's front end read the variable part-selects of the
       lane entries and the two-dimensional deskew storage differently from
       the simulator, so the lanes came out permuted.
     - minor
     - Explicit selects, and one storage array per lane.
     - The mutation check's run with no mutant on, gate-level simulation
     - Fixed. Both pass.
   * - V2
     - The mutation check's mutant on the negative saturation of HB1's I
       output survived. Each of the three pair constants multiplies the
       difference of two 14-bit samples, at most 16,383, so the sum is at
       most 45,568 x 16,383 = 746,540,544 in magnitude, and I rounded by 2^13
       stays within +/-91,130 for every input, against -131,072 to 131,071
       for 18 bits. The saturation served no input.
     - minor
     - Both saturations are removed, and an assertion checks the bound.
     - The assertion in the demodulator's unit tests and in every testbench
       run. A worst-sign input reaches exactly +/-91,130, and a forced sum
       beyond the bound fails it.
     - Fixed. The unit tests stay bit-exact and all ten testbench runs pass.
   * - E1
     - Release 1.1 holds 394 register bits that never change or that no
       output reads, among them the second array unit's rounding-constant and
       centre-tap pipelines and their three gates, the second pair sum at 16
       taps, fixed header bits, reserved CTRL bits and constant AXI response
       bits.
     - minor
     - Release 1.2 removes them by an ECO on the released layout, with the RTL
       change as a patch. The ECO's README lists what stays and why.
     - The ECO's sign-off (frozen, equiv, rtl), ``make constant-registers``,
       ``make gating-lockstep`` on the patched RTL, the eleven testbench runs
     - Fixed in release 1.2.
   * - E2
     - The canceller takes the NCO phase of sample 8 k + 14 for output k,
       while the filters centre output k on sample 8 k - 117. A change of NCO
       frequency by d turns every reference by 131 d. After a 1 kHz retune
       about 4.5% of each spur (-27 dB) remains until the weights converge
       again, and a drift leaves a lag.
     - minor
     - Release 1.3 takes the NCO phase of the centre sample, stepped back
       from sample 8 k + 14 by the step and the drift and registered one core
       edge ahead of the references (A4).
     - ``lms_tracking`` (retune and drift on frozen weights), the ``lms`` run
       bit for bit with the model, the model's check of the centre phase
     - Fixed in release 1.3. -54.6 dB after the retune and -55.4 dB over the
       drift, against -26.6 and -21.9 dB on release 1.2's RTL.
   * - E3
     - ``s_axi_bvalid`` and ``s_axi_rvalid`` stay high for up to two
       ``axi_clk`` cycles after ``s_axi_aresetn`` falls, because the slave
       enters reset through its synchronizer, while the AXI protocol wants
       them low during reset.
     - minor
     - Release 1.3 drives both ports from copies of the response registers
       that ``s_axi_aresetn`` clears at once (A4).
     - The ``axi_reset`` run, which checks both valids from the fall of the
       reset at each of its 14 phases with a read and a write response
       pending
     - Fixed in release 1.3. The run fails on release 1.2's RTL (8 of 25
       samples high at the first phase).
   * - A4
     - Release 1.3 changes the canceller's reference and the AXI response
       ports as an ECO on release 1.2's layout.
     - minor
     - A second patch in a copy of the sources, a new module for the centre
       phase, and an ECO script that adds 876 cells without moving any.
     - Its own sign-off, ``make lockstep-1v2`` and its failing cases, the
       twelve testbench runs, the review below
     - Fixed. The review's findings are below.
   * - E4
     - The ECO's first form put the correction's adders, about 4.2 ns,
       ahead of the released angle subtraction, about 4.3 ns, so the 30 angle
       registers missed the core period by 2.96 ns in the flow's timing.
     - major
     - The centre phase is registered on the free core clock, which the
       frame edge allows (its inputs settle at least five cycles ahead), and
       the module is mapped against a 2.6 ns input delay.
     - Sign-off's setup at every corner
     - Fixed. Setup +0.250 ns at sign-off, the same worst path as in
       release 1.2.
   * - E5
     - The 32 new registers on the nearest leaf nets of the core tree drove
       10 leaf buffers past the kit's fanout limit of 8 (14 at worst).
     - minor
     - Four new leaf buffers, each a copy of a sibling on a parent net with
       room, drive 8 registers each.
     - Sign-off's electrical check, the ECO's clock check (within 50 ps of a
       sibling's register)
     - Fixed. Within 16 ps of the siblings.
   * - E6
     - The false path from ``s_axi_aresetn`` to the two valid ports matched
       no path, because the timer does not propagate the copies' clear arcs.
     - minor
     - Removed. Only the false path to the copies' reset pins stays, with
       its proof.
     - Sign-off's exceptions check
     - Fixed
   * - E7
     - The equivalence check left 24 to 53 registers undecided, the centre
       phase registers among them, when the doubly patched copy was
       synthesized whole and its adders mapped differently from the ECO's.
     - minor
     - The synthesis of the copy links the centre module's own netlist, the
       one that the ECO adds.
     - Sign-off's equivalence check
     - Fixed. It passes in 64 s.
   * - A5
     - Release 1.3's sources come to 1,089,449 um2 of standard cells with every
       flop counted as its scan twin, 13.7% over the 958,490 um2 that a die of
       at most 2,700,000 um2 allows at 52% utilization.
     - major
     - Area is recovered in the RTL of six units (A5.1 to A5.5) with every
       output unchanged, and synthesis keeps its register policy. 926,753 um2
       and 8,697 registers at 16 taps.
     - ``make lockstep-1v3`` on all twelve runs with no mask, ``make
       unit-area``, the unit tests, ``make four-state``
     - Met at synthesis, 3.3% under the target, and the lockstep passes.
       Placement, routing, power and sign-off of release 2.0 not run.
   * - A5.1
     - The deskew's store of 480 flops held its value through a hold
       multiplexer on every bit, and the deskew's 2,751 cells alone came to
       more than the plan's whole lane group.
     - minor
     - A shift register read by the fill count, the output register gated on
       the pop, and two control registers that repeat others removed. 614 to
       585 registers, 13,197 um2 saved.
     - The deskew's unit test beside release 1.3's deskew, with its two failing
       copies, and the lockstep
     - Done. Its findings are B17 to B31.
   * - A5.2
     - Synthesis kept the duplicated sign bits of the products and sums of HB2
       and the demodulator (27 bits) and the demodulator's turn bit, and every
       delay line held five odd samples of which only one is read.
     - minor
     - Even and odd branches of each line, products and sums sized from their
       least and greatest values. 2,640 to 2,265 registers, 25,013 um2 saved.
     - Compare benches of both units and of the chain behind the real lanes
       against release 1.3, the schedule checks in simulation, the lockstep
     - Done. Its findings are B32 to B43.
   * - A5.3
     - The NCO mixer copied the table's output and HB2's lanes 2 and 3 into
       registers while the values were still held where it could read them, and
       the framer stored three header and raw bits twice.
     - minor
     - The sine held behind the mixing gate, lanes 2 and 3 read later from
       HB2's register, the first pass driving the I output, and the framer's
       bits stored once. 940 to 819 registers, 7,963 um2 saved.
     - The mixer's compare bench with a restart and a core reset in each of 16
       cycle positions, the lockstep
     - Done. Its findings are B32 to B43.
   * - A5.4
     - The filter array registered every bank input twice, at issue and in the
       channel, split each product into two partial products and carried its
       control word and operand flags through every stage.
     - major
     - Two write ports with valid flags and each bank input registered once in
       its channel, a whole-coefficient multiply-accumulate in one stage, and
       control carried only as far as it is read. 3,424 to 2,333 registers,
       84,563 um2 saved.
     - The schedule check at every even length from 16 to 32, the array's unit
       test with its bank write check and resets, the lockstep
     - Done, with routed timing of the multiply-accumulate and the port paths
       open (B3, B12). Its findings are B1 to B16.
   * - A5.5
     - The LMS canceller had two 32 by 18 bit multipliers with 50-bit adds
       behind them, 216 reference registers, 49 work registers and three
       selections of its 768 weight flops, 2.7 times its planned cells.
     - major
     - One two-stage unit for the sum of two products, references read from the
       table within each slot, the sample read from the lane buffer, a
       registered weight step and new weight, and two shared weight selections.
       2,142 to 1,815 registers, 32,040 um2 saved.
     - The canceller's unit test, the lockstep (``lms``, ``lms_tracking`` among
       the twelve runs)
     - Done. Its findings are B44 to B61.
   * - A6
     - Release 1.3's core of 4,524 sites by 359 rows gives a die of about
       3,027,800 um2, over the 2,700,000 um2 goal of release 2.0.
     - major
     - A core of 4,265 sites by 338 rows, the widest whose die meets the goal,
       with macros and channels on the row grid, the canceller fence round the
       framer, fences sized from the netlist, and ``make outline`` as a freeze
       gate.
     - ``make check`` and ``make check-bad``, ``make density``, ``make
       outline`` and ``make outline-bad``, placement, clock tree and global
       routing of the release 1.3 sources in the provisional core
     - Provisional until the freeze. Global routing overflows by 41 tracks
       after repair, and detailed routing and IR drop were not run. Its
       findings are B62 to B68.
   * - B1
     - A gated write port still names bank 3 after its entry is written. If the
       bank number alone decided, bank 3 would be written again two cycles
       later, over a read of bank 3.
     - high
     - None needed in the built design. Each port has a valid flag, reset and
       clocked in every cycle, and a channel writes only on the flag and its
       bank compare. The two ports never name one bank.
     - The array's unit test checks every bank write against the queue's choice
       (about 1.09 million per length) with four resets while a port holds an
       entry. Without the flag the check and the read-and-write assertion fail.
     - Not a fault. Text fixed.
   * - B2
     - The first draft gave two timings for the bank reads and checked 16, 24
       and 32 taps only, with 7 of 8 queue entries in use at 32 taps.
     - medium
     - Reads reach the banks three cycles later than in release 1.3, writes at
       the same time. Every even length from 16 to 32 is checked. Peaks of 6
       below 32 taps and 7 at 32.
     - Schedule check and its bad case at all nine lengths, the unit test at
       all nine, a comparison with release 1.3 at all nine run outside the
       project's tests
     - Fixed.
   * - B3
     - The write ports drive every channel across the column through the bank
       compares and an address selection of three sources, and the channel
       write gate's enable passes the compare. No slack was given.
     - medium
     - Placed slack of every changed path given, at least +0.69 ns for the port
       data and +0.80 ns for the bank address at 32 taps (slow corner, scan
       flops, repair, ideal clocks).
     - Placement at 16 and 32 taps on release 1.3's outline
     - Open until a clock tree and routing. If the paths fail, the port
       registers are duplicated for each half of the column.
   * - B4
     - With the slot table read after the slot, the first cycles after a reset
       might issue slots of a frame that never ran and a spurious
       ``out_valid``.
     - medium
     - None needed. The table issues only while the array runs, the first
       sample sets the cycle count to 1, slots 0 to 2 are held back by the fill
       count, and slot 63 is idle.
     - The unit test with restarts and four resets in mid-traffic at all nine
       lengths, ``resets`` and ``resets_alone`` in the lockstep
     - Not a fault. Text fixed.
   * - B5
     - If the first-step flag ended at the units' input, the first step of one
       output would add onto the sum of the output before.
     - low
     - None needed. The flag enters each unit beside the pre-added pair, and on
       a first step the accumulator loads the rounding constant plus the
       product.
     - Back-to-back outputs on every unit in every frame, the unit test, the
       lockstep
     - Not a fault. Text fixed.
   * - B6
     - The first draft's area rows gave 194 port registers for 192 and did not
       sum to their total.
     - low
     - Rows rebuilt. 302, 631, 146 and 12 registers, 1,091 in all, 87,535 um2
       scan-counted. The port registers are 116 with their valid flags.
     - ``make unit-area`` of the array, 2,333 registers
     - Fixed in the text. Only the totals and the first row were measured
       again.
   * - B7
     - Release 2.0 relies on the queue having seen the banks that a slot reads,
       and its address selection does not drop a write to a bank being read. An
       edit that broke this would write into the word being read with no
       message.
     - low
     - An assertion beside the channel routing checks that no bank is read and
       written in one cycle.
     - The unit test at all nine lengths and the lockstep. The assertion fails
       on the design without the port valid flag.
     - Fixed.
   * - B8
     - A comment counted the second table read from the first one instead of
       from the slot.
     - low
     - The comment counts 10 cycles from the slot.
     - Reading
     - Fixed.
   * - B9
     - The unit test's limit on the queue let 26 to 30 taps reach 7 entries
       where the schedule check finds 6.
     - low
     - The limit is 6 below 32 taps and 7 at 32.
     - The unit test at all nine lengths
     - Fixed.
   * - B10
     - The lockstep runs 16 taps only, and the unit test ran 16, 24 and 32 taps
       with no reset in mid-traffic, so six lengths and resets with writes in
       flight rested on the schedule check alone.
     - medium
     - The unit test gains the bank write check and four resets and was run at
       all nine lengths. A comparison with release 1.3 at all nine lengths was
       run outside the project's tests.
     - The unit test, which still runs 16, 24 and 32 taps unless ``TAPS`` names
       others
     - Fixed for the unit test. Open whether a comparison with release 1.3 at
       every length joins the project's tests.
   * - B11
     - With the pipeline three stages longer than the schedule allows, the
       array's elaboration error is a warning under the unit test's simulator
       options, and the build goes on.
     - low
     - None. The unit test then fails on every output.
     - The unit test
     - Open. The behaviour in synthesis was not tried.
   * - B12
     - A 25 by 18 bit product and the accumulate share one stage, -0.89 ns by
       ideal clocks before repair, the latest path of the block.
     - medium
     - None yet. After placement with repair it keeps +0.59 ns at 16 taps and
       +0.45 ns at 32. One more stage fits the schedule at all nine lengths, at
       about 86 registers per unit.
     - Routed timing of release 2.0
     - Open.
   * - B13
     - With ``out_valid`` low, the array's ``out_lane``, ``out_i``, ``out_q``
       and ``out_settling`` differ from release 1.3 (2,707 of 68,211 cycles in
       one comparison run).
     - low
     - None needed. The canceller loads them only with the lane's input valid,
       and the :doc:`filter_array` document says so.
     - The lockstep
     - Not a fault.
   * - B14
     - In the frame in which the fill count reaches 255, slot 63 is given 255
       where release 1.3 gave 254.
     - low
     - None needed. Slot 63 is idle, and SETTLE_FRAMES is at most 47.
     - A comparison run of 270 frames outside the project's tests
     - Not a fault.
   * - B15
     - At 32 taps the queue holds 7 of its 8 entries. A write that found it
       full would be lost in silicon, and only a simulation assertion sees it.
     - low
     - None. The margin of one entry is stated.
     - The schedule check at every length
     - Not a fault.
   * - B16
     - A change of this kind could leave a gated register clocked in every
       cycle, a gate without its scan enable or a register without reset.
     - low
     - None needed. The new ungated registers are 35 operand address and use
       flags and 2 port valid flags, and 64 ungated issue registers are gone.
       The new gates take ``scan_en`` and every new register has a reset.
     - ``make four-state``, the gate count of the synthesis (103)
     - Not a fault. The power of release 2.0 is not measured.
   * - B17
     - The first draft's power estimate used 146 M pushes/s over four lanes,
       where they push 292 M/s, and left out the read multiplexers, whose eight
       inputs all change on a push.
     - medium
     - The estimate uses the workload run's counts, 869,776 store bit changes
       against 86,754, about 0.4 mW, or about 1.2 mW if the read multiplexers
       triple the cost.
     - The workload run with a count of the store's bit changes in both
       releases. No power analysis of a layout.
     - Not a fault of the design. The figure stays an estimate until sign-off's
       power analysis.
   * - B18
     - The read selects entry fill - 1, which does not exist at fill 0. A lane
       that faults in a push cycle shifts the sample in where release 1.3
       dropped it, so a later pop at fill 0 might release other stale data.
     - medium
     - None needed in the design. A lane pops only above fill 0, and the output
       register takes a lane's field only from a pop, so both releases send
       zeros with ``ev_underflow``. The text covers the overrun and the pop at
       fill 0.
     - The deskew's unit test, with 747 underflows and 1,847 pops at fill 0
       after a flush and no mismatch. A copy that sends the entry read at fill
       0 mismatches.
     - Not a fault. Text fixed.
   * - B19
     - The 420 paths between entries and the 60 paths into entry 0 lost their
       AND-OR-invert gate and inverter, so hold was not budgeted, and setup was
       judged with ideal clocks.
     - medium
     - Measured at the clock tree stage. Worst hold 0.108 ns into entry 0
       (0.237 ns in release 1.3) and 0.148 ns into the others, no hold cell on
       a functional path, 1.46 to 3.24 ns of setup at the gate enables. At most
       60 delay cells if routing needs them.
     - The clock tree stage of both releases on release 1.3's outline. Routing
       and sign-off timing not run.
     - Open until a routed sign-off.
   * - B20
     - The first draft's saving rows summed to 10,980 um2, and its expected
       area matched neither basis.
     - medium
     - Estimate and measurement on one basis. Deskew 48,027 to 35,274 um2 with
       plain flops, 614 to 585 registers.
     - ``make unit-area``
     - Fixed in the text.
   * - B21
     - The first draft's four new elastic buffer gates had no stated scan or
       reset behaviour.
     - low
     - None needed. The built design adds no gate to the elastic buffers, which
       equal release 1.3's.
     - File comparison with release 1.3, ``make four-state``
     - Not a fault of the design.
   * - B22
     - The store's depth of 8 is not pinned by the testbench. A copy whose full
       flag rises at 7 entries passed the lockstep on ``lanes`` and ``resync``.
     - medium
     - The deskew's unit test drives a fast lane in both lane phases to an
       overrun.
     - The unit test. The seven-entry copy fails at cycle 162, and a nine-entry
       copy fails too.
     - Fixed (covered).
   * - B23
     - A copy whose output gate leaves out the realign term loads zeros where
       release 1.3 holds the output register, and it passed all twelve runs.
     - medium
     - The unit test captures a sync in each output phase, 202 realignments in
       a pop phase and 759 in the other.
     - The unit test. The copy fails at cycle 207.
     - Fixed (covered).
   * - B24
     - The specification allowed an enable to be high more often than its
       registers load, at a cost in power only, which no longer holds for the
       deskew's store and output gates.
     - low
     - Comments at both gates, and the specification's Enables names the
       exception.
     - The unit test. A store gate that also opens on a pop fails from cycle
       43.
     - Fixed (documented).
   * - B25
     - ``release_count`` and ``pop_phase`` are replaced by other registers,
       which would be wrong if read outside the windows that the section names.
     - low
     - None needed. Both counts are set to 1 by every accepted sync and both
       windows end at count 11. The phase is read only while the output runs.
     - The unit test, with 80 passed and 21 failed frame checks. Copies with
       the release a cycle early or the phase inverted fail.
     - Not a fault.
   * - B26
     - Resets of each domain alone and in mid-traffic, and a sync in the first
       cycle after a core reset.
     - low
     - None needed. Both gates follow their enables after a reset, and those
       are low.
     - The unit test with 16 core resets at random clock phases and a sync at
       the first edge after each, 22 more in random traffic, 16 lane and soft
       resets, and ``resets`` and ``resets_alone`` in the lockstep
     - Not a fault.
   * - B27
     - The change could lose clock gating.
     - low
     - None. The store gates open on the same pushes (5,644 edges per lane in
       the workload), and the output gate opens one edge fewer in each
       realignment in a pop phase.
     - A count of the store's clock edges on the workload run
     - Not a fault.
   * - B28
     - With the new deskew, global placement puts a buffer between the reset
       synchronizer and the test-mode gate, and the detailed placement script,
       which looks three cells from the synchronizer, stops with no core reset
       net found.
     - high
     - Not fixed in the flow. A copy of the script that looks eight cells deep
       finds the net (3,102 sinks) and places the block.
     - ``make cts`` on 2 threads, failing twice on the new sources and passing
       with release 1.3's deskew
     - Open. The script must follow buffers or look further before release 2.0
       is placed.
   * - B29
     - The full flag (bit 3 of the fill count) and the read index (the fill
       count less one in three bits) hold only for ``DEPTH`` of 8, while
       ``DEPTH`` stays a parameter.
     - low
     - None. The depth is fixed by the release count and the latency, and a
       comment at the full flag gives the rule.
     - None
     - Open (style).
   * - B30
     - Synthesis notes that a netlist run from power-up gives an unknown enable
       at lane 2's store gate where the RTL has a value.
     - low
     - None. The gate is open during reset and every register behind it has an
       asynchronous reset.
     - ``make four-state`` on the RTL. A four-state run of the netlist was not
       made.
     - Open, to be watched in sign-off's netlist runs.
   * - B31
     - Style of the changed deskew source.
     - low
     - ``pop_phase`` moved to the combinational declarations, since it is no
       longer a register.
     - Reading
     - Fixed.
   * - B32
     - The duplicate table's rows summed to 126 bits against 129 merged and 118
       net, and its area column mixed scan-counted figures with synthesis
       noise.
     - medium
     - The table is rebuilt by name from the register records of both
       syntheses. 96, 18, 10, 3 and 2 bits merged, 3 and 8 kept only by the
       default policy, 118 net.
     - A script that sums the records per unit. It passes on release 1.3's
       records and fails on the changed copy's, on a short and on an empty
       record.
     - Fixed (text).
   * - B33
     - The framer's 251 registers at 63.5 um2 came to more than its 15,629 um2
       unit area, which counts plain flops, so the savings used a basis other
       than the areas.
     - medium
     - Every area is given with plain flops and with flops counted as scan
       flops.
     - ``make unit-area``
     - Fixed (text).
   * - B34
     - If lane 0 had no input at turn 13, release 1.3's line would still shift
       while the branches count inputs, and the tap of age 5 would read another
       sample.
     - medium
     - No input can be missing in either release. The deskew pops every second
       cycle from the release until a realignment, and a failing lane reads
       zero. The demodulator and HB2 check that schedule in simulation.
     - A chain bench of the real lanes and deskew with release 1.3's units
       beside (119 runs: soft resets at all 32 combinations of lane, parity and
       turn, a lane domain reset alone, stopped and slipped clocks,
       realignments, core resets at eight phases, no difference), the unit
       compare benches, the lockstep with both checks
     - Not a fault of the design. Text fixed, and the schedule is checked in
       every simulation.
   * - B35
     - Between valid cycles the mixer's I output shows the first-pass register,
       and no schedule showed what holds the fourth lookup stage or whether the
       next lookup reaches it first.
     - medium
     - A cycle table of one set, the hold's enable, the places of HB2's
       register that the mixer reads, and the I output defined only with
       ``out_valid``. The array loads it only with its sample write.
     - The mixer's compare bench with a restart and a core reset in each of 16
       cycle positions (25,674 outputs, no difference). A mutant that reads the
       wrong place fails. The lockstep.
     - Not a fault of the design. Text fixed. No assertion in the array.
   * - B36
     - The width rule gave one bit too many for a constant of +2^k, and the sum
       rule left out the sign bit.
     - low
     - Every product and sum is sized from its least and greatest value, with
       the rounding constant in the sum. The netlist is unchanged.
     - A synthesis without the keep policy merges no bit in these units.
       Full-scale samples of both signs, and a product one bit short fails.
     - Fixed.
   * - B37
     - Duplicates stay in the filter array (96 bits) and the canceller (2 bits,
       and ``step_low[7:0]`` that only the default policy keeps).
     - low
     - Listed by name for those units. The control word, pair sums, partial
       products, later first-step flags, ``partial_low`` and ``step_low`` no
       longer exist in release 2.0, while ``operand_addr``, ``operand_used``
       and ``coefficient_1`` remain.
     - A synthesis of release 2.0 without the keep policy, which is not
       recorded
     - Open for the filter array and the canceller.
   * - B38
     - HB2 gets lanes 0 to 3 of a set, no input for one to four cycles, then
       lane 0 without ``restart``. Its check allows lane 0 after any cycle
       without an input, and the next output differs from release 1.3 (I of
       lane 3 is -180,157 against 76,384 after a one-cycle pause).
     - medium
     - The block cannot produce this input, because the demodulator's check
       rejects it and HB2's inputs resume only with a restart of both units.
       HB2's check is split in two, so that a run resumes only with a
       restart.
     - A pause bench of release 1.3's HB2 beside the changed one, run outside
       the project's tests. Before the fix all 6 pause cases differ with no
       check firing. With the split check all 6 are stopped by the check and
       the legal runs pass. With the fix of B42 as well, ``make lockstep-1v3``
       passes on all twelve runs, and the front and back end unit tests and
       ``make four-state`` pass.
     - Fixed.
   * - B39
     - Synthesized alone, the demodulator's sum goes from -0.02 ns to -0.43 ns
       before repair and its product from -0.07 ns to -0.33 ns. Release 1.3's
       product widths bring the sum back only to -0.22 ns, and HB2's sum alone
       does not move. The mixer's frequency add and rounding moved as well
       (-0.52 to -0.59 ns, -0.19 to -0.55 ns).
     - medium
     - Give the worst endpoints of each unit, and take the sign copies back in
       the demodulator if its sum or product fails in the placed block with
       scan flops.
     - Syntheses of the demodulator alone in four variants. Placed timing of
       release 2.0 was not run.
     - Open.
   * - B40
     - The demodulator holds all four lanes (56 registers) on the free clock
       where release 1.3 held two, so 28 more registers are clocked in every
       cycle, between runs too.
     - low
     - A gate enabled by ``in_valid`` for the four held lanes kept every
       output in the lockstep, but the front end's unit bench then failed
       (HB1 and HB2 outputs differ from the model), because in the simulator
       a gate enable taken straight from a module input sees it a cycle later
       than the flops do when the bench drives inputs at the clock edge. The
       gate was taken out again. A gate enabled from a register would avoid
       the race.
     - ``sh tests/unit/run_front.sh`` failed with the gate and passes
       without it.
     - Open. The 28 registers stay on the free clock.
   * - B41
     - The property lines of the demodulator, HB2 and the mixer run to 101 to
       126 characters where the files keep to 100, HB2's check comment
       defends the use of a property, and the demodulator names a lane pair
       ``side`` and indexes its held lanes with ``l``.
     - low
     - Break the lines, keep a label and the sentence on the hazard, and name
       the pair ``lane_pair`` and the index ``lane``.
     - Reading
     - Open.
   * - B42
     - The mixer reads lane 2 and Q of lane 3 two and four cycles after the
       input from lower places of HB2's result register, and nothing checks
       that the register moves down one place every cycle. A copy of HB2 that
       holds the register between results passes the front end's unit tests and
       the lockstep, yet the mixer then mixes wrong words for the last set
       before each stop.
     - low
     - Two properties in the mixer, beside the reads, check that its input
       moved down one word per cycle.
     - On a review copy with the properties, the mixer's tests and the chain
       bench pass, and the holding copy of HB2 fails at the first property.
       Without them that copy gives 1,696 differences in the chain bench and
       none in the project's tests. In the sources, with B38, ``make
       lockstep-1v3`` on all twelve runs, the unit tests and ``make
       four-state`` pass.
     - Fixed. HB2's result register has no comment on the mixer's reads.
   * - B43
     - The branches at restarts, resets, slipping lanes and full scale, the
       product and sum widths, the mixer's schedule, frequency loads and I
       output, the framer's header and raw word, reset values and gates, and
       the demodulator's tap select.
     - none
     - None needed. A restart that cancels a pending Q puts one more old sample
       into HB2's odd branch, which is never read, and the tap select's 0.02 ns
       is synthesis variation.
     - The legal cases of the pause bench, the compare and chain benches, the
       four-state check, and a scratch copy with another tap select
     - Not a fault.
   * - B44
     - The product unit's slacks were given without saying what they include,
       and with scan flops and the derate they might reach about -1.2 ns.
     - medium
     - None in the design. The slacks of synthesis already include the 0.2 ns
       setup uncertainty and the 5% late cell derate of the constraints, with
       ideal clocks and plain flops. The first product stage is at -0.81 ns
       and the second at -0.60 ns, or -0.99 ns and -0.78 ns with the 0.18 ns
       that scan flops add. The block's worst path in the same synthesis is
       -0.90 ns in HB2, or -1.08 ns with scan flops, and release 1.3's
       canceller had -2.99 ns into the weights. Registering the high products in the first stage is not
       done, because that stage sets the canceller's worst path and would not
       get shorter.
     - Synthesis of release 1.3 with the canceller's change, and a timing
       report of every endpoint with the same settings. Placed timing comes
       from the layout of release 2.0, which has not been run.
     - Not a fault at synthesis. Placed slack open until the layout of
       release 2.0.
   * - B45
     - The draft's second area row removes 133 registers, where its text names
       100.
     - medium
     - Counted by name in both netlists: 91 in the product unit of the
       prototype (92 with the split at bit 10), 36 in the weight step and 6
       constant, duplicate and carry registers, 133 in all. The weight step
       counts 102 registers in release 1.3, not 110, because its synthesis
       had already removed eight bits of the low step sum.
     - The netlists of ``make unit-area`` of both releases
     - Not a fault of the design. Text fixed.
   * - B46
     - Read as written, the swap and negation of the odd estimate step gives
       the imaginary estimate the wrong sign, and the imaginary weight step's
       errors were not swapped.
     - low
     - None in the design. The RTL negates the even step's second reference
       into the first operand, moves the first into the second and swaps the
       errors in the odd weight step, as release 1.3 does. The :doc:`datapath`
       document gives both operands of every step.
     - An angle test at 0 and 90 degrees in a testbench of both releases'
       cancellers, run outside the project's tests: 32 checks, no failure.
       With error (1, 0) at 90 degrees the imaginary weight becomes -256, as
       the update gives. A copy without the negation fails 12.
     - Not a fault of the design. Text fixed.
   * - B47
     - A restart at R primes the table in R + 1 to R + 3, and a lane 0 input in
       R + 1 could start a slot before the cosine of spur 0 is held.
     - low
     - None needed. The restart starts the table steps in its own cycle, R to
       R + 2. The input of R + 1 starts its slot in R + 2, whose step 0 reads
       the table in R + 3, the first cycle after the priming, so there is no
       spare cycle (B53). A lane 0 input with a frame start waits eight cycles
       in both releases.
     - The restart test of the same testbench: no difference, with 14 slots
       started two cycles after a restart, and 15 to 20 more in each run of
       unit traffic. A copy whose priming starts a cycle later fails.
     - Not a fault of the design. Text fixed.
   * - B48
     - A slot starts 9 cycles after its input, so the cycle before a frame
       start would be step 6 in the block, not 5, and 7 in the unit test, not
       6.
     - low
     - None needed. Step 0 is the cycle after the slot start, so lane 3, which
       starts 57 cycles after a frame start, is in step 5 in the cycle before
       the next one (6 with the unit test's 65-cycle frames). The text now
       says where step 0 falls.
     - A monitor bound into the canceller in the twelve testbench runs: step
       5 before 5,089 frame starts and no slot running before 102. In the
       unit test: step 6 before 408, step 7 before the one frame that follows
       its restart (66 cycles), and no slot before the first.
     - Not a fault. The figures stand.
   * - B49
     - The table works in up to 52 of 64 cycles instead of 8, and the change
       of power was not stated.
     - low
     - Counted in register clock edges in every 64 cycles of the workload run:
       about 1,930 more at the table and the held cosine, and about 7,050
       fewer at the product unit, the removed control and the removed
       reference and work registers, so about 0.7 mW less on the
       specification's figures per register. The table logic's switching is
       not estimated.
     - Enable fractions on the workload run. No power analysis.
     - Not a fault. Power stays an estimate until the next sign-off.
   * - B50
     - A lane 0 slot with no frame start since the core reset uses the table
       entries of angle 0, where release 1.3 used zero references.
     - low
     - None. The block never gives it, because the array's frame start is
       ``out_valid`` with lane 0, so every lane 0 input comes with one, and
       the core reset resets both units.
     - Unit traffic of the testbench of both cancellers: 1,103 to 1,191 such
       cases in each run of 500,000 cycles, a third of them with a
       difference. The monitor in the twelve testbench runs sees none.
     - Not a fault at the block.
   * - B51
     - An input of a lane in the cycle of its slot start or in the nine cycles
       after it changes the sample and settling flag at step 9.
     - low
     - None. In the block a lane's slot starts 9 cycles after its input and 55
       cycles before its next one. The bound is exact, because with eight
       cycles the unit traffic leaves unexplained differences.
     - Unit traffic: 1,086 to 1,152 such cases in each run, nearly all with a
       difference. The monitor in the twelve testbench runs sees none.
     - Not a fault at the block.
   * - B52
     - The odd estimate steps' reuse of the weights differs for a lane 0 slot
       that starts in step 15 of the lane 0 slot before it.
     - low
     - None. Only a restart allows two lane 0 slots in a row, and the block's
       next input comes at least 100 cycles after a restart.
     - Unit traffic classified with this exact case: 11 to 17 such cases in
       each run, 4 to 7 of them with a difference, and no difference outside
       the three cases of B50 to B52. The monitor in the twelve testbench
       runs sees none.
     - Not a fault at the block.
   * - B53
     - The restart's table steps end exactly when the earliest slot after it
       reads the table, so any delay added on ``restart`` would give wrong
       references at the canceller's ports.
     - low
     - None now. The :doc:`datapath` document states the zero margin, so that a
       later change keeps the restart in the start condition.
     - A copy with the priming one cycle late fails the restart test
     - Open as a hazard for later changes.
   * - B54
     - The table gate was said to be the one gate that must not open more often
       than needed, but the accumulator, held cosine and weight gates are
       functional enables in the same way, as the accumulator and weight gates
       were in release 1.3.
     - low
     - The specification's Enables names them all.
     - Reading
     - Fixed (text).
   * - B55
     - Gating the centre phase register was said to save 0.05 mW, where the
       specification's per-register figures give about 0.2 to 0.3 mW.
     - low
     - Figure corrected. B61 gives why the register is not gated.
     - Reading
     - Fixed (text).
   * - B56
     - ``frame_start_out`` now comes from ``out_valid`` and ``out_lane``
       through two gates instead of its own register.
     - low
     - None. It equals release 1.3's register on every cycle and feeds only the
       framer inside the block.
     - The lockstep and the testbench of both cancellers
     - Not a fault.
   * - B57
     - New paths: the slot step through the shared weight selection and the
       addition into the new weight (-0.44 ns), the slot step and ``restart``
       through the angle selection into the table (-0.60 ns), and the tags into
       the accumulators (-0.46 ns).
     - low
     - None. Each has more slack than the block's worst path in the same
       synthesis (-0.90 ns) and than the product unit's first stage
       (-0.81 ns). The write into the 24 weights, -2.99 ns in release 1.3,
       now starts at a register.
     - Timing report of every endpoint at synthesis
     - Not a fault at synthesis. Placed slack open.
   * - B58
     - The module ``pipelined_multiplier`` now forms the sum of two products,
       so its name no longer says what it does. The rest of the canceller's
       code keeps the team's style.
     - low
     - None yet. A new name touches the file lists of the design and the
       scripts, so it is left for a change of its own.
     - A lint of the canceller with every warning, which shows no unused or
       undriven signal
     - Open.
   * - B59
     - Changes of the controls at every cycle position: restarts on every slot
       step and frame cycle, core resets in mid-frame, COMMITs of the NCO step
       and drift, ``mu_shift``, ``spur_enable``, ``enable``, ``update_freeze``
       and ``spur_freq``.
     - low
     - None. Each is sampled on the same edge as in release 1.3.
     - Array-like traffic of the testbench of both cancellers: no difference in
       2.5 million cycles, with 8,310 restarts (at least 284 on each slot
       step, 3,403 with no slot running, at least 69 on each cycle of the
       frame), 359 core resets (at least 5 on each slot step), 80,713 changes
       of ``nco_step`` or ``nco_drift``, 60,988 of ``mu_shift``, 41,185 of
       ``spur_enable``, 46,659 weight writes (539 saturated) and 23,018
       saturated outputs
     - Not a fault.
   * - B60
     - ``FINAL_TAPS`` from 16 to 32 could move the array's outputs and so the
       canceller's inputs.
     - low
     - None. The array's output timing does not depend on the length, because
       the final filter's slots are fixed in the schedule. At 16, 24 and 32
       taps the first output after a restart comes 100 cycles after the
       array's first input, and the lanes 16 cycles apart. The canceller
       depends on the length only through the centre lag, which is unchanged.
     - The filter array's unit test with a monitor at 16, 24 and 32 taps, and
       the testbench of both cancellers at every even length
     - Not a fault.
   * - B61
     - Could the centre phase register load only in the cycle whose value is
       used?
     - low
     - No. The canceller uses the value loaded on the edge before the frame
       start, and nothing in the canceller or the centre phase module marks
       that cycle. ``frame_start_in`` comes a cycle late, the slot step there
       is 5 in the block and 6 or 7 in the unit test, and a count from the
       last frame start misses the first frame after a restart. An enable
       that loads more often, on those slot steps and idle cycles or on a
       change of the value, either adds a fourth input sequence that differs
       at the canceller's ports or puts a 32-bit comparison on a -0.67 ns
       path, to save about 0.2 to 0.3 mW. The specification's Gating plan
       gives the reasons.
     - Reading, and the monitor in the twelve testbench runs (step 5 before
       every frame start that follows a running slot)
     - Not changed, reason stated.
   * - B62
     - Release 1.3's sources (1,087,865 um2 of cells) give a die of 2,946,513
       um2 and are 129,375 um2 (13.5%) over the cell budget of 958,490 um2.
     - high
     - A fault of the netlist. The budget is a freeze gate: ``make outline``
       fails when the rule's die exceeds the goal. The sources are reduced by
       A5.
     - ``make outline``, which fails on release 1.3's sources, and ``make
       outline-bad``, which fails on a missing netlist
     - Open until ``make outline`` passes on the freeze netlist. By the
       synthesis by unit, release 2.0 has 926,753 um2.
   * - B63
     - 4,265 sites by 338 rows gives a die of 2,691,974 um2, so the draft's
       4,259 sites and budget were not the largest that meets the goal.
     - medium
     - ``scripts/outline.py`` finds the widest whole-site core within the goal,
       4,265 sites, and prints the budget, below 958,490 um2.
     - ``make outline``, and run 6 placed the 4,265-site core. The boundary of
       the budget was computed with the rule's formulas, not run on such
       netlists.
     - Fixed.
   * - B64
     - Every bank origin lay off the row grid, and each channel fence held 25
       whole rows, because the rows stop 2 um short of each macro.
     - medium
     - Every bank on the site and row grid, 18 rows each, and a pair of 63 rows
       round its 26-row channel. The margins shrink from 162 um to 147 um.
     - ``make check`` (run 5 failed at 25 rows, run 6 passes) and ``make
       check-bad``, which moves a bank and a channel edge 5 nm
     - Fixed.
   * - B65
     - The two pockets beside the framer held 58,897 um2 of cells at 62.6%,
       among them 407 array registers 338 um from the array.
     - medium
     - The canceller fence takes the east edge above and below the framer, the
       array's strip grows to 274.00 um, and the fences are sized against the
       room less the blockages.
     - ``make check``, ``make density`` and ``make check-bad``
     - Fixed.
   * - B66
     - The draft's drop figures were strap arithmetic, while release 1.3
       measured 1.99 mV with most of it from rails, vias and macros.
     - medium
     - The estimates are taken out. Sign-off's IR check stopped on a globally
       routed layout with no routed net found.
     - Sign-off's IR check on the routed layout with the workload's activity
     - Open. No measured drop until the layout is routed.
   * - B67
     - The block's share of the chip's IR-drop limit had no figure, so the
       sign-off limit could not be read from it.
     - medium
     - The block's limit is the specification's 3% per rail (36 mV at 1.2 V)
       from its feed points, and the drop in the chip's network is the chip's
       share.
     - Sign-off's IR check at ``ir_drop_pct = 3``
     - Not a fault. Wording fixed.
   * - B68
     - Lane bands of 84.5 rows split two rows between fences, the 100 um framer
       put the canceller's edge at 3,346.67 sites, and 16 lane pins have no
       middle pin for the clock.
     - low
     - Bands of 85, 84, 84 and 85 rows, a framer 208 sites deep, and the lane
       clock as the eighth pin from the south.
     - ``make check`` and ``make check-bad``, which moves a lane fence's edge 5
       nm
     - Fixed.
   * - P1
     - Weights converged on a spur that runs on across a realignment (2,000
       LSB at 127.75 MHz + 150 kHz, NCO at -20 kHz, mu 3 then 7, then frozen)
       leave it at -44 dB after a sync moved by 0, 8 or 16 core cycles, but
       at +3 dB after 2 or 6 and +6 dB after 4. The demodulator restarts its
       e^{+j pi n/2} mixing at the release, which turns the spur by a quarter
       turn back for each lane sample that the release moves, and the
       reference followed only the NCO. A sync moved by an odd number of
       core cycles, or a lane that frames its sample on the other lane edge
       of the sync window, moves the lanes by different counts, and a lane
       that does not move by half the sync's move, rounded down, is left a
       quarter turn off in the same way. With the lanes' own counts, a spur
       below 127.75 MHz (SPUR_FREQ of 2^31 or more) still advanced 1/64 turn
       per core cycle too far, so a move of d core cycles left the reference
       (d mod 64) / 64 turn off (-14 dB after 2, +6 dB after 32), and a
       SPUR_FREQ changed between two releases left the offset term at the old
       step (-27 dB on the lane with an offset of 2 cycles).
     - major
     - Each lane's reference angle is turned back by its own q, the lane's
       samples from its framed sample at its first aligned release after the
       core reset to its framed sample at the latest release that aligned
       it, modulo 4, and turned on by the spur's phase advance over its
       offset e, the core cycles by which its framed sample has moved
       against the sync since then. The deskew keeps the low two bits of
       each lane's write count at its framed sample. The canceller keeps
       each lane's origin, q and e at every release, and forms each lane's
       correction from them and from the upper 12 bits of the SPUR_FREQ
       shadow as it stands when the correction loads, which the spur phases
       add at the same edge. The spur phases add SPUR_FREQ as a signed step.
       Every table read adds the correction of the lane that it serves.
     - ``lms_realign`` in the lms run (moves of 2, 4, 6, 0 and 8 core cycles
       with frozen weights, spur measured), ``lms_lane_quarter`` in the lms
       run and alone with ``+test=lms_lane_quarter`` (moves by odd numbers of
       core cycles with lanes on both halves of the window, and a move that
       takes one lane's framed sample to the other lane edge, frozen
       weights, spur measured on every lane), ``lms_spur_below`` in the lms
       run (a spur below 127.75 MHz, moves of 2, 4, 32 and 1 core cycles),
       ``lms_spur_step`` in the lms_tracking run (SPUR_FREQ changed between
       two realignments), each also alone, ``lms`` and ``lms_tracking`` bit for
       bit against the model with each lane's q and e
     - Fixed. The references follow every lane's framed sample for any
       signed SPUR_FREQ, also after a SPUR_FREQ change since the last
       release.
   * - P2
     - A COMMIT of CTRL.lms_mu that loads 11 or 12 cycles after lane 2's
       slot starts changes the step size of that slot's weight steps, and
       lane 2's outputs from the next frame on differ from the model.
     - minor
     - The step size is taken at the slot start with the enable, freeze and
       spur enables, and carried with each weight step to the update stage.
     - ``lms_mu_slot`` in the lms run, bit for bit against the model with the
       change of mu at lane 3
     - Fixed.
   * - P3
     - With a flag pending from a restart whose frames were not sent, a
       realigning sync whose release comes 2 to 12 cycles before an old-grid
       header sends that frame with the flag, and frame 0 of the new grid goes
       without it (0xA401 where 0xAC01 is due). Two close realignments with
       frames on lose the second grid's flag the same way.
     - minor
     - The framer marks a header whose flags were taken since the latest
       restart, and only such a header clears the pending flag.
     - ``realign_flag`` in the resync run
     - Fixed.

The review also recomputed the following and found them sound: the rates
through the chain, the storage (352 of 512 words at 32 taps), the framer's 13
words, the LMS's 96 of 128 multiplies per frame, the group delays, the SRAM
pin sides for R0 and MX, the single-cycle AXI paths, the area, the pin counts
per edge, the core tree's insertion, lane pin hold, IR drop, synchronizer
resolution time, scan lockup, ``scan_out`` gating and the SRAM enables in
shift. The first synthesis later showed the area to be short, as R9 and A1
record.

The review of A1 worked every restart phase, the throughput, the latency of
each lane, the masking of samples before a release, the timing and the soft
resets through the design as built. It found no functional fault and two
minor faults:

.. list-table::
   :header-rows: 1
   :widths: 50 35 15

   * - Fault
     - Fix
     - Status
   * - The demodulator's restart terms can never act, because a restart
       always arrives with ``in_valid``, so they serve no function.
     - The restart branches of the even-sample and window counters are
       removed, and an assertion checks that ``restart`` comes with
       ``in_valid``. It fails on a restart without ``in_valid``.
     - Fixed
   * - The plan's documents still showed a demodulator and an HB2 per lane.
     - The specification describes the shared units.
     - Fixed

The review of A2 ran the old and new RTL side by side over 137,000 to 164,000
bank accesses per run, five seeds at 16 and 32 taps: every bank access of the
new design equals the old one a cycle later, and the outputs match cycle by
cycle. It also worked 1,680 restarts in mid-traffic, 280 resets, scan shift
with the banks held idle, the latency of each lane, the merged add, round and
saturate stage (about 4.8 ns of the 6.849 ns period at the slow corner by
hand, +0.87 ns after layout) and the added area (406 registers, 52.9% starting
utilization of the frozen core). It found no functional fault. The faults it
found are in the layout of the channels:

.. list-table::
   :header-rows: 1
   :widths: 50 35 15

   * - Fault
     - Fix
     - Status
   * - Reset buffers placed by geometry stood in one channel's fence while
       serving another, and reset climbed over three banks to some channel
       registers. Recovery at sign-off fell from +0.931 ns to +0.025 ns.
     - Each channel's registers get a reset subtree of their own, and a
       buffer joins a fence only when all its loads stand in it.
     - Fixed
   * - core_clk skew rose to 0.623 ns, over the specification's 0.6 ns, with
       the channel 3 registers latest and the SRAM clock pins earliest.
     - Each channel's registers get a branch of their own, sized to arrive
       with the latest of the other registers, and each pair's SRAM clock
       leads its own channel by 0.4 ns.
     - Fixed. 0.478 ns slow and 0.215 ns fast on the final layout
   * - Delay cells of hold repair were taken for registers when a channel's
       cells were collected, so a delay cell ahead of another stayed outside
       the fence, and the floorplan check misread a routed layout.
     - Latches and flops are told apart from delay cells by name, and the
       check reads only the connections of a routed net.
     - Fixed
   * - Repeaters that serve no bank were fenced into the channels because
       they stood inside them, and the floorplan check counted every fenced
       cell as serving.
     - A fence is set anew before each legalization from what its cells
       drive, and the check fails on a channel cell that serves no bank of
       the channel.
     - Fixed
   * - The specification still placed the write queue in the channels and
       gave the register and chain counts of the earlier netlist.
     - The specification describes the channel fences and the counts of
       this netlist.
     - Fixed

The review of A3 worked the enable of each of the 114 gates against the
conditions under which the release 1.0 register loaded, including restart,
clear, start, soft lane reset, sync realignment, the NCO load and commit, the
canceller's enable, freeze and spur enables and the register file's
handshakes, and found every enable complete. It showed by the cycle count
from the end of reset that the fixed lines of HB2 and the demodulator hold
what the rings held in every cycle, also after a reset and a restart. It
worked scan shift and capture with the gates, a reset of each domain alone,
the gating setup at the gates and the power estimate (103 to 106 mW from the
enable fractions), and ran the lockstep of all ten runs. The faults it found
are in the clock tree and one gate:

.. list-table::
   :header-rows: 1
   :widths: 50 35 15

   * - Fault
     - Fix
     - Status
   * - The channels' ungated enable, write and address registers shared the
       channel branch with the gates, so they were clocked about 0.58 ns
       before the gated data registers, and the SRAM clocks, set 0.4 ns
       ahead of the channel's mean, came after the registers that drive
       the macros' address and enable pins.
     - The ungated channel registers get the same subtree as a gate's, behind
       a sg13g2_buf_1 that stands in for the gate, and the SRAM drivers take
       delay buffers until they are no longer early.
     - Fixed. SRAM pairs lead their channels by 0.374 to 0.470 ns slow
   * - The core tree's skew rose to 0.649 ns at the tree stage, over the
       specification's 0.6 ns, with gated branches behind a weak gate and
       the channels' ungated registers earliest.
     - Each gate with more than 8 registers drives one sg13g2_buf_16, and
       the channel fix above.
     - Fixed. 0.566 ns slow and 0.235 ns fast, insertion 2.414 ns, on the
       routed layout
   * - Chains stitched before the tree can step between a gated and an
       ungated neighbour, a hold risk in shift mode at the fast corner.
     - Hold repair in shift mode, as for every chain.
     - Covered by sign-off's shift-mode hold and the scan shift simulation
   * - The rounding-constant registers of the second array unit hold zero,
       yet their three gates open on every first step (144 registers, about
       1 mW).
     - None in release 1.1. The registers are kept by the synthesis policy,
       and building them only in the first unit changes the array unit's
       structure. Release 1.2 removes them by ECO (E1).
     - Fixed in release 1.2

The review of A4 worked the centre phase at 16, 24 and 32 taps in
simulation with a monitor on the core (the frame edge six cycles after the
NCO's last sample edge, the phase of sample 8 k + 14 in the NCO's register,
the centre register equal to the formula in every frame), against the NCO's
true phase (exact without a drift, within L + DS with one, 16, 20 and 24
frames off by up to 2.5, 3.1 and 3.7 degrees after a retune), at a restart
and for a COMMIT on the cycle ahead of a frame edge. It swept the AXI reset
over 40 fall phases, two to four edges low, 40 release phases and four
combinations of pending responses, and found no valid high while
``s_axi_aresetn`` was low and no copy apart from its response while it was
high. It read the ECO's edited database pin by pin and traced the eight
chains to 10,640 flops. It found three faults, all in the documents:

.. list-table::
   :header-rows: 1
   :widths: 50 35 15

   * - Fault
     - Fix
     - Status
   * - The documents asked for ``s_axi_aresetn`` low across two rising edges
       of ``axi_clk``, but the synchronizer can miss the first edge, so the
       slave can enter reset at the third. With the fall 0.1 ns ahead of an
       edge and the release after the second, ``s_axi_bvalid`` showed a
       response for one cycle after the reset.
     - The documents ask for three edges, which the interface's 4 cycles
       cover. The reasons in the constraints and the crossing list hold
       under that minimum.
     - Fixed
   * - The documents said that a shorter pulse brings a pending response
       back, but a pending read response stays hidden instead, since its
       copy's clock is gated.
     - The interface says that a shorter pulse is not supported and gives
       both outcomes.
     - Fixed
   * - The interface said that a COMMIT's new frequency first steps the
       sample after the one held at the load, but the first sample edge after
       the load already takes it.
     - The interface gives the load edge and the sample edges after it.
     - Fixed

The review of E1 worked the ECO through its patch, its scripts, its make
rules and its built layouts. It found every removed register constant 0 or
unread in a synthesis without the keep policy, every flop on exactly one
chain with the heads in their own domain and no chain ending on a
synchronizer's first stage, no gate left without a register and no net left
undriven, and the release rebuilt bit for bit. Its findings:

.. list-table::
   :header-rows: 1
   :widths: 50 35 15

   * - Fault
     - Fix
     - Status
   * - The first flops of chains 5 to 7 were joined straight to their scan
       input ports, so the port buffers were swept and ``scan_in[6]`` drove
       about 2 mm of wire (0.25 pF in the model against 0.004 pF).
     - A chain's first flop is joined to the net that fed the chain before,
       behind the port's buffers.
     - Fixed
   * - The scan tables of the integration notes and the specification kept
       release 1.1's chain lengths.
     - Both give release 1.2's.
     - Fixed
   * - 447 cells read the ECO's tie cells, 45 of them with every input tied.
     - The ECO carries the constants through each reader by its Liberty
       function. 433 cells still read a tie cell, mostly AND-OR gates with
       one product held at 0.
     - Partly fixed, listed in the README
   * - The timing repair resized a released hold buffer, which legalization
       then moved.
     - Released cells are ``dont_touch`` during repair, so it only adds
       cells.
     - Fixed, no cell moved or resized
   * - The constant check took a register that is constant 1 as removable,
       though the ECO ties every removed register low.
     - The check fails on it.
     - Fixed
   * - 273 constant bits were kept as not fixed by the RTL's construction,
       though the package's constants fix them as FINAL_TAPS fixes the second
       pair sum.
     - The patch removes them, written from those constants.
     - Fixed
   * - The ECO's stages did not follow the content of ``eco/eco.mk``, and an
       edit of the Makefile or ``tools/tools.mk`` reruns the released layout.
     - The ECO's stages hash ``eco/eco.mk``. The released stages keep
       following the make settings, and their rerun gives the same database.
     - Fixed in part
   * - The ECO's scripts run the router on 8 threads whatever ``THREADS``
       is.
     - None. The released flow does the same, so that a routed result repeats
       whatever the thread count.
     - Kept

Surviving mutants
-----------------

The last mutation check, on the RTL without HB1's saturation and with the
second register stage under each bank, caught 28 of 30 mutants over all
modules and 17 of 20 in the control logic. The deskew fill mutant of the run
before is caught now. The write-queue and ``pair_valid`` mutants below change
no output for any input at the package's 16 taps, as their readings show, so
no test can kill them.

The readings are of release 1.3's RTL, and release 2.0 changes four of them.
Its deskew's fill count also selects the entry that is read, with bit 3 as
the full flag, so the fill mutant changes the read entry and the full flag
together. Its write queue holds up to 6 entries at 16 taps and passes its
choice to two write ports, and a queued word has 11 cycles of margin before
it is read, so the readings of the three write-queue mutants no longer hold
as written. These four readings must be taken again from the next mutation
check.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Mutant
     - Reading
   * - Deskew storage fill of lane 3, bit 3 set on an increment
     - Caught by ``axi``. The count then stays 8 above the samples held, so
       the storage never reads empty, a drained lane pops old samples and no
       underflow is recorded. A full storage still shows at the right sample,
       which is why the fast lane of ``lanes`` missed it, and no run drained
       an aligned lane before. ``axi`` now stops every lane clock while the
       lanes run and requires the underflow and stopped bits of all four
       lanes, and ``lanes`` requires both bits of lane 1 alone.
   * - Write-queue data bit 154, inverted where the first pick is read
     - No input reaches it. The selector is the inverted pick index, so the
       bit is bit 10 of entry 4, not of entry 3. The queue's traffic depends
       only on the cycles since the array's restart, because samples arrive
       every 2 cycles in lane order, results follow the static schedule and a
       restart empties the queue. Over every restart point the queue holds at
       most 4 entries at 16 taps, as the schedule check finds, so entries 4 to
       7 are never written. The array's unit test sweeps the restart point and
       checks that peak.
   * - Write-queue entry 7 never taken as the first pick (``first_found``)
     - No input reaches it. The term acts only while entry 7 holds a write,
       and at 16 taps the queue never holds more than 4 entries, as above.
   * - Write-queue entry 2 never taken as the second pick (``second_found``)
     - No output shows it. The term acts often, but it only keeps a write in
       the queue for another cycle, and the schedule leaves 8 cycles of
       margin before a queued word is read. An array with this change beside
       the original, over every restart point in twelve frames and gaps of up
       to 40 cycles in the input before the restart, gave the same outputs in
       every cycle. That simulation was run once and is not part of the
       continuous checks.
   * - Lost reset on ``u_demod.pair_valid``
     - No input reaches it. The register loads ``active``, which is 0 in
       every cycle of the core reset, because its terms come from the
       deskew's valid output and the demodulator's lane steps, which that
       reset clears. The core reset is asserted on a ``core_clk`` edge and
       holds over at least one more edge, at which the register takes 0, the
       value its own reset would give.
   * - Lost reset on ``u_hbf.product``
     - The register is loaded before it is read.
