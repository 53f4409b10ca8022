=================
Integration notes
=================

The bridge places ``fpe_encoder`` twice, once for each eye. This page lists
what the bridge must provide and what it may assume. Ports, registers and
their behaviour are in :doc:`interface`.

Placement
=========

The block is a hard macro with its pins on three edges: the pixel input on the
west edge, the encoded output on the east edge toward the link layer, and the
gaze port, register port, clocks, resets and scan ports on the south edge.
Nothing is on the north edge. The west and east pins are on M4, the south
pins on M5, each 24 nm wide and 84 nm deep at the edge; the abstract gives
every pin's place, and :doc:`interface` its function. Both copies are placed unrotated (R0), on a 0.192 um
grid in x, so that the block's reserved M7 tracks fall on the bridge's own M7
tracks. The abstract shows every third M7
track (a 192 nm pitch, starting 16 nm from the block's left edge) free over
the whole block, and the bridge may route its own nets there. The block's own
M7 wires never use those tracks.

Power
=====

The block's supply pins are its M9 straps, 15 for ``VDD`` and 15 for
``VSS``, each 1.6 um wide and running the block's full height (1.611 to
160.659 um), 21.5 um apart for each net. M8 straps under them join the
block's grid below; the abstract lists them in the supply pins too, as they
are of the same nets, but the bridge need not reach them. The block uses no
M7 power. The bridge connects its own grid to the M9 straps along their
length. The 3%
static IR-drop limit at SS is shared between the levels, because their drops
add. The block keeps its own drop, measured from its M9 straps held at the
supply, within 1.5% of 0.63 V (9.5 mV), so the bridge's grid from its bumps
to the block's straps must keep its drop within the other 1.5%. Sign-off reads
0.58% (VDD) and 0.57% (VSS) on every revision of run base-11, with each SRAM
counted at 3 mW from its typical-only model, so the figure is an estimate.
The worst nodes lie among the largest clock buffers: an SRAM clock repeater
(VDD) and a leaf driver (VSS) near 65.7 um, 75 to 85 um.

Clocks and resets
=================

``clk_core`` (943 ps) and ``clk_reg`` (8 ns) are independent, and the block
synchronizes everything between them. ``clk_core`` enters at the centre of the
south edge. Port timing is given from the mean clock arrival at the block's
port registers, so the bridge should balance its clock to that arrival, which
the block's timing model gives. In shift mode both clocks run at 5 ns.

Each reset pin is asserted asynchronously and released through a synchronizer
inside the block. It must be held low for at least two cycles of its own clock
and four cycles of ``clk_core``. The two copies of the block may be reset
together or apart.

Scan
====

``scan_en`` and ``scan_mode`` are held at 0 in functional use. In shift mode
(both 1), ``scan_in[7:0]`` and ``scan_out[7:0]`` are eight chains clocked by
``clk_core`` and ``scan_in[8]`` and ``scan_out[8]`` one chain clocked by
``clk_reg``. The chains are about 1,600 flops long in ``clk_core`` and 120 in
``clk_reg``, and they shift on the rising edge. Scan flops have only an
inverted output, so a chain inverts its data at each flop. The bridge's test
controller must allow for that or use the chain order that the flow writes
(``build/flow/base/6_scan_chains.txt``, each chain's flops from ``scan_in``
to ``scan_out``; each ECO revision writes its own in ``build/flow/eco1`` and
``build/flow/eco2``). Placement stitches the chains by location, and once
the clock tree is built each chain is put in the order of the tree: its
flops grouped by leaf net, the leaf nets by the net above them, so that
every link but one a leaf group joins two flops of one leaf net. The chains
keep their flops and lengths through the reordering; ``scan_chains.txt``
beside it is placement's order, which the final layout no longer has.

