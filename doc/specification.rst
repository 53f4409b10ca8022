=====================================
fpe_encoder specification
=====================================

``fpe_encoder`` is one eye's foveated downsample-and-pack link encoder of the
headset display bridge. It takes 3840 x 3840 frames at two 30-bit RGB pixels a
cycle, keeps full resolution inside the fovea, filters and decimates the
periphery 2:1 or 4:1 in both directions, packs the kept pixels into 2,048-pixel
packed lines, and compresses each packed line into a bit budget for the link
layer. It is built in ASAP7 as one flat hard block, and the bridge places it
twice.

A 3840-pixel line is 1,920 beats, so at 1.06 GHz a line takes 1.81 us against
the 2.17 us that 120 Hz allows. The compressor codes two pixels a cycle, so a
full packed line takes exactly 1,024 cycles. With an all-fovea frame the packed
pixel rate equals the input rate, so nothing after the input may add an idle
cycle per line or per frame.

This document is the reference for the RTL, the reference model
(``model/fpe_model.py``) and the testbench. Port timing, handshakes, resets and
registers are in :doc:`interface`.

Clocks, resets and modes
========================

.. list-table::
   :header-rows: 1

   * - Name
     - Kind
     - Value
     - Notes
   * - ``clk_core``
     - clock port
     - 943 ps (1.06 GHz)
     - datapath and configuration registers
   * - ``clk_reg``
     - clock port
     - 8 ns (125 MHz)
     - register port, asynchronous to ``clk_core``
   * - ``rst_core_n``
     - reset port
     - active low
     - asserted asynchronously, released through ``fpe_reset_sync`` in ``clk_core``
   * - ``rst_reg_n``
     - reset port
     - active low
     - the same for ``clk_reg``
   * - ``func``
     - mode
     -
     - ``scan_en`` = 0, ``scan_mode`` = 0
   * - ``shift``
     - mode
     - both clocks 5 ns (200 MHz)
     - ``scan_en`` = 1, ``scan_mode`` = 1

Setup uncertainty is 30 ps and hold uncertainty 10 ps in both modes. Setup is
signed off at SS (0.63 V, 100 C) and hold at SS and FF, with 5% OCV on cells and
nets and 10% on the SRAMs, whose only view is typical.

ASAP7 scan flops have no asynchronous reset, so every register except the two
reset synchronizers has a synchronous reset or none. The synchronizer outputs
follow their reset pins while ``scan_mode`` is 1.

Data flow
=========

.. list-table::
   :header-rows: 1

   * - Module
     - Job
     - Rate
   * - ``fpe_input_port``
     - port registers, skid buffer, line and frame tracking, gaze capture
     - 2 px/cycle
   * - ``fpe_zone_map``
     - ring and factor of each pixel, computed incrementally along the line
     - per beat
   * - ``fpe_row_filter``
     - 6-tap polyphase row pass, one 30-bit value per beat, 18 multipliers
     - 1 value/cycle
   * - ``fpe_line_store``
     - three line stores in six SRAMs
     - 1 value/cycle
   * - ``fpe_column_filter``
     - 4-tap column pass and grid selection, 12 multipliers
     - up to 1 px/cycle
   * - ``fpe_fovea_delay``
     - delays the raw pixels by the periphery path's latency
     - 2 px/cycle
   * - ``fpe_line_packer``
     - packs kept pixels into 128-bit words, two-line ring over four SRAMs
     - up to 2 px/cycle
   * - ``fpe_block_compressor``
     - 8-pixel blocks, ``NUM_QUANTIZERS`` instances of ``fpe_trial_quantizer``
     - 2 px/cycle
   * - ``fpe_rate_controller``
     - chooses each block's candidate from the bits spent
     - 1 block/4 cycles
   * - ``fpe_bit_packer``
     - variable-length codes into 64-bit words, ``enc_`` port
     - 1 word/cycle
   * - ``fpe_reg_port``, ``fpe_reg_file``
     - handshake and synchronizers, configuration registers and frame snapshots
     -
   * - ``fpe_sram_256x128``, ``fpe_clock_gate``, ``fpe_sync``, ``fpe_reset_sync``
     - wrappers of ``fakeram_256x128``, ``ICGx1_ASAP7_75t_R`` and the synchronizer flops
     -

