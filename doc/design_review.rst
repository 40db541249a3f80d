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
       spur references restart at the release (``make lms-bad``).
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
