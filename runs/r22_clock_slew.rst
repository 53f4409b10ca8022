Clock slew at TT, and run base-10
=================================

Run base-9 (r21) failed sign-off's ``clocks`` check on clock-pin slew at TT:
64.4 ps against 60 at four pins of ``clknet_leaf_23_clk_core_regs``. This
record gives the cause, the split-stage step that now sizes a clock net's
driver for its routed load (commit 74ed6b4), and run base-10, which is
base-9's routed database taken through the new split stage, the finish and
views stages, both ECOs and sign-off.

Cause
-----

No stage of the flow timed the clock pins at TT. The tree stage limits slew
on placement estimates, the ECO's balance guards its slower swaps with 68 ps
at SS as a stand-in, and the split stage looked only at the library's and
the SDC's limits (320 ps), which bind nowhere near 60 ps. A session on
base-9's final database at TT (its extraction, the flow's libraries) gave
the same 64.4 ps as sign-off, and the worst clock net per sink:

.. code-block:: text

   clknet_leaf_23_clk_core_regs   64.4 ps  32 loads  BUFx8_ASAP7_75t_SL, sinks over 48 x 20 um
   clknet_leaf_10_clk_core_regs   60.2 ps  30 loads  BUFx8_ASAP7_75t_L,  sinks over 69 x 24 um
   clknet_leaf_24_clk_core_regs   57.8 ps  31 loads  BUFx8_ASAP7_75t_L,  sinks over 46 x 35 um
   clknet_leaf_22_clk_core_regs   52.0 ps  32 loads  BUFx8_ASAP7_75t_L
   (every other clock net 50.4 ps or less)

All are leaves of the free registers' tree, whose leaf clusters are wide
(r21). Leaf 23's driver output slewed 36.7 ps and its far sinks 64.4 ps, so
most of the slew is the wire. Swapping the driver in the same session, on
the same parasitics, gave for leaf 23 60.5 (BUFx10), 58.9 (BUFx12), 57.8
(BUFx12f), 55.7 (BUFx16f) and 55.0 ps (BUFx24), with the leaf's arrival 1 to
5 ps earlier; for leaf 10 54.6 ps with BUFx10 and 50.6 with BUFx12f.

Fix (74ed6b4)
-------------

The split stage has a new step, ``clock``, ahead of its hold steps: it times
the ECO stage's database at TT and, for each clock net with a register or
SRAM clock pin over the target, takes the net's buffer driver up the ladder
BUFx8, BUFx10, BUFx12, BUFx12f, BUFx16f, BUFx24 in its own flavour, to the
smallest size whose estimated slew meets the target, else the largest. The
edit step removes the wires of the driver's two nets, swaps the master and
places the cell on the free site nearest its old centre, clear of other
nets' wires on M1, V1 and M2; both nets then go through the stage's
held-wire route rounds with the other changed nets. A TT report session
prints the clock pins' worst slew after the stage.

The same commit makes the edit's site search read every net's wires and
router patches on those layers once a session, as ECO placement does since
6a3cf6a.

Trials on base-9's ECO database (the stage's input, unchanged):

.. list-table::
   :header-rows: 1

   * - Target
     - Resized
     - Route rounds
     - Worst clock pin at TT after the stage
     - Setup SS / hold FF (flow)
   * - 56 ps
     - leaf 10 BUFx10, leaf 24 BUFx10, leaf 23 BUFx16f
     - 3
     - 58.1 ps (leaf 10, estimate 54.6)
     - +5.1 / +3.3 ps
   * - 52 ps (kept)
     - leaf 10 BUFx12f, leaf 24 BUFx12, leaf 23 BUFx24
     - 3
     - 54.1 ps (leaf 10, estimate 50.6); leaf 24 44.4, leaf 23 44.7
     - +1.3 / +3.3 ps

The new routes of leaf 10 came out 3.5 ps slower than the estimate on the
old ones, and ECO 2 puts its new flop ``u_reg_file.guard_set`` on leaf 10,
so the target leaves 8 ps. Setup at SS fell to +1.3 ps on
``u_bit_packer.accumulator[8]`` (+12.6 ps on base-9), whose leaf now
arrives 7 ps earlier; the ECO stage's 5 ps setup margin is not restored
after the split stage.

Port paths in the flow's timing
-------------------------------