``NUM_QUANTIZERS`` (2 to 6) is the sizing parameter of the design. It is 2:
the first full synthesis gave 78,877 cells with four quantizers, against the
planned 48,000, and two come nearest that figure (see the run records). With
two, candidate 0 has a programmable step (1 after reset) and candidate 1 the
fixed step 9.

Pixels and frames
=================

``s_axis_tdata`` carries the left pixel (even x) in bits 29:0 and the right pixel
(odd x) in bits 59:30. Each pixel is R, G and B of 10 bits, R at the top (bits
29:20 of the left pixel). Bits 63:60 are ignored. ``s_axis_tlast`` marks the last
beat of a line and ``s_axis_tuser`` the first beat of a frame.

A line has an even number of pixels, at most 3,840, and every line of a frame has
the same length. Beats past the 1,920th of a line are dropped up to its TLAST. A
frame has ``FRAME_LINES`` lines (default 3,840). It ends at the TLAST of its last
line, or earlier at the next TUSER beat, which then starts the next frame. Beats
after a frame's end and before the next TUSER are dropped, and so are beats
after a core reset up to the first TUSER.

On the TUSER beat the gaze port is sampled and every datapath setting of the
register file is copied into a frame snapshot. The snapshot travels with the
frame, so each unit and each packed-line header use the settings of the frame
that their data came from. Two snapshots exist, so at most two frames are in the
block at once, apart from a TUSER beat that waits for its snapshot and at most
one beat after it. A TUSER beat waits when its snapshot is still in use by the
frame before last, which happens only with frames shorter than one packed line.
The beat is taken, with the gaze sampled on its edge, and ``s_axis_tready`` then
stays low until that frame has left the block. Register writes wait from the
beat's transfer until then, so the snapshot holds the settings at its transfer.

Foveation
=========

Zones are square rings around the gaze point (``gaze_x``, ``gaze_y``). With
W = 128 x (``gaze_ring`` + 1) pixels, the ring of the pixel at (x, y) is

   k(x, y) = min(15, floor(max(\|x - gaze_x\|, \|y - gaze_y\|) / W)).

Ring 0 is the fovea. The density map gives each ring from 1 to 15 a factor
d(k) of 2 (bit k clear) or 4 (bit k set). For the filters, the fovea uses
factor 2.

A pixel is kept when it is in the fovea, or when x and y are both multiples of
d(k) (frame coordinates). So the right pixel of a beat (odd x) is kept only in
the fovea. A kept fovea pixel is the input pixel unchanged. A kept periphery
pixel at (x, y), x = 2b, is the column-pass output at beat b of line y.

A gaze with ``gaze_ring`` = 15 at the frame center makes the whole 3840 x 3840
frame fovea, since W = 2,048 then covers every distance up to 1,920.

Row pass
========

The row pass produces one value per beat for every line and every beat, fovea
included. For beat b (x = 2b) it applies the 6-tap set of the factor at (2b, y)
to pixels x - 4 to x + 1, per channel:

   acc = sum over i = 0..5 of c[i] x p(x - 4 + i)

   v = clamp((acc + 512) >> 10, 0, 1023)

where ``>>`` is an arithmetic shift and p(j) for j < 0 is p(0), the line's first
pixel. The window is causal, so a line never waits for pixels after its last
beat. Coefficients are 12-bit two's complement numbers with 10 fractional bits
(-2.0 to 1.999). The 2:1 set comes from ``ROW_COEF_2`` and the 4:1 set from
``ROW_COEF_4``.

Line stores and column pass
===========================

