Interface
=========

Chubut-DDC takes four real ADC streams on its west edge, aligns them to the
scanner's ``sync`` pulse, and sends 24-bit I and Q of every lane on a 16-bit
output port on its east edge. It is controlled through an AXI4-Lite slave on
its north edge. This document states what you see at each port and register,
and it is written so that a testbench can be checked against it. The design
behind the ports is described in the :doc:`specification`.

All numbers are two's complement unless a field says otherwise. A core cycle
is one period of ``core_clk`` (6.849 ns). Every rising edge of ``axi_clk``
coincides with a rising edge of ``core_clk``, so an axi_clk cycle is two core
cycles.

Ports
-----

Every input is assumed to be driven by an ``sg13g2_buf_4`` cell and every
output drives 15 fF. Input and output delays are given at the pin. The lane
delays count from the lane clock at its own pin. Those of ``sync``, the east
output and AXI4-Lite count from the clock's mean arrival at the block's
registers, as at a chip whose tree is balanced to the block's insertion
delay, and the :doc:`integration` notes give the same windows from the clock
pins. A minimum delay of 0 ns applies wherever only a maximum is given.

Clocks, reset and sync
~~~~~~~~~~~~~~~~~~~~~~

These pins sit at the middle of the west edge.

.. list-table::
   :header-rows: 1
   :widths: 16 6 6 16 56

   * - Port
     - Dir
     - Width
     - Clock
     - Function and timing
   * - ``core_clk``
     - in
     - 1
     -
     - Core clock, 146.0 MHz (6.849 ns).
   * - ``axi_clk``
     - in
     - 1
     -
     - Control clock, 73.0 MHz. It is ``core_clk`` divided by two in the same
       clock block, with rising edges aligned at the pins.
   * - ``rst_n``
     - in
     - 1
     - asynchronous
     - Reset of the core and of the four lane write sides, active low. It
       must be held low for at least 4 core cycles.
   * - ``sync``
     - in
     - 1
     - ``core_clk``
     - Epoch pulse from the scanner, high for one core cycle. Input delay
       2.7 ns maximum.

ADC lanes
~~~~~~~~~

The lanes enter on the west edge, lane 0 at the north end and lane 3 at the
south end. Each lane's clock pin sits in the middle of that lane's pins. N is
0 to 3.

.. list-table::
   :header-rows: 1
   :widths: 16 6 6 16 56

   * - Port
     - Dir
     - Width
     - Clock
     - Function and timing
   * - ``laneN_clk``
     - in
     - 1
     -
     - Sample clock of ADC N, 73.0 MHz. It comes from the same reference as
       ``core_clk`` but with unknown phase, so it is treated as asynchronous
       to every other clock.
   * - ``laneN_data``
     - in
     - 14
     - ``laneN_clk``
     - Sample, signed. It is launched on the rising edge and is captured on
       the next rising edge. Input delay 1.0 ns minimum and 5.5 ns maximum.
   * - ``laneN_frame``
     - in
     - 1
     - ``laneN_clk``
     - Marks the framed sample of an epoch (see `Sync window`_). Same timing
       as ``laneN_data``.

AXI4-Lite
~~~~~~~~~

The slave sits on the north edge above the west part of the block. Input delay
is 6.8 ns maximum and output delay is 6.8 ns, both on ``axi_clk``. AxPROT is
not a port, because the slave does not use it (see :doc:`integration`).

.. list-table::
   :header-rows: 1
   :widths: 22 6 6 66

   * - Port
     - Dir
     - Width
     - Function
   * - ``s_axi_aresetn``
     - in
     - 1
     - ARESETn, active low, sampled on ``axi_clk``. It also clears
       ``s_axi_bvalid`` and ``s_axi_rvalid`` at once (see
       `AXI reset (s_axi_aresetn)`_).
   * - ``s_axi_awaddr``
     - in
     - 12
     - Write address, in bytes.
   * - ``s_axi_awvalid``, ``s_axi_awready``
     - in, out
     - 1, 1
     - Write address handshake.
   * - ``s_axi_wdata``
     - in
     - 32
     - Write data.
   * - ``s_axi_wstrb``
     - in
     - 4
     - Byte strobes. A byte whose strobe is 0 keeps its old value.
   * - ``s_axi_wvalid``, ``s_axi_wready``
     - in, out
     - 1, 1
     - Write data handshake.
   * - ``s_axi_bresp``
     - out
     - 2
     - Write response, OKAY (00) or SLVERR (10).
   * - ``s_axi_bvalid``, ``s_axi_bready``
     - out, in
     - 1, 1
     - Write response handshake.
   * - ``s_axi_araddr``
     - in
     - 12
     - Read address, in bytes.
   * - ``s_axi_arvalid``, ``s_axi_arready``
     - in, out
     - 1, 1
     - Read address handshake.
   * - ``s_axi_rdata``
     - out
     - 32
     - Read data.
   * - ``s_axi_rresp``
     - out
     - 2
     - Read response, always OKAY (00).
   * - ``s_axi_rvalid``, ``s_axi_rready``
     - out, in
     - 1, 1
     - Read data handshake.

Output
~~~~~~

The output port sits at the middle of the east edge and feeds the optical
serializer. Every output is launched from a register on the rising edge of
``core_clk`` and has 3.1 ns of output delay, so it is valid at the pin
3.75 ns after the clock edge at the latest and is held until the next edge.

