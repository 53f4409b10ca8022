Long clock-tree nets, the port registers' hold at global route, and run base-9
=============================================================================

Run base-8 (r20) stopped at global route with hold at FF missing by 39.0 ps
on ``u_bit_packer.enc_data[60]/D``. This record gives the cause, four
attempts at it judged at global route on base-8's placement, the one kept
(commit a3df27a), and run base-9, which carried it to sign-off.

Cause
-----

The hold path runs from the ``enc_ready`` port to an encoded-output port
register. The SDC counts the port's input delay from the register nearest
the mean clock arrival, so the path's hold slack falls by as much as the
port register's clock comes after the mean. The two databases of base-8,
timed with the same script (placement estimate after the tree, global-route
parasitics after global route), gave for clock arrivals at the 12,864
``clk_core`` registers:

.. code-block:: text

   after the tree   ss 410.3 to 444.2 ps (mean 423.9)   ff 230.7 to 256.0 ps (mean 240.1)
   global route     ss 423.3 to 487.8 ps (mean 442.9)   ff 237.7 to 298.3 ps (mean 253.1)

Every leaf group came later on global-route parasitics (median 10.2 ps at
FF), and the free registers' tree, which the tree builder makes for the
registers clocked straight from ``clk_core``, most: its 28 leaf groups were
all above the mean, and its five leaves at the east edge, which clock the
encoded-output port registers, 43 to 45 ps later than after the tree. Those
five hang on one second-level net, ``clknet_2_2_0_clk_core_regs``, which
drives 11 leaf buffers over 114 by 40 um: its wire delay to
``clkbuf_leaf_5_clk_core_regs`` was 30.8 ps at FF on the placement estimate
and 48.1 ps on the global routes, with 144 ps of slew at the leaf's input.
The global routes of the free registers' upper nets run along the band
under the SRAMs, into which the SRAMs' buses converge, and detour: the root
net of that tree, with its driver and two sinks on one row 70 um long, ran
up to 22 um below that row, and its load at FF rose from 14.9 to 28.0 fF. The tree builder ends
its H-tree once a region holds 15 sinks or fewer and drives them as a star
(its log: "Stop criterion found. Max number of sinks is 15"), and the free
registers' tree has 29 leaf clusters over about 240 by 135 um, so its
second-level nets are long stars. On global-route parasitics the port
registers came up to 44.4 ps (SS) and 45.2 ps (FF) after the mean, against
sign-off's limit of 47.15 ps (5% of the period), and the hold repair could
not place a buffer at the register's input, whose other paths had 5.9 ps of
setup.

Attempts, judged at global route on base-8's placement
------------------------------------------------------

Each started from base-8's placed database (4fbd4cf's scripts), at 8
threads.

1. Clock balance by threshold-flavour swaps on global-route parasitics,
   ahead of the repair (the timing ECO's balance, moved into the
   global-route stage). It made 2,054 swaps over eight rounds and widened
   the spread from 64.5 to 73.0 ps at SS: a swap high in the tree moves a
   large subtree past the median, and the early-only rounds then slow most
   groups. Setup fell to -140.0 ps, and the stage then stopped on EST-0104. Not
   kept.
2. A repeater for each far cluster of a long tree net's sinks, at a reach of
   30 um (29 repeaters). Hold at global route after repair: -30.6 ps on the
   same register; spread at FF 258.4 to 315.5 ps. Not kept.
3. The same at 45 um (8 repeaters). Global route repaired setup to -1.2 ps
   and hold to +5.2 ps, with no overflow (19.81%). The spread at FF was
   still 236.2 to 293.4 ps, and the port registers came 42.3 ps (SS) and
   38.0 ps (FF) after the mean. Kept (a3df27a).
4. Clock nets on M5 to M7, or on M6 and M7, instead of M4 to M7, so that
   they do not share the crowded M4. Global route did not remove its
   overflow: on M5 to M7 it ran its 50 extra iterations and began again,
   on M6 and M7 it had run 45 of them. Both were stopped. Not kept.

The repeaters shorten the stars but do not remove the detours, which are
most of the difference between the estimate and the global routes. The
spread of the register arrivals at global route stays near 57 ps, and only
the timing ECO's balance on the routed database narrows it.

Run base-9
----------

A clone of a3df27a took attempt 3's databases as base-9's: the scripts are
the same files, and the tree stage's stamp was rewritten for the key that
a3df27a adds (``TREE_NET_REACH = 45``, the value attempt 3 ran with) rather
than run again. It ran ``make signoff SIGNOFF_FLAGS=--record`` from 03:13.

Routing took 2 h 22 min at 12 threads (peak 35.6 GB): 20,495 markers after
the first iteration (base-7: 12,757), 2,502 after the second, 0 after the
sixth. On the extracted routed database, before the timing ECO, setup at SS
read -21.1 ps and hold at FF -1.7 ps; the arrivals spread over 56.4 ps at SS
(373.7 to 430.0 ps) and 45.2 ps at FF. The routed arrivals are earlier than
the global-route estimate of the same tree (SS 421.6 to 489.8 ps there), so
global-route parasitics overstate the clock wires here, while the placement
estimate understates them. The ECO's clock balance swapped 585 clock cells
and ended at 27.2 ps at SS and 32.0 ps at FF (376.5 to 403.7 ps, 217.4 to
249.5 ps); the setup and hold sessions then gave +5.0 ps at SS and -1.7 ps
at FF, and the split stage put 5 delay cells ahead of endpoints, needed one
route round, and ended at +5.0 ps setup (SS) and +3.3 ps hold (FF).

