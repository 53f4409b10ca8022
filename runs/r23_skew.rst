clk_core skew at FF, setup after the split, and run base-11
============================================================

Runs base-9 and base-10 (r21, r22) ended with 32.0 ps of ``clk_core`` skew
at FF in the own clock report, against the specification's 30 ps (Clock
tree: "The tree is balanced to 30 ps of skew"); release 1.0's layout had
29.3 ps. This record gives the cause, the split-stage steps that now close
it (commits e26f4b1 and 84a6e5a), what the first of them broke, and run
base-11, which took base-9's routed database through the new split stage,
the finish and views stages, both ECOs and sign-off.

Cause
-----

A session on base-10's final database, one corner at a time with its
extraction, took the arrival of every ``clk_core`` register (12,864, as the
sign-off helper measures them) and grouped them by the net at the clock
pin:

.. code-block:: text

   all registers         ff 217.4 to 249.5 ps (32.0)   ss 376.6 to 403.7 ps (27.2)
   clknet_leaf_25        ff 239.0 to 249.5 ps           ss 393.1 to 403.7 ps   32 loads
   next latest at ff     ff 243.6 to 245.8 ps           bit-packer entry clones
   earliest at ff        ff 217.4 to 218.2 ps           line-packer queue and line-store tail clones

``clknet_leaf_25_clk_core_regs`` holds the latest register at both corners.
It is a leaf of the free registers' tree: a BUFx8 SL behind
``clkbuf_reach_2`` (BUFx12 SL) and ``clkbuf_2_0_0_clk_core_regs`` (BUFx12
SL), so the timing ECO's balance, which swaps threshold flavours only, has
no faster flavour left on its path. It drives 26 gaze port registers
(``u_input_port.gaze_pin``, 239.0 to 245.7 ps at FF) from 71 to 93 um east
of the die's west edge, and six register-file write strobes
(``u_reg_file.row_2_write``, ``row_4_write``, 248.7 to 249.5 ps) 35 to 45
um further east. Without those six the spread at FF would be 28.4 ps.

The early side is broad: 124 registers in 35 groups lie within 2 ps of the
earliest at FF, so slowing the early groups does not reach the target. The
balance's own early-groups rounds confirm it. On base-10 its loop stopped at
its eighth round with a swap still made, so those rounds never ran; with
16 rounds (a trial, not kept) they swapped 146 cells, raised the earliest
at FF from 217.4 to 218.8 ps, and took the latest at SS from 403.7 to
407.2 ps: 30.7 ps at both corners.

Swapping leaf 25's driver in the same sessions, on the same parasitics:

.. code-block:: text

   leaf 25 as   ss spread   ff spread   leaf 25 at ff
   BUFx8  SL    27.2        32.0        239.0 to 249.5
   BUFx10 SL    26.5        29.3        236.4 to 246.7
   BUFx12 SL    26.5        30.1        237.4 to 247.6
   BUFx12f SL   26.5        28.3        233.6 to 243.8
   BUFx16f SL   26.5        28.3        234.8 to 244.8
   BUFx24 SL    26.5        30.0        237.6 to 247.5

Skew step (e26f4b1)
-------------------

The split stage has a new step, ``skew``, between ``clock`` and the hold
steps. It loads SS and FF, applies the clock step's sizes, and while the
wider spread is over 28 ps it takes the latest register at that corner and
gives the buffer driving its clock pin the size of the ladder (BUFx8 to
BUFx24, its own flavour) that narrows the spread most, by 0.5 ps at least,
up to four nets. The edit step places and routes those drivers as it does
the clock step's. The target keeps 2 ps below the limit for the new routes.
On base-10's timing-ECO database it resized two drivers:

.. code-block:: text

   skew before: ss 376.5 to 403.7 ps (27.2); ff 217.4 to 249.5 ps (32.0)
   clkbuf_leaf_25_clk_core_regs                          BUFx8_SL  -> BUFx12f_SL  32.0 -> 28.3 ps
   clkbuf_1_0__f_u_bit_packer.g_entry[11].gated_clk_entry_clone1
                                                         BUFx12_SL -> BUFx12f_SL  28.3 -> 27.1 ps
   skew after (estimate): ss 376.5 to 403.0 ps (26.5); ff 217.4 to 244.6 ps (27.1)

After the route rounds and extraction the stage read the same: 26.5 ps at
SS, 27.1 ps at FF.

What it broke: setup at SS
--------------------------