.. list-table::
   :header-rows: 1
   :widths: 16 6 6 16 56

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``out_data``
     - out
     - 16
     - ``core_clk``
     - Output word. It is 0 whenever ``out_valid`` is 0.
   * - ``out_valid``
     - out
     - 1
     - ``core_clk``
     - The word on ``out_data`` is valid in this cycle.
   * - ``out_frame``
     - out
     - 1
     - ``core_clk``
     - First word of a frame, or the frame bit of a raw sample. It is 0
       whenever ``out_valid`` is 0.

Test
~~~~

The test pins sit on the south edge below the west part of the block. In
functional operation ``test_mode`` and ``scan_en`` must be held at 0, and the
constraints budget these inputs at up to a quarter of the ``core_clk``
period. In scan shift both are 1 and every chain shifts on ``scan_clk``, with
10 ns of input and output delay.

.. list-table::
   :header-rows: 1
   :widths: 16 6 6 16 56

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``scan_clk``
     - in
     - 1
     -
     - Shift clock, 25 MHz. It replaces all six functional clocks when
       ``test_mode`` is 1.
   * - ``test_mode``
     - in
     - 1
     - static
     - Selects ``scan_clk`` on every clock tree, holds every reset
       synchronizer output inactive and disables the SRAMs.
   * - ``scan_en``
     - in
     - 1
     - ``scan_clk``
     - Shift enable of every scan flop.
   * - ``scan_in``
     - in
     - 8
     - ``scan_clk``
     - Chain inputs.
   * - ``scan_out``
     - out
     - 8
     - ``scan_clk``
     - Chain outputs. Each bit is gated by ``test_mode``, so it is 0 in
       functional operation.

Lane input
----------

Each lane writes every sample that it captures. Writes are never blocked, and
a lane cannot be paused. Samples are dropped while the lane write side is in
reset and while the lane is not aligned (see `Sync window`_). A lane whose
clock stops, or whose samples overflow or run out in the core, is reported in
STICKY, and its aligned bit in STATUS is cleared.

Sync window
-----------

A sync epoch is 1024 core cycles, which is 512 samples of each lane. The sync
capture edge is the rising edge of ``core_clk`` that first registers
``sync`` high. The lanes must deliver their framed samples as follows:

* Each lane sets ``laneN_frame`` on exactly one sample in every 512, the
  framed sample of the epoch, and clears it on every other sample.
* The ``laneN_clk`` edge that captures the framed sample at the pins lies
  between the sync capture edge and 4 core cycles (27.4 ns) after it. The
  window covers the unknown phase of each lane clock and up to one lane
  period of skew between the lanes.

The window is two lane periods long, so it holds two edges of every lane
clock, and a lane may frame the sample of either. The early lane edge lies
less than 2 core cycles after the sync capture edge and the late one 2 to 4
core cycles after it. Take two syncs whose capture edges are D core cycles
apart. A lane that frames its sample on the same lane edge of the window at
both moves its framed sample by D / 2 lane samples when D is even, and by
(D - 1) / 2 or (D + 1) / 2 lane samples when D is odd, as the lane's phase
falls. A lane that moves from the early to the late lane edge moves by one
lane sample more, and one that moves from the late to the early edge by one
fewer. A lane that moves by m lane samples then frames a sample that lies
2m - D core cycles later after the sync than before. That is 0 for a lane
that keeps its lane edge across an even move, -1 or +1 for one that keeps
it across an odd move, and up to 3 either way for one that changes its lane
edge. Lanes can therefore move by different counts and offsets in one
realignment, and the LMS canceller follows each lane's own, as described
under `Spur references`_.

When ``sync`` is accepted, the lanes are released together exactly
RELEASE_COUNT core cycles after the sync capture edge. The value of
RELEASE_COUNT, the latency from the pins to the deskewed sample, and the
latency from the pins to the output are given in the specification's section
:ref:`spec-latency`. A ``sync`` pulse longer than one core cycle is outside
this specification.

The outcome of a sync depends on the state just after its capture edge, so a
lane fault at that edge counts:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - State just after the sync capture edge
     - Outcome
   * - Core in reset.
     - Nothing happens and nothing is recorded.
   * - A ``lane_ready`` bit of STATUS is 0.
     - The sync is ignored and STICKY.sync_ignored is set.
   * - Aligning, which is from an accepted sync that realigns until its
       release.
     - The sync is ignored and STICKY.sync_ignored is set.
   * - Running, every lane aligned, and exactly 1024 x k core cycles (k at
       least 1) after the last accepted sync. This sync agrees.
     - Nothing is realigned. RELEASE_COUNT core cycles after the capture
       edge, every lane's released sample must carry its frame bit. A lane
       whose sample does not loses its aligned bit and sets its
       STICKY.align_error bit. That sample is still delivered, and the lane
       delivers zeros from its next sample on.
   * - Any other state.
     - The sync realigns all four lanes.

A realignment proceeds as follows. The output of the deskew stops and every
lane's alignment storage is emptied. Each lane then drops its samples up to
its next framed sample, which is kept with the samples that follow it.
RELEASE_COUNT core cycles after the capture edge, every lane releases its
framed sample in the same core cycle, and then one sample every 2 core cycles.
At this release the decimation phases, the NCO and the frame grid restart, and
every filter treats the samples from before the release as zero. A lane that
has no framed sample by the release stays not aligned, sets its
STICKY.align_error bit and delivers zeros.