The three line stores hold the row-pass values of the three lines above the
current one, 1,920 values each at fixed positions. The column pass at beat b of
line y applies the 4-tap set of the factor at (2b, y) to the values of lines
y - 3 to y at beat b:

   acc = sum over i = 0..3 of k[i] x v(b, y - 3 + i)

   u = clamp((acc + 512) >> 10, 0, 1023)

with v(b, j) = v(b, 0) for j < 0, so the frame's first line is replicated
upward. This window is causal too, so a frame needs no lines after its last.
Near a horizontal ring edge the four lines may have been row-filtered with
different sets; that is part of the operator and the model does the same. The
2:1 set comes from ``COL_COEF_2`` and the 4:1 set from ``COL_COEF_4``.

Each line store is two SRAMs of 1,024 values (words 0 to 255 of the first hold
beats 0 to 1,023, of the second beats 1,024 to 1,919). A stored word holds four
30-bit values. Per four beats the unit reads one word from each store and
writes one, and each SRAM sees at most one read and one write in any four
cycles, on different cycles.

Packed lines
============

Kept pixels of a frame, in raster order, are cut into packed lines of 2,048
pixels. The frame's end closes its last packed line, which is short unless the
frame's pixel count is a multiple of 2,048. Packed lines are numbered from 0 in
each frame. Each frame keeps at least pixel (0, 0), so no frame is empty.

The pack buffer holds two packed lines of 2,048 pixels in four SRAMs and works
as a two-line ring. A packed-line slot is two SRAMs, even words in the first
and odd words in the second, 512 words of four pixels. The compressor starts a
packed line once it is complete, or closed by the frame's end, and the packer
may write any word of the ring that the compressor has already read. A frame's
short last line is therefore compressed while the next frame's first line fills
behind it, and a new frame never waits for a free slot.

Block code
==========

A packed line of L pixels is coded as nb = ceil(L / 8) blocks of 8 pixels.
The last block of a short line is filled up to 8 pixels with copies of pixel
L - 1, and a decoder that knows L drops them. Each block is coded by one of
``NUM_QUANTIZERS`` candidates, candidate j with step q(j) in 1 to 9. Candidates
0 to ``NUM_QUANTIZERS`` - 2 take their steps from the ``STEPS`` register. The
last candidate has the fixed step 9, so the coarsest code of a block is always
at most 64 bits.

For step q and a 10-bit value p, the quantized value is Q = p >> q and the
decoder rebuilds R = Q x 2^q + 2^(q-1), the middle of the interval. For each
channel the candidate codes the differences

   d[0] = Q[0] - (Rprev >> q),   d[i] = Q[i] - Q[i-1] for i = 1..7

where Rprev is the previous block's pixel 7 (that channel) as the decoder
rebuilds it, with the previous block's own step. For the first block of every
packed line Rprev is 0, so one cut or damaged line never affects the next.
The width w of a channel is 0 when its eight differences are all 0, and
otherwise the smallest w with -2^(w-1) <= d[i] <= 2^(w-1) - 1 for all i. It is
at most 10 (at q = 1).

A block's code is, most significant bit first: the step q (4 bits), then for R,
G and B in turn the width w (4 bits) and d[0] to d[7] as w-bit two's
complement numbers. Its length is

   n = 4 + sum over channels of (4 + 8 w)

which is 16 to 256 bits. The worst block is 256 bits at q = 1 and 64 bits at
q = 9.

Because Rprev depends on the previous block's choice, every candidate computes
its first difference for each possible previous choice, and the registered
previous choice selects one. No reconstruction loop runs inside a block.

Packed-line stream
==================

Each packed line starts with a 64-bit header word:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 63
     - frame start (packed-line index 0)
   * - 62:50
     - packed-line index in the frame
   * - 49:38
     - gaze x of the frame
   * - 37:26
     - gaze y of the frame
   * - 25:22
     - ring size of the frame
   * - 21:7
     - density map of the frame, bit 21 for ring 15 down to bit 7 for ring 1
   * - 6:0
     - zero