Sign-off of the base (``signoff run signoff/fpe_encoder.toml --record``):

.. code-block:: text

   SIGNOFF FAIL fpe_encoder (not signed off): 27 passed; failed: clocks, rebuilt; not applicable: frozen, antenna, levels, faults, record
   FAIL  clocks  slew/func/TT: 64.402 ps (at most 60), u_fovea_delay.valid[4]/CLK; 4 of 12987 pins over
                 slew/shift/TT: the same
   FAIL  rebuilt (views being copied into the clone as the check read them; see below)

Every other check passed, crossings (6 of 6) and slack (42 of 42) among
them: setup at SS +0.04 ps (``enc_ready`` to ``u_bit_packer.enc_valid_q/D``),
hold at FF +2.5 ps (``scan_in[8]`` to ``u_reg_port.wdata_hold[7]/SI``), hold
at SS +8.8 ps, shift setup at SS +65.4 ps. Port registers lay within 12.6 ps
(SS), 16.3 ps (TT) and 21.0 ps (FF) of the mean, against 47.15 ps. The four
pins over the clock slew limit hang on ``clkbuf_leaf_23_clk_core_regs``
(BUFx8, 33 loads), which the balance had made faster (L to SL), so the miss
is the leaf's load and wire, not a slower swap; the balance guards only
slower moves. The run wrote its figures to ``runs/signoff.csv`` in the
clone; that file is not committed, since the design is not signed off.

Other figures of the base: 66,910 placed cells, 10,974.4 um2 of cells
(49.94% of the core with the SRAMs), 55,784 cells after synthesis, 572,221
um of wire, 0 DRC violations, 828 hold cells from the repairs and 5 delay
cells from the split stage (base-7: 612 in all). Power on the workload at
SS 51.71 mW: SRAMs 30.01 mW (an estimate, typical-only model), clock 11.02
mW, leakage 1.96 mW. Static IR drop 0.58% (VDD, 3.65 mV) and 0.57% (VSS).
SLVT 3.5% of the cells. Own checks: skew at SS 27.2 ps passes, at FF 32.0
ps fails (limit 30); scan chains, reserved M7 tracks and the other layout
checks pass.

A script copied each revision's views from the build into the clone's
``views/`` as soon as its views stage had written its stamp. The base's
sign-off read them while the copy was still under way (one of the four
files equal), so its ``rebuilt`` failed; ECO 1's sign-off read complete
copies and its ``rebuilt`` passed. Either way the check compared this run's
views with copies of themselves, which shows nothing about rebuilding; the
committed views stay release 1.0's.

ECO 1 and ECO 2 on base-9
-------------------------

ECO 1's layout (``flow/functional_eco.tcl`` with ``eco/eco1.tcl``, as the
scripts stand) ran on base-9's final database: 36 logic cells added, 57
nets routed, three route rounds, the last with no marker between a routed
net and another. Its sign-off:

.. code-block:: text

   SIGNOFF FAIL fpe_encoder_eco1 (not signed off): 29 passed; failed: clocks; not applicable: antenna, levels, faults, record

``clocks`` fails on the base's four pins (64.4 ps at TT); ``frozen`` passes
(no change to ports, pins, outline, clock tree or placement), setup at SS
+0.6 ps, hold at FF +2.5 ps. Its own clock report reads 27.2 ps at SS and
32.0 ps at FF, as the base's.

ECO 2's layout on ECO 1's final database stopped in its first route round:

.. code-block:: text

   Error: functional_eco.tcl, 642 route: new cells under other nets' wires: {u_reg_file.guard_set under _12724_ on M2} {u_reg_file.guard_set under _12724_ on M2}

The placement of a new cell keeps clear of other nets' wires on M1, V1 and
M2, but it gathered those wires from the nets of cells within 6 um of its
search window only, and the route round's check reads every held net's
wires with the router's patches. ``_12724_`` has no pin near the flop and
an M2 wire over its site. ``window_wire_boxes`` (``flow/held_route.tcl``)
now gathers every net's wires on those layers, with the patches, once a
session, so that placement and check see the same wires.

With that change (6a3cf6a), a copy of base-9's build folder ran ECO 1's and
then ECO 2's layout again. ECO 1's edit placed its 36 cells where it had
before. ECO 2's edit placed ``u_reg_file.guard_set`` at 214.650 um instead
of 214.920 um, and its route needed three rounds, the last with no marker
between a routed net and another (4 on a routed net alone, as the split
stage records):

.. code-block:: text

   after eco2 at ff: setup   187.0 ps, hold    3.3 ps (scan_en 0:    3.3), slew violations 0, cap violations 0
   after eco2 at ss: setup     5.0 ps, hold    8.5 ps (scan_en 0:    8.5), slew violations 0, cap violations 0

ECO 2's sign-off did not run in this session.

Next
----

The TT clock slew needs a step that sizes up or splits a leaf driver for
its routed load (the ECO's balance cannot: the leaf is SL already), and the
mended design then a full run again.