The scan-in links are repaired to 5 ps of hold at the tree and global-route
stages and 3 ps after routing, where data paths keep 15 ps and 10 ps
(the specification's Hold margins). A link's two clock paths part low in
the tree, so a flat analysis at the bridge should read these links as the
block does; the 3 ps is left for what it may still differ.

Timing budgets at the pins
==========================

.. list-table::
   :header-rows: 1

   * - Port
     - Outside the block
     - Driver and load assumed
   * - ``s_axis_*``
     - 380 ps, in and out
     - ``BUFx2_ASAP7_75t_R``, 5 fF
   * - ``enc_*``
     - 425 ps, in and out
     - ``BUFx2_ASAP7_75t_R``, 5 fF
   * - ``gaze_*``
     - 470 ps
     - ``BUFx2_ASAP7_75t_R``
   * - ``reg_*``
     - 3.2 ns, in and out, on ``clk_reg``
     - ``BUFx2_ASAP7_75t_R``, 10 fF
   * - ``scan_in``, ``scan_out``
     - 2.0 ns in shift mode
     - ``BUFx2_ASAP7_75t_R``, 10 fF

The gaze port comes from the eye-tracker logic across the die, so its 470 ps
outside the block leaves 443 ps inside, the least of any port.

Flat timing of the bridge can read hold inside a block a few picoseconds
worse than the block alone. The flow keeps 10 ps of hold on data paths and
3 ps on scan-in links in its own timing, at SS and FF, with delay cells in
its split stage where the earlier repairs left less. On the layouts of run
base-11 sign-off reads the worst hold in func mode as +2.5 ps at FF, from
``scan_in[8]`` to ``u_reg_port.wdata_hold[7]/SI``, and +9.1 to +12.0 ps at
SS, from ``scan_in[6]`` to ``u_line_packer.write_addr[0]/SI``; on the base,
a session at FF alone with ``scan_en`` at 0 reads the worst data path at
+14.1 ps (``u_reg_port.addr_hold[0]/D``). A bridge whose flat
hold analysis reads the block more than about 2 ps worse than the block
alone should check the scan inputs first.

Hand-off views
==============

``make views`` writes the views below into ``build/flow/base/views`` from the
final database, and ``make eco1-layout`` and ``make eco2-layout`` write each
ECO revision's into its own folder. The abstract and the three timing models
of each revision are committed under ``views/``; sign-off's ``rebuilt`` check
holds them equal to the build's. The abstract covers M1 to M6 with one
obstruction each and gives the pins and the M7 to M9 shapes as drawn, so the
reserved M7 tracks stay free. The rest are build products.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Notes
   * - Layout
     - ``8_final.gds`` (one level up)
     - kit cells as instances, the SRAMs as empty cells
   * - Database
     - ``8_final.odb`` (one level up)
     - the final layout as OpenROAD holds it, for a bridge built in OpenROAD
   * - Abstract
     - ``fpe_encoder.lef``
     - pins, obstructions per layer, reserved M7 tracks free
   * - Timing models
     - ``fpe_encoder_ss.lib``, ``fpe_encoder_tt.lib``, ``fpe_encoder_ff.lib``
     - func mode, from routed parasitics
   * - Netlist
     - ``fpe_encoder.v``
     - without fill and tap cells
   * - Parasitics
     - ``fpe_encoder.spef``
     - the final layout's extraction, which every timing model reads
   * - Constraints
     - ``fpe_encoder_func.sdc``, ``fpe_encoder_shift.sdc``
     - as the block was built and signed off; they source the sign-off
       command's SDC helper
   * - Constraints, resolved
     - ``fpe_encoder_MODE_CORNER_resolved.sdc``, for func and shift at ss,
       tt and ff
     - the same without the helper, each port delay counted from the
       clock's edge at the block's clock port (``make port-delays``)

The block's SDC counts every port delay from the clock's arrival at one
register, the one nearest the mean arrival of all the clock's registers,
through the helper's ``at_mean_arrival``. For a bridge without the helper,
``make port-delays`` (``FLOW_RUN=base``, ``eco1`` or ``eco2``) writes the
numbers it resolves to: an input's delay grows by that register's clock
arrival and an output's shrinks by it, the late arrival for ``-max`` and the
early one for ``-min``. Each file is read again in a session of its own and
must give every port group the same worst slack on clocked paths as the
block's SDC, within 0.2 ps. Paths from the reset pins are not compared: the
SDC bounds them with a maximum delay that ignores clock latency, which a
number with the latency in it cannot follow. The reference arrivals were:

.. list-table::
   :header-rows: 1

   * - Revision
     - Corner
     - ``clk_core`` reference arrival, late / early (ps)
     - ``clk_reg`` reference arrival, late / early (ps)
   * - Base
     - SS
     - 421.7 / 364.0
     - 159.9 / 135.4
   * - Base
     - TT
     - 307.8 / 267.0
     - 114.0 / 99.0
   * - Base
     - FF
     - 244.3 / 212.6
     - 90.0 / 77.2
   * - ECO 1
     - SS
     - 418.7 / 366.9
     - 159.9 / 135.4
   * - ECO 1
     - TT
     - 307.9 / 267.0
     - 114.0 / 99.0
   * - ECO 1
     - FF
     - 244.7 / 212.2
     - 90.0 / 77.2
   * - ECO 2
     - SS
     - 421.4 / 364.3
     - 159.9 / 135.4
   * - ECO 2
     - TT
     - 308.0 / 266.9
     - 114.0 / 99.0
   * - ECO 2
     - FF
     - 244.0 / 212.9
     - 90.0 / 77.2

These are func mode's, from the final databases of run base-11 (``runs/r23_skew.rst``), and release 1.1's (``runs/r24_release.rst``) gave the same; the reference register itself can differ between revisions where several lie equally near the mean. Shift mode's are in each revision's ``port_delays_shift_CORNER.txt``.

Each timing model is written in a session of its own, with only its corner
loaded, because with several loaded the fast model takes the slow
clock-to-output delays and hides hold at the top. The clock ports have no driving cell in the
models, since one would be counted into every arc. The SRAMs have only a
typical view, so the models' arcs through them are estimates.

Revisions
=========

The block ships in three revisions, which the bridge places the same way.
They share the outline, the pins, the clock tree and the power grid, and
differ only in a few cells near the rate controller and the register file.
Software tells them apart by ``ID`` bits 5:4 (:doc:`interface`).

.. list-table::
   :header-rows: 1

   * - Item
     - Base
     - ECO 1
     - ECO 2
   * - Change
     - none
     - end-of-line guard, ``ID`` bit 4
     - ``GUARD`` flag, ``ID`` bit 5
   * - ``ID``
     - 0x4650_0102
     - 0x4650_0112
     - 0x4650_0132
   * - Cells added to the layout it starts from
     - 
     - 36 logic cells
     - 5 logic cells, 2 scan flops, 4 buffers
   * - ``clk_core`` insertion at SS, mean over all registers (own clock report)
     - 392.8 ps
     - 392.8 ps
     - 392.8 ps
   * - ``clk_core`` insertion at FF, mean
     - 228.5 ps
     - 228.5 ps
     - 228.5 ps
   * - Port registers' worst distance from that mean, SS / FF
     - 11.8 / 14.4 ps
     - 11.8 / 14.4 ps
     - 11.8 / 14.4 ps
   * - Worst hold, SS / FF (sign-off, run base-11)
     - +9.1 / +2.5 ps
     - +12.0 / +2.5 ps
     - +9.4 / +2.5 ps
   * - Scan chain lengths (chains 0 to 7, chain 8)
     - 1,607 to 1,608, 121
     - as base
     - chain 5 has 1,610
   * - Hand-off views
     - ``views/base``
     - ``views/eco1``
     - ``views/eco2``
   * - Rebuild
     - ``make views``
     - ``make eco1-layout``
     - ``make eco2-layout``

Each ECO is a script on the routed database of the revision before it, so
ECO 2 holds both changes, and ``make signoff`` builds and signs off all
three from a clean checkout. The hold left for the bridge's flat timing is
thinnest on the same paths in every revision (scan inputs at SS and FF),
none of them touched by an ECO.