The block codes follow as one bit stream, the first bit in bit 63 of the first
word after the header. No output word carries bits of more than two blocks.
When a block ends inside a word that already holds bits of an earlier block,
the rest of that word is filled with zeros, and the next block starts a new
word. The decoder follows the same rule. The line ends at the word holding its
last code bit, which is filled with zeros and carries ``enc_last``. A line cut
at its limit may end with one more word of zeros instead (see Rate control). A
step field of zero therefore marks the end of a line's blocks for the decoder. The encoder
sends no padding, so a line never costs more output cycles than its code.

The decoder knows each frame's line length and line count from the panel
format, so it knows each packed line's pixel count, except the last packed line
of a frame cut short by a TUSER beat. Of that line it knows only the block
count, and up to seven pixels of its last block are copies of pixel L - 1.

Rate control
============

The budget B (``BUDGET``, 257 to 1,024 words) is a ceiling on a packed line's
words, header included, and the link layer fills the rest of its slot. The
lower end is a header plus 64 bits for each of 256 blocks. Each packed line is
further limited to four words per block, so that its words never outnumber its
cycles, and its limit is

   Wlim = min(B, 4 x nb) words.

The rate controller keeps the bits spent in the line, S, fill included, and a
slack Z in quarter bits. At line start S = 64 (the header) and Z = 0. For block
k (0 to nb - 1), with pos = S mod 64 and n(j) the length of candidate j's code:

1. The allowance is A = Z + (B - 1) quarter bits, which is (B - 1) / 4 bits a
   block, a line's budget spread over 256 blocks.
2. The choice is the lowest j with 4 n(j) <= A, or the last candidate if none
   fits.
3. The new count is S' = S - pos + 64 when pos > 0 and pos + n < 64 (the word
   is filled), and S' = S + n otherwise.
4. In the base revision, when S' > 64 x Wlim, this block and every later block
   of the line are cut, and status bit ``OVERRUN`` is set. The line ends after
   the block before. If its last word is still partial (pos > 0), that word is
   filled with zeros and carries ``enc_last``. If it is already complete
   (pos = 0, which includes a cut first block after the header), one more word
   of zeros follows and carries ``enc_last``, so that no complete word waits
   for the cut decision.
5. Otherwise the block is sent, and Z' = Z + (B - 1) - 4 (S' - S).

Because the last candidate is at most 64 bits with its fill and B - 1 >= 256,
Z never falls below 0. A full line therefore never passes its budget, and only
the last block of a short line whose limit is 4 x nb < B can be cut. At least
192 bits of the limit are then left, so the extra word of zeros always fits.

The end-of-line guard (the first ECO) adds one rule ahead of step 2. When the
bits left, 64 x Wlim - S, are fewer than 256 + 64 (nb - k - 1), block k takes
the last candidate. Since every later block then costs at most 64 bits with its
fill, a guarded line never passes its limit. The second ECO adds the sticky
status bit ``GUARD``, set whenever the guard engages. The base revision keeps
the bits-left and blocks-left registers and the reserved status bit with its
read path, so the guard is a comparator on the fit test, and the flag needs
two flops, its set in the rate controller and the register file's copy of it.

The block has three revisions. The base revision has neither the guard nor
the flag, revision 1 adds the guard and revision 2 adds the guard and
``GUARD``. Software tells them apart by ``ID`` bit 4 (guard) and bit 5
(``GUARD``), and the reference model takes the revision as its ``revision``
setting (0, 1 or 2). With the guard no line is cut, so ``OVERRUN`` stays 0 in
revisions 1 and 2.

A block's choice depends on the bits spent through the block before it, and a
block lasts four cycles, so that loop closes in at most four cycles. It is
built as one.

Compressor timing
=================

