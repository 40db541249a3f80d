Register block
==============

The register block is an AXI4-Lite slave on ``axi_clk``. Software writes the staged registers in the AXI
clock domain, and a write to COMMIT copies all of them at once into the shadow registers that the core
uses. Reads of a staged register return the staged value, not the shadow.

Commit
------

A write to COMMIT is answered with OKAY when STATUS.core_ready is 1, and every shadow register is then
loaded on the next core clock edge. While the core is in reset the write is answered with SLVERR and
nothing is loaded. A commit that changes NCO_FREQ or NCO_DRIFT restarts the frequency accumulator from the
new NCO_FREQ on the next NCO sample and keeps the phase continuous. Any other commit leaves the NCO
untouched, so you can commit a lane soft reset without losing the accumulated drift. The LMS canceller
takes its enable, freeze, step and spur enables at the start of each lane, so a commit never changes them
within the processing of one lane.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Staged registers
     - Shadow registers and STICKY
     - STATUS.reset_config
   * - ``s_axi_aresetn`` alone
     - reset values
     - kept, the data path runs on
     - unchanged
   * - core reset alone
     - kept
     - reset values
     - set to 1
   * - both
     - reset values
     - reset values
     - set to 1

reset_config stays 1 until a commit loads the shadows, so it tells you that the core runs on reset values.
A commit accepted in the cycle in which the core reset asserts is lost, and reset_config shows it.
``s_axi_bvalid`` and ``s_axi_rvalid`` fall as soon as ``s_axi_aresetn`` falls and stay 0 until a new request
is answered after the release. The ready outputs are 0 while the slave is held by its synchronized reset.
The first cycle after either reset accepts a transfer normally. STATUS.core_ready becomes 1 one core cycle
after the core reset is released, and a COMMIT decided before then is refused.

Sticky status
-------------

The sticky bits are held in the core clock domain, so an event that lasts one core cycle is never missed.
A write to STICKY sends its data as a clear mask. Bytes with a write strobe of 0 clear nothing. An event in
the same core cycle as the clear is kept. STICKY reads 0 while the core is in reset.

Ordering
--------

The address and data of a write can arrive in either order or together. The write takes effect in the
cycle in which the later of the two is accepted. The block takes one write and one read at a time and
accepts no further address or data until the response has been taken. A read and a write accepted in the
same cycle both complete, and the read returns the value before the write. The response on B and R is held
until BREADY and RREADY.

LMS canceller settings
----------------------

Each lane and spur has a complex weight of 32 bits, 8 of them below the output LSB. The spur references
come from the NCO's 1024-point sine table, indexed by the spur phase minus the NCO phase of the output's
centre sample and corrected by the lane's own quarter count and offset (:doc:`interface`, Spur
references). The estimate is the sum of weight times reference over the enabled spurs, rounded by 25 bits.
The weight step is the error times the conjugate reference, shifted right by 9 + CTRL.lms_mu with the
result rounded towards minus infinity, and the weight saturates at 32 bits. The time constant is about
2^lms_mu output samples. Use lms_mu of at least 1 when two or three spurs are enabled, because the sum of
the steps must stay below 2.