The flow's timing sessions read the SDC before the SPEF, so the sign-off
helper that the SDC sources picks the register nearest the mean clock
arrival, from which the port budgets count, on arrivals without the
extracted wires. Sign-off reads the parasitics first. On base-9's final
database the flow read +7.4 ps of setup at SS on ``enc_ready`` to
``u_bit_packer.enc_valid_q`` where sign-off read +0.04 ps; the same session
with the SPEF read before the SDC gave +0.043 ps, and +1.903 ps on
``u_input_port.gaze_pin[26]`` against sign-off's +1.9 ps. On base-10's split
database that session gives +1.196 ps on ``enc_valid_q`` and +3.063 ps on
``gaze_pin[26]``, and hold at FF of +3.3 ps (clk_core, a scan input) and
+2.5 ps (clk_reg, ``u_reg_port.wdata_hold[7]/SI``), as on base-9. So the
timing ECO's 5 ps setup margin on port paths is a margin on the wrong
reference, which is how base-9 ended at +0.04 ps. The flow's sessions are
not changed in this run, since that would change the ECO stage's result;
it is listed in the README's open items.

Run base-10
-----------

A clone of 74ed6b4 with base-9's build folder up to the ECO stage (the
stages' content keys match: no input of the tree, global-route, route or
ECO stage changed since a3df27a) ran the split stage, then ``make views``,
``make eco1-layout`` and ``make eco2-layout``.

The split stage (target 52 ps) resized the three leaves as in the trial
above, put delay cells ahead of the same five hold endpoints as base-9's,
and routed its 16 nets in three rounds, the last with no router-check
marker between a changed net and another. ECO 1's layout added 36 cells and
routed in three rounds (setup +1.2 ps at SS, hold +3.3 ps at FF in the
flow); ECO 2's added 11, among them ``u_reg_file.guard_set`` on leaf 10,
and routed in three rounds, the last with no marker between a routed net
and another and 4 on a routed net alone (setup +2.1 ps, hold +3.3 ps in the
flow).

The views of the three revisions were copied from the build into the
clone's ``views/`` before ``make signoff SIGNOFF_FLAGS=--record`` started,
so ``rebuilt`` compared this build's views with the files that commit
3bfd7cb holds. A second clone (commit 6a314a9) with base-9's build folder
up to the timing ECO then ran ``make views``, ``make eco1-layout`` and
``make eco2-layout`` again: all twelve views came out byte-equal to the
committed ones, so the split stage and everything after it repeat. The
stages before the split were built in run base-9 (r21); no clean-checkout
build of them has run since.

.. code-block:: text

   SIGNOFF PASS fpe_encoder: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS fpe_encoder_eco1: 30 passed; not applicable: antenna, levels, faults, record
   SIGNOFF PASS fpe_encoder_eco2: 30 passed; not applicable: antenna, levels, faults, record

``record`` is not applicable because the run recorded its figures
(``runs/signoff.csv``). Figures from the three sign-off reports:

.. list-table::
   :header-rows: 1

   * - Figure
     - base
     - ECO 1
     - ECO 2
   * - Setup at SS, func (ps)
     - +1.2 (``enc_valid_q``; ``accumulator[8]`` +1.3)
     - +0.2 (``enc_valid_q``)
     - +0.5 (``enc_valid_q``)
   * - Hold at FF, func (ps)
     - +2.5 (``scan_in[8]`` to ``u_reg_port.wdata_hold[7]/SI``)
     - +2.5
     - +2.5
   * - Clock-pin slew at TT (ps)
     - 54.1 (leaf 10)
     - 54.1
     - 55.7 (leaf 10, with ECO 2's flop)
   * - Port registers from the mean, worst corner (ps)
     - 21.0 (limit 47.15)
     - 21.0
     - 21.0
   * - Power on the workload at SS (mW)
     - 51.7 (30.0 SRAMs, 11.0 clock, 2.0 leakage)
     - 51.7
     - 51.7
   * - IR drop, worst rail
     - 0.58%
     - 0.58%
     - 0.58%
   * - Placed cells, cell area
     - 66,910, 10,974.8 um2
     - 66,946, 10,978.9 um2
     - 66,957, 10,980.3 um2

Power and IR drop rest on the SRAMs' typical-only model and are estimates.
Every own final-layout check passed on all three but one: the own clock
report reads ``clk_core`` skew of 27.2 ps at SS (pass) and 32.0 ps at FF
(fail, limit 30), as on base-9; the resized leaves are not the latest or
earliest ones, so the spread did not move (``signoff/pending``,
``clk_core_skew``). The base's bad cases all failed as they should.

Setup at SS is the thinnest margin: +0.2 ps on ECO 1's ``enc_ready`` to
``u_bit_packer.enc_valid_q``, a path with two hold cells that the port's
minimum input delay needs. The timing ECO held 5 ps on it against the wrong
reference register (above).
