=======================
fpe_encoder interface
=======================

This is what a user of the block sees at its ports and registers. The data
formats and the coding are in :doc:`specification`.

Ports
=====

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - External delay
   * - ``clk_core``
     - in
     - 1
     -
     - south
     -
   * - ``rst_core_n``
     - in
     - 1
     - asynchronous
     - south
     -
   * - ``clk_reg``
     - in
     - 1
     -
     - south
     -
   * - ``rst_reg_n``
     - in
     - 1
     - asynchronous
     - south
     -
   * - ``s_axis_tdata``
     - in
     - 64
     - ``clk_core``
     - west
     - 380 ps
   * - ``s_axis_tvalid``, ``s_axis_tlast``, ``s_axis_tuser``
     - in
     - 1
     - ``clk_core``
     - west
     - 380 ps
   * - ``s_axis_tready``
     - out
     - 1
     - ``clk_core``
     - west
     - 380 ps
   * - ``enc_data``
     - out
     - 64
     - ``clk_core``
     - east
     - 425 ps
   * - ``enc_valid``, ``enc_last``
     - out
     - 1
     - ``clk_core``
     - east
     - 425 ps
   * - ``enc_ready``
     - in
     - 1
     - ``clk_core``
     - east
     - 425 ps
   * - ``gaze_x``, ``gaze_y``
     - in
     - 12
     - ``clk_core``
     - south
     - 470 ps
   * - ``gaze_ring``
     - in
     - 4
     - ``clk_core``
     - south
     - 470 ps
   * - ``reg_req``, ``reg_we``
     - in
     - 1
     - ``clk_reg``
     - south
     - 3.2 ns
   * - ``reg_addr``
     - in
     - 16
     - ``clk_reg``
     - south
     - 3.2 ns
   * - ``reg_wdata``
     - in
     - 32
     - ``clk_reg``
     - south
     - 3.2 ns
   * - ``reg_ack``
     - out
     - 1
     - ``clk_reg``
     - south
     - 3.2 ns
   * - ``reg_rdata``
     - out
     - 32
     - ``clk_reg``
     - south
     - 3.2 ns
   * - ``scan_en``, ``scan_mode``
     - in
     - 1
     - static in a mode
     - south
     -
   * - ``scan_in``
     - in
     - 9
     - both, shift mode
     - south
     - 2.0 ns
   * - ``scan_out``
     - out
     - 9
     - both, shift mode
     - south
     - 2.0 ns

Every functional input and output is registered next to its pin. Both ready
signals are registered at the boundary, and skid buffers absorb the cycle that
this costs, so no ready signal passes through the block combinationally.

Pixel input
===========

``s_axis_`` is AXI4-Stream. A beat transfers on a rising edge of ``clk_core``
with ``s_axis_tvalid`` and ``s_axis_tready`` both high. The source may raise
``s_axis_tvalid`` at any time and must hold the beat until it transfers.
``s_axis_tready`` may fall at any time, and does fall while the pack buffer
is nearly full because of output back-pressure.

The gaze port is sampled on the edge on which a TUSER beat transfers. Gaze
values between TUSER beats are ignored.

Encoded output
==============

``enc_`` is a valid/ready stream of 64-bit words. A word transfers on a rising
edge with ``enc_valid`` and ``enc_ready`` both high. Once ``enc_valid`` is high
it stays high, with the same ``enc_data`` and ``enc_last``, until the word
transfers. ``enc_ready`` may be held low for any time, and no data are lost.
Each packed line is a header word, its block codes and ``enc_last`` on its last
word. With ``enc_ready`` high throughout, one packed line of an all-fovea frame
leaves every 1,024 cycles on average.

Register port
=============

The register port is a four-phase handshake in ``clk_reg``:

1. The requester raises ``reg_req`` with ``reg_we``, ``reg_addr`` and
   ``reg_wdata`` stable.
2. The block performs the access in ``clk_core`` and raises ``reg_ack``, with
   ``reg_rdata`` valid for a read.
3. The requester drops ``reg_req``. ``reg_we``, ``reg_addr`` and ``reg_wdata``
   may then change.
4. The block drops ``reg_ack``. The requester may raise ``reg_req`` again on
   the next edge.