A lane loses its aligned bit through overflow, underflow, a stopped clock,
its soft reset or an align error. The next accepted sync then realigns all
four lanes, even one that would otherwise agree. The spur references of the
LMS canceller and its weights are never restarted by a sync.

Output frames
-------------

While the lanes run, ``CTRL.out_enable`` is 1 and ``CTRL.raw_enable`` is 0,
the port sends one frame every 64 core cycles. A frame is 13 words in 13 consecutive cycles with
``out_valid`` high, and ``out_frame`` is high on the first word only. The
other 51 cycles are idle. The frame grid is fixed relative to the release.
A frame starts 49 core cycles before its header is launched, at the edge
that the table under `Spur references`_ gives, and its header's flags are
taken there.

.. list-table::
   :header-rows: 1
   :widths: 12 30 58

   * - Word
     - ``out_data[15:0]``
     - Content
   * - 0
     - header
     - See the table below.
   * - 1
     - ``I0[23:8]``
     - Lane 0, upper 16 bits of I.
   * - 2
     - ``{I0[7:0], Q0[23:16]}``
     - Lane 0, lower byte of I and upper byte of Q.
   * - 3
     - ``Q0[15:0]``
     - Lane 0, lower 16 bits of Q.
   * - 4 to 6
     - as words 1 to 3
     - Lane 1.
   * - 7 to 9
     - as words 1 to 3
     - Lane 2.
   * - 10 to 12
     - as words 1 to 3
     - Lane 3.

All four lanes in a frame are the same output instant.

.. list-table::
   :header-rows: 1
   :widths: 12 18 70

   * - Header bits
     - Name
     - Meaning
   * - [15:12]
     - marker
     - Always 1010.
   * - [11]
     - realigned
     - 1 in the first frame started after a restart. A restart happens at
       every release, including the first one after the core reset. A frame
       already in progress at the restart finishes without the flag. If a
       flagged frame is not sent, every later frame carries the flag until
       one is sent. A frame that started before the latest restart and
       carries an earlier restart's flag leaves the flag pending, so the
       first frame started after the latest restart still carries it.
   * - [10]
     - settling
     - 1 in the first SETTLE_FRAMES frames after a restart, whose impulse
       responses still span the restart. Their samples are not valid, and
       the LMS weights are not updated from them. SETTLE_FRAMES is given in
       the :doc:`datapath` document for each final filter length.
   * - [9]
     - lms_active
     - 1 when the canceller subtracted from the frame's samples, which is
       when ``CTRL.lms_enable`` is 1 and at least one spur is enabled.
   * - [8]
     - reserved
     - 0.
   * - [7:0]
     - sequence
     - Counts the frames sent since the core reset, modulo 256. It is 0 in
       the first frame sent after the core reset and is not restarted by a
       sync, so consecutive frames on the port always differ by 1.

The output frequency follows one convention for every lane. An input tone at
frequency f at the ADC appears at the output at f - 127.75 MHz - f_NCO, where
127.75 MHz is seven quarters of the sample rate and f_NCO is NCO_FREQ
(signed) times 18.25 MHz / 2^32. The mixing of the demodulator that gives this
upright spectrum is described in the :doc:`datapath`.

Raw capture
-----------

With ``CTRL.raw_enable`` at 1, the port sends the deskewed samples of lane
``CTRL.raw_lane`` instead of frames, one word for every sample, so a word
every 2 core cycles while the lanes run. Each word leaves the deskew output
register and reaches the port register exactly 2 core cycles later, which is
the stage count to subtract when you measure the latency from the pins to the
deskewed sample. While the lanes run, a lane that is not aligned sends a word
of value 0, with frame bit 0, every 2 core cycles.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Content
   * - ``out_data[15]``
     - The sample's frame bit.
   * - ``out_data[14]``
     - Copy of the sample's sign bit, ``x[13]``.
   * - ``out_data[13:0]``
     - The sample ``x[13:0]``.
   * - ``out_frame``
     - The sample's frame bit.

Raw capture takes effect at once. For raw capture the new
``CTRL.out_enable``, ``CTRL.raw_enable`` and ``CTRL.raw_lane`` apply to every
sample loaded into the deskew output register from the core edge after the
shadows load, so raw capture shows the first sample released after a sync.
The frame mode, which is ``CTRL.out_enable`` at 1 and ``CTRL.raw_enable`` at
0, is taken at each frame start, at the edge that the table under
`Spur references`_ gives, and a frame in progress always finishes. A raw
word that falls while a frame is being sent is not sent. With
``CTRL.out_enable`` at 0 no raw word is sent, and no frame is sent after the
next frame start.

AXI4-Lite transfers
-------------------

The slave takes one write and one read at a time. The read and write channels
are independent, so a read and a write can complete at the same edge.

* ``s_axi_awready`` is 1 in every cycle in which the slave is out of reset,
  holds no write address and has no write response waiting.
  ``s_axi_wready`` is 1 under the same conditions for write data.
* AW and W can arrive in either order or together. The write is carried out
  at the edge at which the later of the two handshakes completes, and
  ``s_axi_bvalid`` is 1 from the next cycle until the response is taken.
