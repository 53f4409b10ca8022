Run eco1: the end-of-line guard on the base's routed database
=============================================================

``make eco1-layout`` on base-4's final database (commits b681db4 and
later; base-4 equals the clean-checkout build of r15 in every sign-off
figure). The RTL change is ``eco/eco1.patch``, which ``make eco-src ECO=eco1``
applies to a copy in ``build/eco/eco1/src``; that copy is synthesized by the
base's own script into ``build/flow/eco1/1_synth.v``, the netlist that
sign-off's ``equiv`` compares with.

What the script did
-------------------

The guard is folded into the rate controller's registered fit test:
``fit_any`` takes ``allowance >= 64 && !guard``, with the guard
``bits_left[15:6] < blocks_left + 4`` computed from the bits-left and
blocks-left registers that the base kept. Every candidate's fit copy is then
0 under the guard, and the lowest-fit choice takes the last candidate. The
choice cycle gains no logic. ID bit 4 is read data bit 4 OR the decode of
address 0, which is read data bit 20 (only ID sets it; synthesis kept its
register as ``rdata_hold[26]``, the table finds which).

``eco/eco1_patch.v`` holds that logic as a module between existing nets;
``flow/eco_patch.tcl`` maps it with the block's delay script (36 cells), and
``eco/eco1.tcl`` ties its ports to the QN nets of ``bits_left[15:6]`` and
``blocks_left``, to ``fit_any``'s D and to read data bits 4 and 20:

.. code-block:: text

   rewired u_rate_controller.fit_any/D from u_rate_controller.fit_any_next to eco1_fit_any_next
   rewired u_reg_port.rdata_hold[4]/D from acc_rdata\[4\] to eco1_rdata_4
   edit: 36 logic cells, 0 flops, 0 scan link cells (36 instances added), 159 fillers removed, 57 nets to route
   route round 1: 6 router-check markers between a routed net and another, 5 on a routed net alone
   route round 2: 3 router-check markers between a routed net and another, 0 on a routed net alone
   route round 3: 0 router-check markers between a routed net and another, 0 on a routed net alone

Cells are counted as sign-off's ``frozen`` counts them: logic, flops and
buffers that the start database lacks; filler and taps are not among its
changes. No base cell moved: every new cell took sites on which only
filler lay and over which no other net had a wire on M1, V1 or M2.

The new paths start at ``blocks_left`` and ``bits_left[15:6]`` and end at
``fit_any``'s D. The worst at SS, in the stage's own extracted timing:

.. code-block:: text

   Startpoint: u_rate_controller.blocks_left[2]
   Endpoint: u_rate_controller.fit_any
        11   11.0  137.8  162.4  578.2 v u_rate_controller.blocks_left[2]/QN (SDFHx1_ASAP7_75t_R)
         2    2.3   45.9  106.1  684.3 v eco1_cell_15/Y (OR5x1_ASAP7_75t_R)
         ...
         1    0.7   16.9   16.6  990.6 ^ eco1_cell_35/Y (NOR2x2_ASAP7_75t_R)
                                281.0   slack (MET)

The loop keeps the base's length. A choice writes the line state in its
cycle, the next cycle registers the fit test with the guard in it, the
quantizers register their fit copies with their codes, and the next choice
comes four cycles after the last. The rate-loop assertions (the state read
in the cycle after a choice is the state written, and every registered term
equals its next value at each choice) and a new one (a choice under the
guard takes the last candidate) hold in every bench run of the patched copy.

Before and after
----------------

Sign-off, ``signoff run signoff/fpe_encoder_eco1.toml --record``: ``SIGNOFF
FAIL fpe_encoder_eco1: 29 passed; failed: rtl``. ``equiv`` proves every
register of the final netlist equal to the patched RTL's synthesis, but
``rtl`` finds one register without a partner, in a unit that the ECO does
not touch:

.. code-block:: text

   FAIL  rtl          5 of 6 items passed, 788 s
           fail registers: 1 of 13900 registers' next states differ from the RTL: u_line_packer.push_word_info[0]
           note: 1 registers of the RTL have no partner: u_line_packer.hold_info[0]

Synthesis folds ``hold_info[0]`` away in every revision. The same line
packer, in the same netlist cells, passes ``rtl`` in the base (r14) and in
ECO 2 (r17), whose RTL holds ECO 1's change too; the first of the two ECO 1
runs failed the same way. Why the check pairs that register in the others
and not here was not found. The item stands in ``signoff/pending``, and ECO
1 is not signed off.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base (r14, r15)
     - ECO 1
   * - cells added, removed, resized, moved (sign-off ``frozen``)
     - 
     - 36, 0, 0, 0
   * - nets rerouted
     - 
     - 65
   * - setup SS / FF (ps)
     - +2.8 / +202.5
     - +2.7 / +202.5
   * - hold SS / FF (ps)
     - +7.2 / +9.8
     - +7.0 / +9.7
   * - clk_core skew SS / FF (ps, own check)
     - 24.9 / 29.3
     - 24.9 / 29.3
   * - clock slew, TT (ps)
     - 59.06
     - 59.06
   * - router markers (sign-off ``routing``)
     - 0
     - 0
   * - synthesized cells (files.synth)
     - 55,665
     - 55,829

The own checks on the final database (``make eco-checks-eco1``) pass: skew
and port registers, reserved M7 tracks, SLVT share (3.7% of 73,800 cells),
scan shift through all nine chains, and the four-state reset check on the
final netlist. The hold at SS (+7.0 ps, ``gaze_x[8]``) and at FF are base
paths that the ECO does not touch; their change of 0.1 to 0.2 ps comes from
the extraction of the rerouted neighbours.

Follow-up: the ``rtl`` item
---------------------------

The sign-off command first reads the RTL as written and then, for the
registers left without a partner, an optimised reading of it. Both ECO
copies, read by the optimised script on their own (Yosys, the command's
``read.ys`` from this run's log folder with another output file), tie
``u_line_packer.hold_info[0]`` to the constant 1 and keep
``push_word_info[0]`` as a flop; so the unmatched register was not a
difference of the patched RTL. Synthesis folds ``hold_info[0]`` in every
revision: it has no reset and loads only the constant 1, so from its unknown
power-up value it can only become 1. The sign-off configurations of all
three revisions now list it under ``[[retimed]]`` with that reason (commit
b55b7c7). ``signoff run --only rtl`` on this layout then passed, 7 of 7
items (884 s), with 18 of 42,054 compare points on the random runs: the
base's 15, ``allowance_fill[11:10]`` and ``push_word_info[0]``. The base
and ECO 2 passed again with it (15 points each, as before). The
``signoff/pending`` row was removed. Why the command paired the register in
the base and ECO 2 and not here was not found. Run r18 signs ECO 1 off from
a clean checkout.
