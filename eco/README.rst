Constant register ECO
=====================

Release 1.1 gives every RTL register its own cell, so that each register of the netlist pairs
by name with one of the RTL. Some of those registers hold one value in every configuration and
state, and their cells serve no function. Release 1.2 removes them from the released layout.
The RTL side of that change is ``constant_registers.patch``, a unified diff against ``rtl/``.
make applies the patch to a copy of the RTL before synthesis, and ``rtl/`` itself stays as
released.

What the patch removes
----------------------

The filter array ties the centre-tap and rounding-constant inputs of every unit but unit 0 to
zero. Those units now hold no registers for either, and the three clock gates of the rounding
constant go with them. A new parameter of the unit, ``LEAD_UNIT``, is set for unit 0 only. The
second pair sum of the array exists only where units 2 and 3 do. The framer no longer stores
the header bits that never change, and the register file no longer stores the reserved CTRL
bits and the response bits that never change.

Other registers are held at zero by the package constants. The patch finds them from those
constants, so the RTL stays correct for any coefficient set and any final filter of 16 to 32
taps. Unit 0 stores only the rounding-constant bits that one of the
filter shifts sets (parameter ``INIT_MASK``), and every unit stores only the coefficient bits
that are set in at least one of its coefficients (``COEF_MASK``). Both masks are computed in
the array from its shift and coefficient tables. The Q lines of HB2 leave out the low bits
that the demodulator's scaling clears (``Q_ZEROS``, a new parameter of the second halfband).
The demodulator and HB2 do not store the trailing zero bits of a product whose constant is
even.

Every remaining register keeps its name, and the ports stay as they are. The three
rounding-constant clock gates of unit 0 move into the generate block ``g_init``, so their
instance names gain that level.

.. list-table::
   :header-rows: 1
   :widths: 24 28 10 8 18 32

   * - Instance
     - Register
     - Bits
     - Value
     - Clock gate
     - Reason
   * - ``u_array.g_unit[1].u_unit``
     - ``init_1``, ``init_2``, ``init_3``
     - 3 x 48
     - 0
     - ``u_init_gate_1`` to ``_3``
     - The array gives only unit 0 a rounding constant.
   * - ``u_array.g_unit[1].u_unit``
     - ``centre_i_1``, ``centre_q_1``, ``centre_i_2``, ``centre_q_2``
     - 4 x 24
     - 0
     - none
     - The array gives only unit 0 the centre tap.
   * - ``u_framer``
     - ``header[14]``, ``header[12]``
     - 2
     - 0
     - none
     - Zeros of the fixed marker 1010.
   * - ``u_framer``
     - ``header[8]``
     - 1
     - 0
     - none
     - Reserved header bit.
   * - ``u_framer``
     - ``header[7:0]``
     - 8
     - 0
     - none
     - The sequence number takes these bits of the header word. They were never read and had
       no cells.
   * - ``u_array``
     - ``pair_i[1]``, ``pair_q[1]``
     - 2 x 50
     - 0
     - none
     - Sum of units 2 and 3, which exist from 17 taps on.
   * - ``u_array``
     - ``pair_i[0]``, ``pair_q[0]``, bits 14:0
     - 2 x 15
     - any
     - none
     - Not constant. Without the second pair sum they carry into no bit of the total, and
       every filter shifts by 15 or more, so nothing reads them.
   * - ``u_array.g_unit[0].u_unit``
     - ``init_1``, ``init_2``, ``init_3``, all bits but 14 and 16
     - 3 x 46
     - 0
     - none
     - The rounding constant is 2^(S-1) for the shift S of each filter, 15 or 17 at present.
   * - ``u_array.g_unit[1].u_unit``
     - ``coefficient_1[11]``
     - 1
     - 0
     - none
     - Zero in every coefficient that unit 1 takes at 16 taps.
   * - ``u_hbf.g_line[0]`` to ``[3]``
     - ``delay_q[1]`` to ``[11]``, bits 2:0
     - 132
     - 0
     - none
     - The demodulator's Q output is its centre sample shifted up by COEF_W - 2 - HB1_SHIFT
       bits, 3 at present.
   * - ``u_hbf``
     - ``product[2]``, bit 0
     - 1
     - 0
     - none
     - HB2_COEF[4] (38,434) is even.
   * - ``u_demod``
     - ``product[2]``, bit 0
     - 1
     - 0
     - none
     - HB1_COEF[4] after the shared scale (150) is even.
   * - ``u_regs``
     - ``staged_ctrl_upper[11:10]``, ``[31:16]``
     - 18
     - 0
     - none
     - Reserved bits of CTRL, which read back as zero. No shadow register takes them.
   * - ``u_regs``
     - ``s_axi_bresp[0]``
     - 1
     - 0
     - none
     - Low bit of the write response, zero in OKAY (00) and SLVERR (10).
   * - ``u_regs``
     - ``s_axi_rresp[1:0]``
     - 2
     - 0
     - none
     - Read response, always OKAY.

