Run base-3 hold: delay cells for a hold margin on the routed database, fourth whole sign-off
==========================================================================================

The layout of run base-3 split (r10) is signed off, but its worst hold slack
was small: +2.0 ps at FF on ``gaze_y[2]`` and, inside the block, +2.8 ps and
+4.8 ps on two scan inputs in the line packer. The block is placed twice in
the bridge, and flat timing of a top can read hold inside a block a few
picoseconds worse than the block alone. The ECO stage's swaps had already
stopped short of their own 5 ps margin at FF:

.. code-block:: text

   before the ff session    ff: setup   178.2 ps (tns      0.0), hold    2.8 ps (scan_en 0:    2.8), slew+cap violations 38
     hold pass 1: 4 endpoints under the margin, 1 swaps
     hold pass 2: 3 endpoints under the margin, 0 swaps

The paths have nothing left to slow down. The two scan inputs are driven
straight from a flop's QN, and the port paths go through one input buffer
to the port register. So this run adds cells.

Change (commit aa84821)
-----------------------

The split stage (``flow/split.tcl``) gets a ``hold`` step, run once for SS
and once for FF with only that corner loaded. It lists every endpoint under
10 ps with ``scan_en`` free, which covers the shift paths too. The ``edit``
step puts a BUFx2_ASAP7_75t_R ahead of each such endpoint, one cell for
every 8 ps missing, on the nearest free site with no other net's wire on
M1, V1 or M2 above it. Its nets are routed with the split nets around the
held wires, as before. The router's check now runs over each merged region
of the changed nets instead of one box around all of them.

.. code-block:: text

   hold ss: u_input_port.gaze_pin\[14\]/D at 7.5 ps
   hold ss: u_input_port.gaze_pin\[21\]/D at 9.0 ps
   hold ss: u_line_packer.pop_word\[3\]/SI at 9.1 ps
   hold ss: u_input_port.gaze_pin\[13\]/D at 9.2 ps
   hold ff: u_line_packer.g_queue\[12\].entry_data\[11\]/SI at 2.8 ps
   hold ff: u_input_port.gaze_pin\[14\]/D at 4.4 ps
   hold ff: u_line_packer.g_queue\[6\].entry_data\[6\]/SI at 4.8 ps
   hold ff: u_reg_port.addr_hold\[2\]/SI at 6.9 ps
   hold ff: u_input_port.gaze_pin\[19\]/D at 7.6 ps
   edit: 4 buffers, 8 delay cells, 21 nets to route

The flow's timing and the sign-off command's differ a little on the port
paths (``gaze_pin[14]`` reads +4.4 ps at FF in the flow and +2.0 ps in
sign-off), because sign-off times the ports with its own driver cell. Every
endpoint under 10 ps in the r10 sign-off run (eight at FF) is among the
eight that the stage found, since the two corners' lists are merged.

Routing rounds
--------------

Four rounds were needed, the most the stage allows. Each round's router
check found corner-spacing markers between a rerouted net and a held one,
and the held net joined the next round. Round 1 brought in the clock leaf
net ``clknet_1_1__leaf_u_input_port.port_gaze_clk`` of the gaze port
registers.

.. code-block:: text

   route round 1: 75335 nets held with 1496934 shapes (135369 patches), 21 nets to route
   route round 1: 6 router-check markers between a changed net and another, 4 on a changed net alone
   route round 2: 1 router-check markers between a changed net and another, 4 on a changed net alone
   route round 3: 3 router-check markers between a changed net and another, 4 on a changed net alone
   route round 4: 75325 nets held with 1496346 shapes (135319 patches), 31 nets to route
   route round 4: router markers 0, held nets changed 0, changed nets unrouted 0
   route round 4: router check of 73.1 0.2 268.5 148.5 um: 616 markers
   route round 4: router check of 302.0 17.5 319.3 36.0 um: 5 markers
   route round 4: 0 router-check markers between a changed net and another, 4 on a changed net alone

