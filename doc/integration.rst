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
Nothing is on the north edge. Both copies are placed unrotated (R0), on a 0.192 um
grid in x, so that the block's reserved M7 tracks fall on the bridge's own M7
tracks. The abstract shows every third M7
track (a 192 nm pitch, starting 16 nm from the block's left edge) free over
the whole block, and the bridge may route its own nets there. The block's own
M7 wires never use those tracks.

Power
=====

The block's supply pins are its M8 and M9 straps (``VDD``, ``VSS``), and it
uses no M7 power. The 3% static IR-drop limit at SS is shared between the
levels, because their drops add. The block keeps its own drop within 1.5% of
0.63 V (9.5 mV), with 3 mW counted for each of its ten SRAMs, so the bridge's
grid from its bumps to the block's M9 straps must keep its drop within the
other 1.5%.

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
(``build/flow/base/scan_chains.txt``, each chain's flops from ``scan_in`` to
``scan_out``).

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
worse than the block alone, so the flow's split stage puts a delay cell ahead
of each endpoint with less than 10 ps of hold in its own timing, at SS and FF.
The margin is not met everywhere: on the signed-off layout (run base-4) one
endpoint at SS stays at +5.9 ps in the flow's timing, and sign-off reads the
worst hold as +7.2 ps at SS (from ``gaze_x[8]``, timed with the driver cell
above at the port) and +9.8 ps at FF. A bridge whose flat hold analysis reads
the block more than about 7 ps worse than the block alone should check these
paths first.

Hand-off views
==============

``make views`` writes the views below into ``build/flow/base/views`` from the
final database. They are build products and are not committed.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Notes
   * - Layout
     - ``8_final.gds`` (one level up)
     - kit cells as instances, the SRAMs as empty cells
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
     - the route stage's extraction
   * - Constraints
     - ``fpe_encoder_func.sdc``, ``fpe_encoder_shift.sdc``
     - as the block was built and signed off

Each timing model is written in a session of its own, with only its corner
loaded, because with several loaded the fast model takes the slow
clock-to-output delays and hides hold at the top. The clock ports have no driving cell in the
models, since one would be counted into every arc. The SRAMs have only a
typical view, so the models' arcs through them are estimates.