The stage's SS report read -13.6 ps of setup. A session that reads the
parasitics before the SDC, as sign-off does, gave -12.6 ps on
``gaze_ring[2]`` to ``u_input_port.gaze_pin[26]/D`` and eight more gaze
paths under 0: leaf 25's larger driver clocks the gaze port registers about
15 ps earlier at SS, and their setup had been +3.1 ps. No stage after the
split repairs setup. On base-10 the same path had +77.5 ps of hold at FF,
behind three HB4xp67 R hold buffers of about 110 ps each at SS (port hold
needs the delay at FF, where the input's early budget is 0).

Setup swaps (84a6e5a)
---------------------

After the split's route rounds and extraction, a new step ``setup`` times
the routed database at FF alone (scan_en free) and writes each cell's hold
slack, then at SS alone takes each endpoint under 5 ps of setup and swaps
the cells of its worst path, in path order, one flavour faster where the
cell's paths kept 20 ps of hold at FF, until the endpoint meets 5 ps; up to
four passes. A swap keeps the outline, so no wire moves and the extraction
stays valid. The setup and report sessions now read the parasitics before
the SDC. On base-10's timing-ECO database, after the skew step:

.. code-block:: text

   setup ss before the swaps: -12.6 ps
   setup ss pass 1: 9 endpoints under 5.0 ps, 9 swaps
   setup ss after 9 swaps: 5.1 ps
   (eight hold buffers HB4xp67 R to L on seven gaze paths and on enc_ready
    to u_bit_packer.enc_valid_q; one OAI22x1 R to L ahead of
    u_bit_packer.accumulator[8])
   after the split ff: hold 2.5 ps (u_reg_port.wdata_hold[7]/SI)

The other split sessions (find, clock, skew, hold, edit) still read the SDC
before the SPEF; the hold steps time the timing ECO's database, without the
resized clock drivers.

Run base-11
-----------

A clone of a4d17c9 with base-9's stages up to the timing ECO (copied from
base-10's build, their stamps unchanged) and the split stage of 84a6e5a
(the clone's working tree held that commit's ``flow/split.tcl`` and
``flow/backend.mk``) ran ``make views``, then
``scripts/signoff_all.sh`` with ``SIGNOFF_FLAGS=--record``. As in base-10,
a copy of that script put each revision's built views into the clone's
``views/`` just before its sign-off, so its ``rebuilt`` check compares the
views with copies of themselves and shows nothing about rebuilding.

The stages before the split: a fresh clone of e26f4b1 with an empty build
folder ran ``make signoff`` up to the start of detailed routing (stopped
there on purpose). Its synthesis netlist, floorplan, grid, placement, tree
and tree-repair databases are byte-equal to base-9's, and its global-route
database writes the same DEF as base-9's (the two database files differ in
46 bytes that the DEF does not show). Detailed routing from a clean
checkout has not been repeated since base-9; r15 found it repeatable at a
fixed thread count.

Split stage of base-11: 5 clock drivers resized (the clock step's three,
the skew step's two), 5 delay cells, 20 nets routed, three route rounds (5,
1 and 0 router-check markers between a changed net and another), then 9
setup swaps.