The large region is wide because two of the changed nets run from input
buffers near x = 75 um along the south edge, and one from the south edge to
the pop register at y = 147 um. Its 616 markers involve no changed net: 569
lie on one net alone (mostly Lef58EolKeepOut) and 47 between two nets that
the stage did not touch (39 Corner Spacing, 8 Lef58EolKeepOut). The router
reported 0 markers at the end of base-3 route, and sign-off's ``routing``
check passed on that database and passes on this one, so these are taken to
come from the router's check in a fresh session. This was not investigated
further. The stage took about 50 minutes at 8 threads, about 10 of them for each
round (route and check). That the rounds converged here is no proof that they always
will. A fifth round would stop the stage with an error.

Timing after the stage (flow)
-----------------------------

.. code-block:: text

   after the split ss: setup     5.0 ps, hold   13.6 ps (scan_en 0:   13.6), slew violations 0, cap violations 0
   after the split ss: 0 endpoints under the hold margin of 10.0 ps
   after the split ff: setup   241.9 ps, hold   10.6 ps (scan_en 0:   10.6), slew violations 0, cap violations 0
   after the split ff: 0 endpoints under the hold margin of 10.0 ps

Whole sign-off on commit aa84821
--------------------------------

``make -j 10 signoff FLOW_RUN=base`` (the split stage, finish, views with a
new TT model, ``signoff run signoff/fpe_encoder.toml``, the own final
checks):

.. code-block:: text

   PASS  slack        42 of 42 items passed, 1456 s
   PASS  electrical   13 of 13 items passed, 1439 s
   PASS  drc          3 of 3 items passed, 1651 s
           note: the deck ran on 113 of the die's 561 windows; --seed draws others
           note: 55145 markers lie in 17 rules that stock blocks break too, and are not judged
   PASS  routing      6 of 6 items passed, 2431 s
   PASS  ir           2 of 2 items passed, 2000 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS fpe_encoder: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup (ps)
     - Hold (ps), r10
     - Hold (ps), this run
   * - func SS
     - +5.0
     - +9.0
     - +15.1 (``gaze_x[6]`` to ``u_input_port.gaze_pin[6]``)
   * - func TT
     - +171.1
     - +5.2
     - +17.9 (``gaze_x[6]``)
   * - func FF
     - +245.5
     - +2.0
     - +10.6 (``u_zone_map.beat_2[67]`` to ``u_zone_map.zone_data[48]/SI``)
   * - shift SS
     - +103.1
     - +9.0
     - +15.1
   * - shift TT
     - +380.3
     - +5.2
     - +17.9
   * - shift FF
     - +524.6
     - +2.0
     - +10.6

Slew is as in r10 (305.8 ps at SS, 302.1 ps at FF, against 320 ps). IR drop
is VDD 6.89 mV (1.09%) and VSS 7.66 mV (1.22%), and power on the workload
bench 81.0 mW at SS (SRAMs from their typical-only model, an estimate). There
are 73,915 standard cells, eight more than in r10. The ``record`` check
finds the main figures within its bounds of ``runs/signoff.csv`` (hold moved
8.6 ps, inside 2% of the period), so the file was not written again.

The own final checks all pass, and each bad case fails as it must. The
clock report reads as in r10 (``clk_core`` skew 28.6 ps at SS and 29.8 ps at
FF, port registers within 9.6 and 17.1 ps of the mean). It now also gives
each SRAM's clock lead over its registers on the final database:

.. list-table::
   :header-rows: 1

   * - SRAM
     - Lead at SS (ps)
     - Lead at FF (ps)
   * - ``u_line_packer.g_sram[0]``
     - 101.5
     - 37.5
   * - ``u_line_packer.g_sram[1]``
     - 102.2
     - 50.5
   * - ``u_line_packer.g_sram[2]``
     - 70.8
     - 25.6
   * - ``u_line_packer.g_sram[3]``
     - 42.6
     - -4.6
   * - ``u_line_store.g_store[0].g_half[0]``
     - 46.1
     - 1.5
   * - ``u_line_store.g_store[0].g_half[1]``
     - 69.8
     - 26.8
   * - ``u_line_store.g_store[1].g_half[0]``
     - 65.8
     - 21.3
   * - ``u_line_store.g_store[1].g_half[1]``
     - 51.0
     - 5.9
   * - ``u_line_store.g_store[2].g_half[0]``
     - 83.5
     - 31.4
   * - ``u_line_store.g_store[2].g_half[1]``
     - 76.8
     - 25.1

