=============
Design review
=============

The plan was read against the requirements before design work in three
passes: ordinary operation, limits and mode changes, and budgets. Each finding
was shown with a concrete case.
A second pass found cases 1 to 6 (review B). Each row gives the failing case,
its severity, the fix, and the test or run that covers it. Bench runs are the
``+test=`` runs of ``tb/fpe_encoder_tb.sv``.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 28 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - An all-fovea flat frame at a 1,024-word budget codes each block in 15
       bits, and zero padding to the budget after each line stalled the next
       line for about 960 cycles, so the input stalled half the time.
     - high
     - No padding. A line ends at the word holding its last code bit, marked
       by ``enc_last``, and the budget is a ceiling.
     - bench runs ``workload`` (FIGURE lines) and ``flat_top_budget``
   * - R2
     - A 255-bit block merged in 64-bit pieces from cycle 8 left its last word
       at cycle 12 or 13, past the 11-cycle latency.
     - high
     - Every candidate assembles its whole code beside the rate decision, the
       chosen code merges at cycle 5, and no word carries bits of more than
       two blocks.
     - latency assertion in the RTL, bench run ``bitpos``
   * - R3
     - A block signed off at 2.9% static drop plus the bridge grid's drop
       passes the 3% limit.
     - medium
     - The block's share is 1.5% (9.5 mV at SS), the bridge keeps the other
       half.
     - sign-off ``ir`` check
   * - R4
     - The compressor copied the density map about 4,000 cycles after the
       zone map, so a write between them made a header disagree with its
       pixels.
     - medium
     - Every datapath setting is copied into a frame snapshot on the TUSER
       beat and travels with the frame.
     - bench run ``reg_snapshot``
   * - R5
     - A 256-pixel last packed line held one pack-buffer bank while the other
       drained, stalling the next frame for about 880 cycles.
     - medium
     - The pack buffer is a two-line ring, and the packer writes any word that
       the compressor has read.
     - bench run ``workload`` (third frame, ``input_stall_cycles``)
   * - R6
     - With steps up to 7 the guard was always on below 28,480 bits, and a
       guarded line could still overrun by 144 bits.
     - medium
     - Steps 1 to 9, budgets from 257 words, and a guard threshold of the
       next block's worst code plus 64 bits for each later block.
     - bench runs ``budget_min`` and ``budget_mid``, model self-checks
   * - R7
     - With synchronously reset port registers, ``s_axis_tready`` stayed high
       for one edge after the core reset arrived, and an acknowledge in
       flight returned zeros.
     - medium
     - ``s_axis_tready`` and ``enc_valid`` are gated at their pins by the
       asynchronously asserted reset, and the read-data holding register has
       no reset.
     - bench runs ``reset_core`` and ``reset_reg``
   * - R8
     - A configuration bank behind a gate enabled only by its write kept its
       old value through a core reset.
     - medium
     - Every clock gate of a register with a reset opens while its domain's
       reset is asserted.
     - bench run ``reset_defaults``, four-state reset simulation
   * - R9
     - The plan named the pixel input as the tightest port, but the gaze port
       leaves less time inside the block (443 ps).
     - low
     - Corrected in the specification.
     - sign-off ``slack`` and ``sdc`` checks on ``gaze_*``
   * - B1
     - A line cut at its budget left the next line's first block predicted
       from a pixel that the decoder never received, and the offset carried
       on through every later line.
     - high
     - The first block of every packed line is predicted from 0.
     - model self-check, bench run ``budget_min``
   * - B2
     - With steps 1, 3, 5 and 7 and a 300-word budget, the coarsest worst
       block is 112 bits, and a guarded noisy line lost 86 blocks.
     - medium
     - The last candidate's step is fixed at 9, so the guard's bound for the
       later blocks is a shift.
     - model self-check with the guard, bench run ``budget_min``
   * - B3
     - A 1,792-pixel last line of 256-bit blocks gave 897 words in 896 cycles,
       which pushed the next line's first block to a 12-cycle latency.
     - medium
     - Each packed line is limited to the smaller of the budget and four
       words a block, header included.
     - latency assertion, bench runs ``bitpos`` and ``short_frames``
   * - B4
     - A short core reset cleared the core's acknowledge while the request
       was still high, so the access was performed twice and the requester
       took its acknowledge for the next request.
     - medium
     - The core's request synchronizer and acknowledge flop are not reset by
       the core reset, and no access starts after the reset's first core edge.
     - control unit testbench, bench run ``reset_core``
   * - B5
     - With no defined frame end, a frame's last packed line stayed in the
       pack buffer until the next TUSER, or for ever if the source stopped.
     - medium
     - A frame ends at the TLAST of line ``FRAME_LINES`` or at an earlier
       TUSER, which closes its last packed line.
     - bench run ``short_frames``
   * - B6
     - Opening every clock gate in reset loaded the read-data holding
       register with the cleared registers while its acknowledge was in
       flight.
     - medium
     - The gates of the unreset holding registers stay closed during reset.
     - control unit testbench, bench run ``reset_core``