``reg_rdata`` is loaded at each acknowledge, with the read data for a read and
zero for a write, and holds until the next acknowledge. With ``clk_core`` at
943 ps and ``clk_reg`` at 8 ns, a requester that raises ``reg_req`` after a
rising edge of ``clk_reg`` sees ``reg_ack`` high at the sixth rising edge after
it, unless the access waits (see Requests that meet). Inside, the request
level crosses into ``clk_core`` through two flops, the core performs the access
in one cycle and holds the read data, and the acknowledge level comes back
through two flops in ``clk_reg``.

Registers
=========

Registers are 32 bits at word addresses. Unused addresses read zero and
ignore writes, and unused bits read zero. Datapath settings, which are every
register but ``ID`` and ``STATUS``, ``FRAME_LINES`` included, take effect
through the frame snapshot at the next TUSER beat, so a write never changes a
frame in flight.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Bits
     - Access
     - Reset
     - Meaning
   * - 0x0000
     - ``ID``
     - 31:0
     - read
     - 0x4650_01nn
     - identification; bits 3:0 are ``NUM_QUANTIZERS`` and bits 5:4 the revision (see Revisions)
   * - 0x0001
     - ``CONTROL``
     - 11:0
     - read/write
     - 3840
     - ``FRAME_LINES``, lines per frame. Writes are clamped into 1 to 3,840 on
       the whole 32-bit value, so a write with bits set above the field reads
       back as 3,840
   * - 0x0002
     - ``STATUS``
     - 1:0
     - read, write 1 to clear
     - 0
     - bit 0 ``OVERRUN`` (a packed line was cut at its limit), bit 1 ``GUARD``
       (the end-of-line guard forced a block's choice, reads 0 before revision 2)
   * - 0x0003
     - ``BUDGET``
     - 10:0
     - read/write
     - 1024
     - packed-line budget in 64-bit words. Writes are clamped into 257 to
       1,024 on the whole 32-bit value, so a write with bits set above the
       field reads back as 1,024
   * - 0x0004
     - ``STEPS``
     - 19:0
     - read/write
     - see text
     - step of candidate i in bits 4i+3:4i, for i below ``NUM_QUANTIZERS`` - 1; writes are clamped into 1 to 9
   * - 0x0005
     - ``DENSITY``
     - 15:1
     - read/write
     - 0
     - bit k set gives ring k the factor 4, clear the factor 2
   * - 0x0010 to 0x0015
     - ``ROW_COEF_2[0..5]``
     - 11:0
     - read/write
     - -16, 48, 480, 480, 48, -16
     - row taps of the 2:1 set, tap 0 on pixel x - 4
   * - 0x0018 to 0x001D
     - ``ROW_COEF_4[0..5]``
     - 11:0
     - read/write
     - 64, 160, 288, 288, 160, 64
     - row taps of the 4:1 set
   * - 0x0020 to 0x0023
     - ``COL_COEF_2[0..3]``
     - 11:0
     - read/write
     - 0, 256, 512, 256
     - column taps of the 2:1 set, tap 0 on line y - 3
   * - 0x0028 to 0x002B
     - ``COL_COEF_4[0..3]``
     - 11:0
     - read/write
     - 192, 320, 320, 192
     - column taps of the 4:1 set

Coefficients are 12-bit two's complement with 10 fractional bits and read
back as written, zero-extended. The reset value of candidate i's step is
2i + 1, which is 1 for the single programmable candidate of the shipped
``NUM_QUANTIZERS`` = 2, and the fields of candidates at or above
``NUM_QUANTIZERS`` - 1 read zero and ignore writes. The last candidate's step
is fixed at 9 and has no field.

Status bits
-----------

Both ``STATUS`` bits are sticky. The datapath sets ``OVERRUN`` when it cuts a
packed line at its limit, and in revision 2 it sets ``GUARD`` for every block
that the end-of-line guard meets, including a block whose lowest fitting
candidate was the last one anyway. ``GUARD`` is set no later than the transfer
of the word that holds the guarded block's last code bit, and ``OVERRUN`` no
later than the transfer of the cut line's ``enc_last`` word. Software clears a
bit by writing 1 to it (0x1 for ``OVERRUN``, 0x2 for ``GUARD``), and a write of
0 leaves the bit as it is. A clear takes effect in the core cycle in which the
access is performed, so a guard event later in the same line sets ``GUARD``
again.

.. list-table::
   :header-rows: 1

   * - Event
     - ``GUARD`` afterwards
   * - A guarded block is chosen (revision 2)
     - 1
   * - Write of 0x2 to ``STATUS``
     - 0
   * - Write of 0x2 in the cycle of a guard event
     - 1, the set wins
   * - Core reset
     - 0
   * - Register-port reset
     - unchanged
   * - Any event in the base revision or revision 1
     - 0, the bit has no set

Revisions
---------

The block exists in three revisions. Each later one contains the earlier, and
software tells them apart by bits 5:4 of ``ID``. The values below are for
``NUM_QUANTIZERS`` = 2.

.. list-table::
   :header-rows: 1

   * - Revision
     - ``ID``
     - End-of-line guard
     - ``GUARD`` bit
     - ``OVERRUN`` bit
   * - base
     - 0x4650_0102
     - no
     - reads 0
     - set by a cut line
   * - 1 (ECO 1)
     - 0x4650_0112 (bit 4)
     - yes
     - reads 0, also while the guard engages
     - reads 0, because a guarded line is never cut
   * - 2 (ECO 2)
     - 0x4650_0132 (bits 4 and 5)
     - yes
     - set by each guarded block
     - reads 0, because a guarded line is never cut

Requests that meet
==================

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - A write to ``STATUS`` clears a bit (``OVERRUN`` or ``GUARD``) in the
       cycle in which the datapath sets it
     - the set wins and the bit stays 1
   * - A write to a datapath setting and a TUSER beat
     - a write acknowledged before the TUSER beat transfers applies to that
       frame, and a write requested after it applies from the next frame. For a
       write in flight across the TUSER beat the order is free, and it applies
       to exactly one of the two. Register writes wait from the transfer of a
       TUSER beat that finds both snapshots in use until the older frame has
       left
   * - Several writes between two TUSER beats
     - the last one applies to the next frame
   * - A register access due at the first ``clk_core`` edge after a core reset arrives
     - the access is performed at that edge, on the values from before the reset
   * - A register access while the core is in reset
     - the access waits, and is performed in the second ``clk_core`` cycle after the reset is released through the synchronizer, on the reset values
   * - A read whose acknowledge is already in the synchronizer when the core reset arrives
     - it completes with the data that were read
   * - A TUSER beat in the middle of a line or a frame
     - the old frame ends with the pixels already taken, its last packed line is closed, and the new frame starts at this beat
   * - A TUSER beat while two earlier frames are still in the block
     - the block takes the TUSER beat, with the gaze sampled on its edge, and
       at most one more beat, then holds ``s_axis_tready`` low until the older
       frame has left. A frame has left the block once its last block is
       coded, before its ``enc_last`` word transfers
   * - ``enc_ready`` low at a packed-line or frame end
     - the ``enc_last`` word waits like any other, and the next line's header follows it

Resets
======

A core reset (``rst_core_n`` low) clears the datapath and the configuration
registers to their reset values, ``STATUS`` included. From the edge on which it
arrives until it is released through the synchronizer, ``s_axis_tready`` and
``enc_valid`` are low. Both ready and valid are gated
at their pins by the asynchronously asserted reset, so no transfer completes in
the cycle in which the reset arrives. After a core reset the block drops beats
until the first TUSER beat, and frames and packed lines start afresh. The
register port's request synchronizer and acknowledge flop are not reset by the
core reset, so an acknowledge in flight completes once and a pending request is
performed once, after the reset. An access due at the first ``clk_core`` edge
after the reset arrives is still performed there, on the values from before
the reset, and acknowledged. Later ones wait until the second cycle after the
reset is released through the synchronizer.

The port's registers that keep their state through a reset, and the enables of
their clock gates, see each reset only through one register of their own
clock. A reset that arrives at an access edge therefore never splits an access,
so an acknowledged read always returns its own register's value.

Each reset pin must be held low for at least two cycles of its own clock and
at least four cycles of ``clk_core``. Each is released through a two-flop
synchronizer, so after ``rst_core_n`` rises ``s_axis_tready`` and ``enc_valid``
stay low for at least the next two ``clk_core`` edges.

A register-port reset (``rst_reg_n`` low) withdraws the request and drops
``reg_ack``, and leaves the datapath running with its current settings and
``STATUS`` as it is. The block takes a request at the second rising edge of
``clk_reg`` at which ``reg_req`` is high. A request not yet taken when the
reset arrives is never performed, and one already taken is performed once,
with its own address and data; its acknowledge is lost. A new request is taken
once the core's acknowledge of the old one has returned to zero. A
register-port reset clears ``reg_rdata`` to zero, and a core reset leaves it
unchanged.

The address, write-data and read-data holding registers have no reset, so a
reset only withdraws a request and never changes data that the other domain
may be sampling.