.. list-table::
   :header-rows: 1

   * - Cycle
     - Stage, counted from the read address of a block's last word
   * - 0
     - address to the pack-buffer SRAM
   * - 1
     - SRAM read, data registered
   * - 2
     - quantize every candidate and take differences
   * - 3
     - widths and lengths, and every candidate's code assembled
   * - 4
     - rate control, choice registered, chosen code selected
   * - 5
     - whole code merged into the bit packer, position updated
   * - 6
     - first complete word in the output register

Latency is counted, with ``enc_ready`` high, from the cycle in which the read
address of a block's last word is presented to the cycle in which the word
holding the block's last code bit is transferred on ``enc_``. It is at most 11
cycles. A block's last word is complete at its own merge, or at the next
block's merge four cycles later, so it leaves by cycle 10, and the header word
at a line start can cost the one cycle that is left. The limit of four words a
block keeps the output queue from growing across lines. The bit packer merges a
whole code of up to 256 bits at any position and updates its position in one
cycle. RTL assertions hold the latency and the loop.

Output back-pressure
====================

With ``enc_ready`` low the output queue fills, the compressor stops at a block
boundary, the pack buffer fills, and ``s_axis_tready`` falls. No data are lost
and the output stream is the same as without back-pressure.

DFT and clock gating
====================

Scan is full: eight chains in ``clk_core`` and one in ``clk_reg``, stitched by
location at placement and ordered by clock leaf once the tree is built (see
Hold margins). Chains never end on a synchronizer's first stage. Clock gates are
``ICGx1_ASAP7_75t_R`` behind ``fpe_clock_gate``, with ``SE`` on ``scan_en``, on
pipeline stage enables, SRAM read and write registers and register banks. Every
gate of a register with a synchronous reset opens while its domain's reset is
asserted, so those registers take their reset. The gates of the register port's
address, write-data and read-data holding registers, which have no reset, stay
closed during reset, so a reset never changes data that the other domain may
be sampling.

Timing budget
=============

At SS the 943 ps period leaves about 720 ps for logic and wire in a
register-to-register path. The rest is 30 ps of setup uncertainty, about 95 ps
of clock-to-QN of an ``SDFHx1`` scan flop, about 60 ps of its setup, and the 5%
late derate on the path. Placed paths are held to about 700 ps, so the clock
tree and routing have a little room. An SRAM read costs 218 ps, 240 ps with
the 10% derate on its typical-only view, so its data are registered next to
the SRAM before any logic.

Port budgets count from the mean clock arrival at the registers, with the
external delays of the interface table. What is left inside the block, before
the capturing register's setup, is:

.. list-table::
   :header-rows: 1

   * - Port
     - External delay
     - Inside the block
   * - ``gaze_*`` (input)
     - 470 ps
     - 443 ps
   * - ``enc_*`` (output, and ``enc_ready`` in)
     - 425 ps
     - 488 ps
   * - ``s_axis_*`` (input, and ``s_axis_tready`` out)
     - 380 ps
     - 533 ps
   * - ``reg_*`` (``clk_reg``)
     - 3.2 ns
     - 4.77 ns

The gaze port is the tightest, so every functional input and output has its
register within a few microns of its pin, and the pins of a bus are spread
along their edge next to those registers. The register-port crossings and the
asynchronous resets are bounded at 943 ps with ``set_max_delay
-ignore_clock_latency``, and their hold checks are removed, because the
synchronizers, not the timing, make those paths safe.

Floorplan
=========

The outline is a 2:1 rectangle, long side east-west. Its core is sized so that
standard cells, taps and SRAMs fill 46% of it at the first floorplan, and it is
fixed from the netlist at RTL freeze. The ten SRAMs (16.72 x 84 um each,
14,045 um2 together) sit in one row against the north edge, where no pins are.
They form five facing pairs, the west SRAM of each pair mirrored so that both
pin edges face an 18 um channel that carries the two 128-bit buses south. From
west to east there are the three line-store pairs and the two pack-buffer
pairs. The logic lies in the strip of about 80 um south of the SRAMs, along
the data flow: input port, zone map and row filter in the west, column filter
and line stores below the line-store SRAMs, the packer below the boundary
between the two groups, and the compressor, rate controller and bit packer in
the east. Soft blockages cover the channels except for a strip at each
channel's mouth, where the SRAM data registers go.