* ``s_axi_arready`` is 1 in every cycle in which the slave is out of reset
  and has no read response waiting. The read data is the register's value
  just before the edge of the AR handshake, and ``s_axi_rvalid`` is 1 from
  the next cycle until the data is taken.

A write therefore takes at least two ``axi_clk`` cycles, and so does a read.
The low two address bits are ignored. Addresses from 0x040 to 0xFFC and the
gaps in the map are unmapped, read 0 and ignore writes, with an OKAY
response. Writes to read-only registers are ignored with an OKAY response.
The only SLVERR is a COMMIT write while the core is in reset.

Registers
---------

The control registers are staged. A write changes the staged copy in the AXI
domain, and a read returns the staged copy. The core uses a shadow copy of
every staged register, which a COMMIT write loads from the staged copies all
at once. The reset value of each shadow is the staged register's reset value.
The behaviour of each register in the data path is described in
:doc:`registers`.

.. list-table::
   :header-rows: 1
   :widths: 10 14 12 16 48

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x000
     - ID
     - RO
     - 0x4348_4444
     - The characters "CHDD".
   * - 0x004
     - BUILD
     - RO
     - 0x0100_1004
     - [31:16] version 0x0100, [15:8] final filter taps (16 in this build),
       [7:0] number of lanes (4).
   * - 0x008
     - CTRL
     - RW, staged
     - 0x0000_0001
     - See below.
   * - 0x00C
     - COMMIT
     - WO
     -
     - Any write loads every shadow. Reads return 0.
   * - 0x010
     - STATUS
     - RO
     -
     - See below. The value follows the core.
   * - 0x014
     - STICKY
     - RW1C
     - 0x0000_0000
     - See below. Held in the core domain and reset by the core reset.
   * - 0x020
     - NCO_FREQ
     - RW, staged
     - 0x0000_0000
     - NCO phase increment per 18.25 MS/s sample. 2^32 is one turn.
   * - 0x024
     - NCO_DRIFT
     - RW, staged
     - 0x0000_0000
     - Signed. Added to the 48-bit frequency accumulator every 18.25 MS/s
       sample, in units of 2^-16 of the NCO_FREQ LSB.
   * - 0x030
     - SPUR_FREQ0
     - RW, staged
     - 0x0000_0000
     - Signed phase increment of spur reference 0 per 2.28125 MS/s output
       sample, applied as a 64th of it every core cycle. 2^32 is one turn.
       A spur at f at the ADC takes round((f - 127.75 MHz) / 2.28125 MHz x
       2^32) in two's complement, so a spur below 127.75 MHz has a negative
       value (0xEF2A_C897 at 150 kHz below).
   * - 0x034
     - SPUR_FREQ1
     - RW, staged
     - 0x0000_0000
     - As SPUR_FREQ0, for spur 1.
   * - 0x038
     - SPUR_FREQ2
     - RW, staged
     - 0x0000_0000
     - As SPUR_FREQ0, for spur 2.
   * - 0x03C
     - SPUR_CTRL
     - RW, staged
     - 0x0000_0000
     - [2:0] spur_enable, one bit per spur. Other bits read 0.

CTRL fields (0x008):

.. list-table::
   :header-rows: 1
   :widths: 12 18 10 60

   * - Bits
     - Field
     - Reset
     - Function
   * - [0]
     - out_enable
     - 1
     - Enables the output port.
   * - [1]
     - raw_enable
     - 0
     - Sends raw capture instead of frames.
   * - [3:2]
     - raw_lane
     - 0
     - Lane sent in raw capture.
   * - [7:4]
     - lane_reset
     - 0
     - Soft reset of lanes 3 to 0, held while the shadow bit is 1.
   * - [8]
     - lms_enable
     - 0
     - Enables the LMS canceller. With 0 the output equals its input exactly
       and the weights are held.
   * - [9]
     - lms_freeze
     - 0
     - Holds the LMS weights and keeps subtracting.
   * - [11:10]
     - reserved
     - 0
     - Read 0, writes ignored.
   * - [15:12]
     - lms_mu
     - 0
     - LMS step size as a right shift, taken at the start of each lane's
       slot.
   * - [31:16]
     - reserved
     - 0
     - Read 0, writes ignored.

STATUS fields (0x010). During the core reset STATUS reads 0x0000_0002.

.. list-table::
   :header-rows: 1
   :widths: 12 18 70

   * - Bits
     - Field
     - Meaning
   * - [0]
     - core_ready
     - The core is out of reset. It rises one core cycle after the core
       leaves reset and falls when the core enters reset.
   * - [1]
     - reset_config
     - The core runs on reset values. Set by the core reset, cleared by a
       COMMIT that loads the shadows.
   * - [2]
     - running
     - The lanes have been released and deliver samples.
   * - [3]
     - reserved
     - 0.
   * - [7:4]
     - aligned
     - Lane 3 to 0 is aligned.
   * - [11:8]
     - lane_ready
     - Lane 3 to 0 write side is out of reset.
   * - [31:12]
     - reserved
     - 0.

STICKY fields (0x014). A bit is set by its event and cleared by writing 1 to
it. It reads 0 while the core is in reset.