.. code-block:: text

   after the split tt: clock pins' worst slew 54.3 ps at u_reg_file.guard/CLK
   after the split ss: clk_core registers' arrivals 376.6 to 403.1 ps (26.5)
   after the split ff: clk_core registers' arrivals 217.4 to 244.6 ps (27.1)
   after the split ss: setup 5.1 ps, hold 9.1 ps
   after the split ff: hold 2.5 ps (u_reg_port.wdata_hold[7]/SI, under the
                       flow's 3 ps scan-in margin)

Sign-off, in the order ``scripts/signoff_all.sh`` ran it (5,197 s in all,
with ECO 1's and ECO 2's layouts beside the base's sign-off):

.. code-block:: text

   SIGNOFF PASS fpe_encoder: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS fpe_encoder_eco1: 30 passed; not applicable: antenna, levels, faults, record
   SIGNOFF PASS fpe_encoder_eco2: 30 passed; not applicable: antenna, levels, faults, record
   PASS part eco1_layout, eco2_layout, base_signoff, base_checks,
        eco1_signoff, eco1_checks, eco2_signoff, eco2_checks

Every own check of each final layout passed, the base's bad cases among
them. Setup at SS ends at +5.1, +5.0 and +5.0 ps, on
``u_rate_controller.pack_position[28]`` to
``u_bit_packer.g_entry[4].entry_data[6]/D`` in all three (the setup step's
margin); hold at FF at +2.5 ps on ``scan_in[8]`` to
``u_reg_port.wdata_hold[7]/SI``. ECO 1's layout added 36 cells and needed
three route rounds (4, 2, 0 markers between a routed net and another), ECO
2's added 11 and needed five (4, 3, 1, 1, 0). ``frozen`` passes on both
ECOs. ``make port-delays`` on each revision: all 18 resolved SDC files gave
their check's PASS. ``make survivors`` with mutant 109 of the present draw
added (31c3c95): none of the four survivors changes an output in 136 runs;
the control differs in 99.

Figures (``python3 scripts/release_table.py`` on the run's build folder):

.. code-block:: text

   | Target | Limit | base | ECO 1 | ECO 2 |
   |---|---|---|---|---|
   | Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS |
   | Sign-off checks | all pass | 29 passed, 5 N/A | 30 passed, 4 N/A | 30 passed, 4 N/A |
   | Change against the start (sign-off `frozen`) | at most 300 added, 1,000 moved | none | 36 added, 0 moved, 0 resized; 62 nets rerouted | 11 added, 0 moved, 0 resized; 30 nets rerouted |
   | `clk_core` setup slack, func (ps) | >= 0 at 943 ps | +5.1 SS, +132.4 TT, +191.4 FF | +5.0 SS, +132.4 TT, +191.0 FF | +5.0 SS, +132.3 TT, +191.7 FF |
   | Hold slack, func (ps) | >= 0 | +2.5 FF, +10.2 TT, +9.1 SS | +2.5 FF, +10.2 TT, +12.0 SS | +2.5 FF, +10.3 TT, +9.4 SS |
   | Shift mode (ps) | >= 0 | +65.5 setup SS, +2.5 hold FF | +52.0 setup SS, +2.5 hold FF | +49.9 setup SS, +2.5 hold FF |
   | `clk_core` skew, own check (ps) | 30 | 26.5 SS, 27.1 FF | 26.5 SS, 27.1 FF | 26.5 SS, 27.1 FF |
   | Port registers from the mean, own check (ps) | 30 | 11.8 SS, 14.4 FF | 11.8 SS, 14.4 FF | 11.8 SS, 14.4 FF |
   | Clock slew, TT (ps) | 60 | 54.3 | 54.3 | 55.7 |
   | `clk_core` insertion, mean (ps) | recorded | 392.8 SS, 228.5 FF | 392.8 SS, 228.5 FF | 392.8 SS, 228.5 FF |
   | Static IR drop, worst rail | 1.5% | 3.65 mV (0.58%) | 3.65 mV (0.58%) | 3.65 mV (0.58%) |
   | Power on the workload, SS | recorded | 51.7 mW (30.0 SRAMs, 11.0 clock, 2.0 leakage) | 51.7 mW (30.0 SRAMs, 11.0 clock, 2.0 leakage) | 51.7 mW (30.0 SRAMs, 11.0 clock, 2.0 leakage) |
   | Workload bench (worst run) | at most 1,024 cycles, 0 stalls | 1024 cycles a packed line, 0 input stalls | 1024 cycles a packed line, 0 input stalls | 1024 cycles a packed line, 0 input stalls |
   | Bench coverage | 90% | 99.80% lines, 98.88% branches | 99.54% lines, 97.54% branches | 99.54% lines, 97.54% branches |
   | Mutants caught | 85% of 30, 70% of 20 | 100% of 30, 80% of 20 | 100% of 30, 80% of 20 | 100% of 30, 80% of 20 |
   | Cells | about 48,000 | 55,784 synthesized, 66,910 placed | 55,615 synthesized, 66,946 placed | 55,724 synthesized, 66,957 placed |
   | Die area, utilization | 52,150 to 52,160 um2 | 52,155 um2, 49.9% | 52,155 um2, 49.9% | 52,155 um2, 49.9% |
   | Routing, DRC, LVS | clean | routing pass (0 markers), drc pass (0), lvs pass | routing pass (0 markers), drc pass (0), lvs pass | routing pass (0 markers), drc pass (0), lvs pass |
   | SLVT share, own check | at most 28% | 3.5% of 66,910 | 3.5% of 66,946 | 3.5% of 66,957 |
   | Scan shift, own check | 9 chains | 9 chains flush | 9 chains flush | 9 chains flush |
   | Reserved M7 tracks, own check | free | pass (1,674 tracks) | pass (1,674 tracks) | pass (1,674 tracks) |
   | Four-state reset check, own check | no X | pass (424 cycles) | pass (424 cycles) | pass (424 cycles) |
   | Own final-layout checks | all pass | all pass | all pass | all pass |

The abstracts came out byte-equal to base-10's committed ones; the timing
models changed, and are committed with ``runs/signoff.csv`` (516b92b).

What was not checked
--------------------

- No clean-checkout ``make signoff`` of this flow has run: the stages up to
  the timing ECO are base-9's, and the clean clone above stopped before
  detailed routing. ``rebuilt`` compared copies, as said above.
- DRC judges 113 of the die's 561 windows a draw; this run drew no others.
- Power and IR drop rest on the SRAMs' typical-only model: estimates.
- The skew and setup steps were run on this one database; no other layout
  has been through them.