``s_axis_`` is centred on the west edge at the height of the logic strip and
``enc_`` on the east edge, both on M4. The south edge holds, on M5 and from
west to east, the gaze port, ``clk_core`` and ``rst_core_n`` at the centre, then
the register port with ``clk_reg`` and ``rst_reg_n``, then the scan ports.

Signals route on M1 to M7. M8 and M9 carry only power. The bridge keeps every
third M7 track over the block, so the floorplan blocks those tracks for the
block's own routing and the abstract shows them free. M7 has a 64 nm pitch, so
the reserved tracks repeat every 192 nm, and the bridge places the block on a
0.192 um grid in x.

Power grid
==========

The grid has M1 and M2 followpin rails, M5 and M6 straps, and M8 and M9 straps
that are the block's power pins. No strap uses M7, and every via stack through
M7 lands between reserved tracks. The SRAMs' M4 supply pins are tied by M5
straps over the macros. The 3% static IR-drop limit is shared with the bridge,
whose grid from its bumps to the block's pins adds to the block's own drop.
The block takes half, 1.5% of 0.63 V (9.5 mV) at SS with 3 mW counted for each
SRAM, and the integration notes give the bridge the other half.

Clock tree
==========

``clk_core`` enters at the centre of the south edge and feeds about 14,000
flops, the clock gates and ten SRAMs. The tree is balanced to 30 ps of skew,
and the port registers on the west and east edges stay within 30 ps of the
mean arrival. The SRAM clock pins are clocked about 60 ps ahead of the
registers that drive them, which covers the SRAMs' 50 ps hold without hold
buffers on their 1,380 inputs. ``clk_reg`` is a small tree near the register
port.

Hold margins
============

Sign-off holds every path to 0 ps with the 10 ps hold uncertainty and the 5%
derates. The flow repairs hold with a margin above that, by path kind.

Data paths keep 15 ps at the tree and global-route stages and 10 ps after
routing. A bridge's flat timing can read hold inside a block 4 to 6 ps worse
than the block alone, and the rest covers the change from estimated to
extracted wires.

A scan-in link runs from one scan flop's ``QN`` to the next flop's ``SI``,
with no logic between, and is timed in shift mode. What it needs depends on
where its two clock paths part:

- Within one leaf net, the two paths part only on the leaf wire, so the
  pessimism removed on the common path takes back nearly all of the derates,
  and a link holds with no delay cell: at least +13 ps at FF on release 1.0,
  19 ps or more for 99% of such links.
- Across leaf nets, each path keeps its derate from the point where the two
  part. On release 1.0, where the chains followed location, 9,988 of the
  12,973 links crossed leaf nets, and 7,604 of those were under 15 ps at FF
  without their delay cells.

The chains are therefore ordered by clock leaf once the tree is built: each
chain keeps its flops and ports, its flops are grouped by leaf net, the
groups follow one another north to south, and each next flop is the nearest
one left. Every link then joins two flops of one leaf net except one for each
leaf group, and those join neighbouring leaves. Scan-in links keep 5 ps at the
tree and global-route stages and 3 ps after routing. The first covers most of
the change from the tree stage's wires to extracted ones (on release 1.0,
10% of the links across leaf nets lost 3.0 ps or more and 1% lost 7.5 ps or
more, and the later stages repair again). The flow's extraction gives the
same hold slack as sign-off's on every link, so after routing the margin only
has to cover a bridge's flat analysis. Inside the block that analysis sees the
same cells, wires and derates, and a link joins neighbouring flops, so its
clock paths part low in the tree (on their leaf net, or a few levels above for
the one link a leaf group), well after the clock port, where a different slew
at the port has died out. The 3 ps is a guard for what is left;
it is reasoning, not the result of a flat run.