.. list-table::
   :header-rows: 1
   :widths: 12 18 70

   * - Bits
     - Field
     - Event
   * - [3:0]
     - overflow
     - Lane 3 to 0 wrote over a sample that the core had not read.
   * - [7:4]
     - underflow
     - Lane 3 to 0 had no sample in its alignment storage when one was due.
   * - [11:8]
     - stopped
     - The write pointer of lane 3 to 0 did not move for 16 core cycles.
   * - [15:12]
     - align_error
     - Lane 3 to 0 had no framed sample at a release, or a wrong one at an
       agreeing sync.
   * - [16]
     - sync_ignored
     - A sync was ignored.
   * - [31:17]
     - reserved
     - 0.

Overflow is not recorded while a lane is in soft reset, and underflow is
recorded only for an aligned lane. Stopped is recorded for any lane, including
one whose clock does not start after the core reset.

Commit
~~~~~~

A COMMIT write accepted while STATUS.core_ready is 1 is answered OKAY. The
shadows are loaded with the staged values as they stand after the COMMIT's
handshake edge, so they contain every write completed before it and none
after it. The load happens at the next ``core_clk`` edge, and it clears
STATUS.reset_config. Its effects on the data path are as follows:

* ``raw_enable`` and ``raw_lane`` take effect at once for raw capture, and
  the frame mode at the next frame start, as described under
  `Raw capture`_.
* ``lane_reset`` takes effect at the load.
* If NCO_FREQ or NCO_DRIFT differs from its shadow, the NCO's frequency
  accumulator is loaded with the new NCO_FREQ at the next 18.25 MS/s sample,
  and the phase continues without a step. The accumulator loads at the
  ``core_clk`` edge after the shadows load, and every sample edge after that
  edge steps the phase with the new frequency. The table under
  `Spur references`_ gives the sample edges. A sample edge that falls on
  the load edge itself still takes the old one. Drift then accumulates from
  the new frequency. A COMMIT that changes neither leaves the NCO's phase,
  frequency and accumulated drift untouched.
* The LMS fields and the spur enables take effect from the next lane slot
  that starts in the canceller, so every step of one lane's output uses one
  setting. SPUR_FREQ takes effect at the edge after the load. The spur
  references keep their phase, as described under `Spur references`_.

Spur references
~~~~~~~~~~~~~~~

Each spur reference of the LMS canceller has a 38-bit phase accumulator,
whose upper 32 bits are the spur phase. The core reset clears it, and it adds
the SPUR_FREQ shadow at every ``core_clk`` edge, whether the lanes run or not
and whether the canceller is enabled or not. The shadow holds 0 from the core
reset until a COMMIT loads it. No sync touches the accumulators.

The canceller takes the references of each output frame at one core edge.
There it takes each spur phase as it stands before that edge and the centre
phase described below, and their difference is the reference angle of the
:doc:`datapath` document. The table counts core edges from the handshake
edge H of the COMMIT and from the capture edge S of the sync whose release
started the frame grid. The frames are counted from 0 after that release,
so frame 0 carries the realigned flag. The counts hold for every FINAL_TAPS
from 16 to 32.

.. list-table::
   :header-rows: 1
   :widths: 62 38

   * - Event
     - Core edge
   * - The shadows load from the COMMIT
     - H + 1
   * - The accumulators first add the loaded SPUR_FREQ, and a lane term
       formed at this edge or later takes it
     - H + 2
   * - The lanes are released
     - S + 12
   * - The canceller forms the lane term c[s][l] of lane 0 of frame 0
     - S + 14
   * - NCO sample p steps the phase from phase[p] to phase[p+1]
     - S + 28 + 8 p
   * - The canceller forms the lane term c[s][l] of lane l of frame k,
       except lane 0 of frame 0
     - S + 132 + 64 k + 16 l
   * - The canceller registers the centre phase of frame k
     - S + 137 + 64 k
   * - Frame k takes its references
     - S + 138 + 64 k
   * - Lane l of frame k starts its slot in the canceller
     - S + 147 + 64 k + 16 l
   * - Frame k starts, and the framer takes the frame mode and the header's
       flags
     - S + 158 + 64 k
   * - The header of frame k is launched on ``out_data``
     - S + 207 + 64 k

With one COMMIT since the core reset that loaded SPUR_FREQ[s], frame k
therefore takes the spur phase floor(n SPUR_FREQ[s] / 64) mod 2^32, with
n = S + 136 + 64 k - H and SPUR_FREQ[s] read as a signed 32-bit number. A
later COMMIT that changes SPUR_FREQ[s] keeps the phase and adds the new value
from the edge after its own load. A COMMIT that loads the same value changes
nothing.

The NCO samples are counted from the release, and sample 0 is mixed with
phase 0. The filters after the NCO centre frame k on NCO sample
c(k) = 8 k - 57 - 4 (FINAL_TAPS - 1), which is 8 k - 117 at 16 taps, and
the references of frame k follow the NCO phase of that sample, the centre
phase. The canceller keeps no past phases. It computes the centre phase from
the NCO's state at sample 8 k + 14, which is L = 4 FINAL_TAPS + 67 samples
later (131 at 16 taps, 195 at 32). These formulas hold for every FINAL_TAPS
of 16 to 32.