At 16 taps the array has one unit besides unit 0. At 24 and 32 taps units 2 and 3 lose the
same registers and gates, and the second pair sum stays with all its bits. Which coefficient
bits a unit leaves out then depends on the coefficient set.

The outputs ``s_axi_bresp[0]``, ``s_axi_rresp[0]`` and ``s_axi_rresp[1]`` are driven from a
tie cell instead of a register. Their values at the port do not change.

At 16 taps the patch removes 645 constant RTL register bits, of which 637 had cells, and 3
clock gates. Synthesis drops the 30 low bits of the first pair sum as well, so 667 registers
leave the layout. Synthesis of the patched copy with the release settings gives these figures.

==============  ===========  ===========  ==========
Figure          Release 1.1  Patched      Change
==============  ===========  ===========  ==========
Cells           54,268       52,466       -1,802
Registers       11,273       10,606       -667
Clock gates     114          111          -3
Area (um2)      1,369,226.3  1,324,872.6  -44,353.8
==============  ===========  ===========  ==========

Of the 1,132 other cells, 1,061 are the logic that only fed the removed registers: the adders
of the rounding constant and the centre tap in unit 1 with the framer's fixed header bits
(304), the adder of the two pair sums (587), and the write and read-back logic of the removed
register file bits (170). The other 71 are the net change in the logic that reads the bits
now tied to zero.

Constant registers that stay
----------------------------

None stay. A synthesis that may drop registers finds 645 constant register bits in release
1.1, and the patch removes all of them. The same synthesis of the patched copy finds no
constant register bit. It drops 81 register bits that nothing reads, of which only the 30 low
bits of the first pair sum had cells in release 1.1, and the patch removes those as above. It
also joins 129 bits that equal others. These are not constant and are outside this ECO.

Canceller centre phase and AXI response ports
=============================================

Release 1.3 changes two things that release 1.2's review left open, as a second ECO on
release 1.2's layout. Its RTL, model and test changes are ``canceller_axi_reset.patch``, a
unified diff against the copy of the sources that ``constant_registers.patch`` makes. make
applies both, in that order, to a copy, and ``rtl/``, ``model/``, ``tb/``, ``tests/`` and
the first patch stay as released.

========================  ===================================================================
File                      Change
========================  ===================================================================
``rtl/phase_centre.sv``   New. The NCO phase of the filters' centre sample, computed from the
                          phase, step and drift at the reference sample and registered on the
                          free core clock (32 registers).
``rtl/lms_canceller.sv``  The reference angle takes the centre phase instead of the NCO
                          phase. New inputs ``nco_step`` and ``nco_drift``.
``rtl/nco_mixer.sv``      New output ``nco_step``, the upper 32 bits of the frequency
                          accumulator.
``rtl/axi_regs.sv``       The response registers become ``write_response`` and
                          ``read_response``. The ports ``s_axi_bvalid`` and ``s_axi_rvalid``
                          are copies on the same clock and next state, cleared by
                          ``port_rst_n``.
``rtl/chubut_ddc.sv``     ``port_rst_n`` is ``s_axi_aresetn`` or ``test_mode``.
``design.json``           ``rtl/phase_centre.sv``, the ``lms_tracking`` run, and
                          ``s_axi_aresetn`` declared asynchronous.
``model/``, ``tb/``       The reference model and the testbench's own model of the canceller
                          take the centre phase. New run ``lms_tracking``, and the
                          ``axi_reset`` run checks both valids from the fall of the reset.
``tests/unit/``           The unit benches connect the new ports.
========================  ===================================================================

The ECO adds cells and moves pins, and it removes no cell. ``add_cells.tcl`` adds the
centre phase module's cells from its own synthesis, moves the angle subtraction's NCO phase
inputs to the centre phase, and splits each response register into the released cell, which
keeps driving its port and now takes ``port_rst_n``, and a new twin that feeds every other
reader. ``runs/eco_canceller_axi_reset.rst`` gives the runs.