The tree script aimed at 60 ps at SS with placement estimates and reached
14.9 to 68.9 ps there (r06). With extracted wires and the repaired tree, the
leads are 42.6 to 102.2 ps at SS and -4.6 to 50.5 ps at FF. The planned
60 ps is therefore not held, and the SRAM inputs' hold is met by hold cells
instead. The same report on r10's final database gives the same leads
within 0.1 ps.

The timing views now include ``fpe_encoder_tt.lib``. Each model is written
in a session of its own, and the clock-to-output of ``enc_valid`` at the
smallest load reads 746.6 ps (SS), 538.3 ps (TT) and 418.6 ps (FF).

DRC draws over the changed region
---------------------------------

The main draw's windows hold seven of the eight delay cells and 764 of the
1,783 wire shapes of the 31 rerouted nets. Three further draws (seeds 37, 67
and 83, ``signoff run signoff/fpe_encoder.toml --only drc --seed N -j 3``,
each with its own ``--out``) were run on this layout. Together the four
draws hold all twelve new cells and 1,661 of the 1,783 shapes. The rest lie
on the long input-buffer nets along the south edge (x 75 to 180 um) and on
``net12369``.

All three pass:

.. list-table::
   :header-rows: 1

   * - Seed
     - New cells in its windows
     - Result
     - Markers in rules that stock blocks break too (not judged)
   * - main draw
     - seven delay cells (all but ``split_hold_2_0``)
     - PASS
     - 55,145
   * - 37
     - ``split_hold_2_0``, ``_4_0``, ``_5_0``; split buffers 0, 1, 3
     - PASS (2,077 s)
     - 55,803
   * - 67
     - ``split_hold_2_0``, ``_5_0``; split buffers 0, 1
     - PASS (1,969 s)
     - 53,100
   * - 83
     - ``split_hold_0_0``, ``_2_0``, ``_5_0``, ``_6_0``; split buffer 2
     - PASS (2,076 s)
     - 56,379

Which shapes lie in which windows was worked out from the bounding box of
each window's cut GDS on one metal layer and the changed nets' wire shapes in
the final database. The rest of the die's windows was not checked in full.

A committed bad case for the stage's check
------------------------------------------

``make split-check-bad`` (part of ``make signoff``'s own checks) replaces the
wire of ``split_hold_0_0_net`` in a copy of the routed database by a copy of
a neighbouring net's M2 segment and runs the stage's ``check`` step on it
with that net as the only changed one. Round 1 must send the other net into
a new round, and round 4 must stop the stage:

.. code-block:: text

   route round 1: router check of 177.5 11.3 181.8 13.3 um: 7 markers
   route round 1: 7 router-check markers between a changed net and another, 0 on a changed net alone
   split_check_short.tcl: Error: split.tcl, 1001 split: markers left after 4 rounds: {net9078 split_hold_0_0_net} ...
   split_check_short.tcl: round 1 sent net9078 into a new round

Two first tries at this case showed limits of the router's check. With the
copied segment added as a special wire of the changed net, the check
reported no marker at all, so it does not read special wires of signal nets.
This fits the stage's reason for checking in a session of its own. And with
``_04757_`` named as the changed net, the check in a box around that net did
not report the corner-spacing marker between ``_04757_`` and ``_20982_``
that the check over the large region of round 4 had listed. The router's
check therefore depends on the box that it is given, and the 616 markers of
the large region are not a count of real errors. Neither was investigated
further.

CI
--

``.ci/run`` passed on fresh clones with an empty ``HOME``: of commit 54f64ca
in 1,317 s, and of commit a45924c (with ``make latency-check`` added to
``make test``) in 2,320 s, of which placement took 23 minutes.

Release bars
------------

``signoff run signoff/fpe_encoder.toml --release`` on the same layout, with
the pending list empty, ends the same way:

.. code-block:: text

   SIGNOFF PASS fpe_encoder: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