The canceller registers the centre phase at edge S + 137 + 64 k, the edge
before the references are taken. It uses the phase of NCO sample 8 k + 14,
the NCO's 32-bit phase step F (the upper 32 bits of its frequency
accumulator, which is the step from sample 8 k + 14 to 8 k + 15) and the
NCO_DRIFT shadow d (signed 32 bits), all as they stand before that edge.
With DS = L (L + 1) / 2 (8,646 at 16 taps), the centre phase and the
reference angle of spur s for lane l are as follows, where d >>> 16 is an
arithmetic shift and >> 22 keeps the upper 10 bits of a 32-bit value.

.. code-block:: text

   correction  = (L F - DS (d >>> 16)) mod 2^32
   centre      = (phase[8 k + 14] - correction) mod 2^32
   angle[s][l] = ((((spur_phase[s] - centre) mod 2^32) >> 22) + c[s][l]) mod 1024

The outputs of lane l in frame k use angle[s][l]. The lane term c[s][l]
makes the reference follow lane l's framed sample, in two parts. The
demodulator restarts its mixing with e^{+j pi n/2} at each lane's framed
sample (:doc:`datapath`, Demodulator and HB1), so a lane whose framed sample
moves by m lane samples turns the spur in its output by m quarter turns
back. The quarter count q[l] follows this turn. The spur phases are taken on
the frame grid, which moves with the sync, while a lane's framed sample can
move against the sync by up to 3 core cycles (`Sync window`_). The offset
e[l] follows this move. The lanes of one realignment can differ in both.
Both are defined from the following terms:

* The write count of a lane sample is the number of samples that the lane
  captured before it since its write side left the reset of ``rst_n``. The
  first sample that the write side keeps after ``rst_n`` rises has write
  count 0, and each later ``laneN_clk`` edge adds one, whether its sample is
  delivered or dropped while the lane hunts, is not aligned, overflows or is
  in soft reset. Only ``rst_n`` restarts the count.
* Lane l is aligned at a release when its aligned bit, which STATUS.aligned
  reports, is 1 in the core cycle from the release edge S' + 12 to S' + 13.
  A lane that releases its framed sample at S' + 12 is aligned there, unless
  a lane fault clears its aligned bit at that same edge. f[l] is the write
  count of that framed sample.
* f1[l] is the f[l] of the first release after the core reset at which lane l
  is aligned, and S1[l] is the capture edge of that release's sync.

Here S' is the capture edge of the release's sync. At each release at which
lane l is aligned, edge S' + 13, the edge after the release, loads the
following values:

.. code-block:: text

   q[l] = (f[l] - f1[l]) mod 4
   e[l] = (2 (f[l] - f1[l]) - (S' - S1[l])) mod 8, as a signed number from -4 to 3

e[l] is the number of core cycles by which lane l's framed sample lies later
after its sync's capture edge than at the lane's first aligned release. A
value of 4 to 7 modulo 8 is read as that value minus 8. The sync window
keeps e[l] within -3 to 3, so this reading gives it exactly. q[l] and e[l]
are 0 from the core reset up to and including lane l's first aligned
release. A release at which lane l is not aligned leaves q[l] and e[l] as
they were, and the lane delivers zeros until a later release aligns it.

The canceller forms the lane term of each lane output at the edge that the
table above gives, from q[l], e[l] and F12[s] as they stand before that edge.
F12[s] is bits 31 to 20 of the SPUR_FREQ[s] shadow, read as a signed 12-bit
number, and F12[s] / 256 is, to 12 bits, the spur's phase step per core cycle
in steps of the 10-bit angle. The lane term is as follows:

.. code-block:: text

   c[s][l] = (floor((e[l] F12[s] + 128) / 256) - 256 q[l]) mod 1024

Each term is formed at the edge after the slot start of the lane before it,
or after the restart for lane 0 of frame 0. q[l] and e[l] change only at
edge S' + 13 of a release, so a lane output of the old grid whose slot starts
at or before that edge takes the counts of its own grid, and every output of
the new grid takes the counts of its release. A COMMIT that changes
SPUR_FREQ[s] reaches the spur phase and the lane term at the same edge.

When every lane moves by exactly half of an even move of the sync, every
e[l] is 0 and c[s][l] is -256 q[l], the quarter turns alone. Otherwise the
offset term adds the spur's phase advance over e[l] core cycles, rounded to
the angle's step, whose accuracy the :doc:`datapath` document gives under
LMS canceller. Weights that have converged on a spur therefore stay valid on
every lane after any realignment that the sync window allows. This holds for
a negative SPUR_FREQ[s] as well, and when SPUR_FREQ[s] has changed since the
last release.

A COMMIT that changes NCO_FREQ or NCO_DRIFT loads the shadow at edge H + 1
and the NCO's step at edge H + 2. A frame whose centre phase is registered at
edge H + 2 therefore takes the new drift with the old step.

The centre sample of a settling frame can lie before the restart
(c(k) < 0, which is frames 0 to 14 at 16 taps). The formula then takes the
NCO phase of sample n < 0 to be the one that the NCO would have had, which is
n times the NCO_FREQ shadow at the restart, modulo 2^32, extended by the
restart's drift through the DS term. The references of these frames are
therefore those of an NCO that had run at the restart's frequency and drift
before the restart. Settling frames never update the weights. The :doc:`datapath`
document gives the accuracy of the centre phase and the effect of a change
of frequency.

A sync that realigns restarts the chain at edge S' + 13, where S' is its
capture edge. Every lane output of the old frame grid whose slot starts at or
before that edge is processed to the end, with its weight update, whether or
not its frame is sent. The lane outputs whose slots would start later are
dropped and never change the weights. The weights then carry over into the
new frame grid. An old-grid frame whose four lane slots start at or before
S' + 13 is sent in full when the frame mode was on at its frame start, even
when its header comes after the restart. A frame with a dropped lane is never
sent.

Sticky bits
~~~~~~~~~~~

The sticky bits are held in the core domain, so an event of one core cycle is
recorded at any phase of ``axi_clk``. An ignored sync is seen by every read of
STICKY accepted 8 or more core cycles after its capture edge. A write to
STICKY sends the mask of bits to clear, which is ``s_axi_wdata`` masked by the
byte strobes, to the core domain. It is applied at the next ``core_clk`` edge
after the write's handshake edge. An event in the same core cycle as the clear
wins, and the bit stays 1.

Resets
------

There are three resets, and each can be asserted while the other parts run.
In every case the first cycle after a reset means the first cycle in which
the logic behind a port is out of reset.

Core reset (rst_n)
~~~~~~~~~~~~~~~~~~

``rst_n`` resets the core domain and the four lane write sides. The lane write
sides enter reset as soon as ``rst_n`` falls. The core enters reset at the
second or third ``core_clk`` rising edge after ``rst_n`` falls, and leaves it
at the second or third edge after ``rst_n`` rises. A lane write side leaves
reset at the second or third ``laneN_clk`` edge after ``rst_n`` rises, and the
first sample that it keeps is captured at the next edge. Its ``lane_ready``
bit follows 2 or 3 core cycles later. Because that bit's synchronizer is in
the core domain, it never rises earlier than 2 core cycles after the core
leaves reset. Until the core enters reset, the port continues the frame in
progress.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Access
     - During the core reset
     - First cycle after
   * - Output port
     - Idle from the edge at which the core enters reset, even in mid frame.
     - Idle. Frames start after the first release.
   * - Lane samples
     - Dropped.
     - Dropped until the lane's first kept sample and then until a sync
       realigns.
   * - ``sync``
     - Not seen, nothing recorded.
     - Ignored because every ``lane_ready`` bit is still 0.
       STICKY.sync_ignored is set.
   * - Staged register write or read
     - OKAY as usual.
     - OKAY as usual.
   * - COMMIT
     - SLVERR, nothing loaded.
     - SLVERR while core_ready is still 0, then OKAY and loaded.
   * - STATUS read
     - 0x0000_0002.
     - 0x0000_0002, and 0x0000_0003 from the next core cycle, when
       core_ready rises.
   * - STICKY read
     - 0.
     - 0 unless an event has occurred since.
   * - STICKY write
     - OKAY, no effect.
     - OKAY, clears as usual.

The shadows, the NCO, the LMS weights, the spur references, the frame
sequence number and the sticky bits all return to their reset values. The
staged registers keep their values, so you must write COMMIT after the core
leaves reset to run it on them.

AXI reset (s_axi_aresetn)
~~~~~~~~~~~~~~~~~~~~~~~~~

``s_axi_aresetn`` resets the AXI domain, which holds the slave and the staged
registers. It is asserted and released synchronously on ``axi_clk``. The slave
enters reset after the second ``axi_clk`` edge at which ``s_axi_aresetn`` is
sampled low, and leaves it after the second edge at which it is sampled high.
It must be held low for at least 4 ``axi_clk`` cycles. You must hold every
valid input low while ``s_axi_aresetn`` is low, as the AXI protocol requires.
Until the slave enters reset it runs as usual, apart from the two valid
outputs described below.

``s_axi_bvalid`` and ``s_axi_rvalid`` are driven by port copies of the
slave's two response registers, which ``s_axi_aresetn`` clears directly. Both
outputs fall as soon as ``s_axi_aresetn`` falls, at any phase of
``axi_clk``, and stay low while it is low and until the slave answers a new
request after the release. ``s_axi_aresetn`` is therefore an asynchronous
input at these two outputs. Their path from ``s_axi_aresetn`` is not timed,
because the master is in reset while it is low and samples neither output.
The release at the copies' reset pins carries a timing exception, listed under
Timing exceptions in the :doc:`specification`, and the sign-off
configuration's crossing list declares the copies beside the reset crossing
into the slave's synchronizer. With ``test_mode`` at 1, as in
scan shift, the copies are held out of reset like every other flop.

The copies need ``s_axi_aresetn`` low across at least three rising edges of
``axi_clk``, which the 4 cycles above cover, because the slave can enter reset
as late as the third edge when the first one misses the fall. The release
then lands while the synchronized reset still holds the slave, so each copy's
next state is 0 when it leaves reset. A shorter pulse is not supported. It
can release a copy before the slave enters reset, after which the port no
longer follows the response: a pending write response can show again for a
cycle, and a pending read response can stay hidden.

A COMMIT accepted while STATUS.core_ready is 1 is never lost to the AXI
reset. The shadows load at the ``core_clk`` edge after its handshake edge,
and when ``s_axi_aresetn`` falls after that handshake edge, at any phase, the
slave enters reset two ``axi_clk`` edges after the handshake edge at the
earliest. A handshake could only be lost at the edge at which the slave
enters reset, which would need a valid input high while ``s_axi_aresetn`` is
low.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Access
     - During the AXI reset
     - First cycle after
   * - ``s_axi_bvalid`` and ``s_axi_rvalid``
     - 0 from the fall of ``s_axi_aresetn``, at any phase of ``axi_clk``.
     - 0 until the slave answers a new request.
   * - Ready outputs
     - 0 from the edge at which the slave enters reset.
     - ``s_axi_awready``, ``s_axi_wready`` and ``s_axi_arready`` are 1, and a
       request presented in this cycle is accepted at the next edge.
   * - Response pending at entry
     - Dropped. The access behind it has been carried out.
     - No response is pending.
   * - COMMIT accepted before the reset
     - Loads the shadows at the ``core_clk`` edge after its handshake edge,
       whether or not its response is taken.
     - The core runs on the committed values, and STATUS.reset_config reads
       0.
   * - Staged write accepted before the reset, with no COMMIT
     - Written to the staged copy, which the reset then clears. It never
       reaches the shadows.
     - The register reads its reset value, and the core runs on the shadows
       as before.
   * - Staged registers
     - Return to their reset values.
     - Read their reset values.
   * - Shadows and data path
     - Unchanged. An AXI reset never loads the shadows.
     - Unchanged.
   * - COMMIT with ``rst_n`` also low in the same window
     - The core reset wins. The COMMIT is answered SLVERR if
       STATUS.core_ready is already 0 at its handshake edge, and OKAY
       otherwise, unless the AXI reset drops the response. In both cases the
       shadows hold their reset values once the core has entered reset, even
       when it enters reset at the handshake edge or at the next ``core_clk``
       edge.
     - STATUS.reset_config reads 1 and the staged registers read their reset
       values. Write the configuration and COMMIT it once STATUS.core_ready is
       1.
   * - STATUS and STICKY
     - Unchanged, held in the core domain.
     - Read as before the reset.

After an AXI reset alone the staged registers no longer show the
configuration that the core runs on, and STATUS.reset_config stays 0. To make
them agree again, write the configuration and COMMIT it.

Lane soft reset (CTRL.lane_reset)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A lane soft reset is a synchronous clear of one lane's core-side buffer and
alignment storage. It takes effect when a COMMIT loads the shadow bit as 1
and lasts until a COMMIT loads it as 0. A sample that the lane releases at
the core edge after the load is still delivered, and the lane delivers zeros
from its next sample on. It does not touch the lane write side, the other
lanes, the NCO or the LMS weights, and scan shift cannot trigger it.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Access
     - During the soft reset of lane N
     - First cycle after
   * - Lane N samples
     - Dropped.
     - Read again from the lane's current write position, then dropped until
       a sync realigns.
   * - Lane N output
     - Zero samples.
     - Zero samples until the next release.
   * - Other lanes and the output port
     - Unchanged.
     - Unchanged.
   * - STATUS.aligned[N]
     - 0.
     - 0 until the next release.
   * - ``sync``
     - An accepted sync realigns all lanes. Lane N has no framed sample, so
       its align_error bit is set.
     - The next accepted sync realigns all lanes, even one that would agree.
   * - STICKY events of lane N
     - Overflow and underflow are not recorded. Stopped is recorded as usual.
     - Recorded as usual.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Requests
     - Outcome
   * - AXI read and write handshakes at the same edge, on any addresses.
     - Both complete. A read of the written register returns the value before
       the write.
   * - AW and W handshakes at the same edge, or in either order.
     - The write is carried out once, at the later handshake.
   * - A write to a staged register and a COMMIT.
     - They cannot complete at the same edge. The COMMIT loads every write
       completed before it.
   * - A read of a staged register while a COMMIT loads.
     - The read returns the staged value.
   * - A STICKY event and its clear in the same core cycle.
     - The event wins, and the bit reads 1.
   * - A read of STICKY accepted at the handshake edge of a clear.
     - The value before the clear.
   * - A read of STICKY accepted one or more ``axi_clk`` cycles after a
       clear.
     - The cleared value, unless an event has occurred since.
   * - A COMMIT while the core is in reset.
     - SLVERR, nothing loaded, STATUS.reset_config stays 1.
   * - A COMMIT answered OKAY and the core entering reset before the
       shadows load.
     - The core reset wins. The shadows hold reset values and
       STATUS.reset_config reads 1.
   * - A COMMIT that changes a lane soft reset, in the same core cycle as a
       sync capture edge.
     - The order is free. The sync either aligns the lane with the others or
       leaves it not aligned with its align_error bit set.
   * - A COMMIT that changes NCO_FREQ or NCO_DRIFT, in the same 18.25 MS/s
       sample as a release.
     - The phase restarts at 0. The order is free for that sample, and the
       new frequency applies from the next.
   * - A sync while aligning.
     - Ignored, STICKY.sync_ignored is set.
   * - A sync before every lane is out of reset.
     - Ignored, STICKY.sync_ignored is set.
   * - A sync during the core reset.
     - Not seen, nothing recorded.
   * - A release or a change of output mode in mid frame.
     - The frame in progress is finished.
   * - A raw word while a frame is being sent.
     - The frame wins, and the raw word is not sent.
   * - A restart while a frame is being sent.
     - The frame finishes without the realigned flag, which goes to the
       next frame started. A frame being sent that carries an earlier
       restart's flag keeps it, and the flag still goes to the next frame
       started.
   * - The core reset in mid frame.
     - The frame is cut and the port is idle at once.
