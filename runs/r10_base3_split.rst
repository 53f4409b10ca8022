Run base-3 split: the slew net split on the routed database, third whole sign-off
================================================================================

The layout of base-3 ECO (r09) missed only the slew limit: 25 pins at SS, 27
at TT and 38 at FF, worst 0.353 ns at FF, all on ``net9183`` (103 AO21
inputs in the bit packer behind one BUFx10_ASAP7_75t_SL, ``place9183``). A
larger driver could not mend it (r09), and a detailed route after inserting
cells had gone over the whole die. This run adds a split stage
(``flow/split.tcl``, ``make split``) between the ECO and the finish stage,
at 8 threads. Two versions ran; the second is in commit 7de67aa.

Why the net is slow
-------------------

In the extracted ECO database ``net9183`` has 17.6 fF of wire and 37.8 to
54.6 fF of pins, and its routed wire is 271 segments and 328 vias, all on M2
and M3. The driver's output slew is 40.8 ps at SS and the far pins' 320 to
328 ps: the slew is the resistance of that thin, via-rich tree, which is
why a larger driver leaves it.

The stage
---------

- ``find`` (SS and FF loaded): the nets with a pin over its slew limit;
  only ``net9183``, 38 pins.
- ``edit``: the loads in groups of about 26 by location (Lloyd's iterations,
  deterministic start), a BUFx6f_ASAP7_75t_L for each group on the nearest
  free site to its centre with no other net's wire on M1, V1 or M2 above it.
- ``route``: every other net held, the changed nets routed (below).
- ``check``: the router's check (``drt::check_drc``) over the changed nets'
  region, in a session of its own with every net regular.
- ``extract`` and ``report`` (SS alone, then FF alone).

Holding the other nets. For the route session each unchanged net is made
special, with its wire's shapes and its patches copied as special wires,
its guides dropped and its own wire detached from it while the router runs;
afterwards the copies go, the wires are attached again, and each net's wire
is compared with a checksum taken before (shapes, coordinates, via names and
decoded steps). Four things were found on the way, each in a route session
on the edited database:

- With the routed database's access points left in place, the router ended
  in a segmentation fault in ``drt::io::Writer::updateDbAccessPoints``
  after routing the nets (twice, also with the held nets' pins marked
  special). The stage now removes the old access points first.
- The router removes the wires of the nets that it does not route: the
  checksum comparison failed, ``held nets changed 75257``, and the held
  nets had no wire left. The held wires are now detached while it runs.
- The path shapes of a wire leave out the router's patches (28,914 in the
  first 20,000 nets), so the held view lacked them. They are read from the
  database's DEF: 135,383 patches.
- The DEF reader of the stage stopped on ``NEW M4 TAPER ( 162060 12828 )
  RECT ( -61 -12 0 12 )``, an unparsed line; TAPER is now read.

First version: routing fails at sign-off
----------------------------------------

Commit 154d656 routed the five changed nets once. The route session took
4 min 38 s and 5.1 GB:

.. code-block:: text

   route: 75343 nets held with 1497066 shapes (135383 patches), 5 nets to route
   route: router markers 0, held nets changed 0, changed nets unrouted 0
   after the split ss: setup     5.0 ps, hold    7.5 ps (scan_en 0:    7.5), slew violations 0, cap violations 0
   after the split ff: setup   241.9 ps, hold    2.8 ps (scan_en 0:    2.8), slew violations 0, cap violations 0

The whole sign-off on that layout (``make -j 10 signoff``) passed slack,
electrical's slew items, drc, lvs and the rest, and failed two checks:

.. code-block:: text

   FAIL  electrical   13 of 14 items passed, 1050 s
           fail pending/*: nothing fails under the pending row fpe_encoder:electrical: remove the row
   FAIL  routing      5 of 7 items passed, 2689 s
           fail rules/Corner_Spacing/M2: 2 in .../routing/violations.txt: _02395_ and net9183_split1 at 314.125 23.355 um, _35339_ and net9183_split0 at 318.222 19.845 um
           fail rules/Corner_Spacing/M3: 1 in .../routing/violations.txt: _02425_ and net9183_split3 at 307.179 33.078 um
   SIGNOFF FAIL fpe_encoder (not signed off): 27 passed; failed: routing, electrical; ...

Diagnosis: the router's own count in the held session does not see corner
spacing between a changed net and a held one. Its check run in that same
session (after the route) found none of the three either, while the same
check on the written database, in a new session, over 300.0-321.4 x
15.0-40.0 um, found all three among 8 markers: the three, four on
``net9183_split2`` alone, and one between ``_01773_`` and a clock net,
neither of which the stage changed.

Second version: check session and rounds
----------------------------------------

Commit 7de67aa checks in a session of its own, and the other net of each
marker between a changed net and another joins the changed nets for a new
round from the edited database (at most four rounds). The stage's own lines:

.. code-block:: text

   route round 1: 75343 nets held with 1497066 shapes (135383 patches), 5 nets to route
   route round 1: router markers 0, held nets changed 0, changed nets unrouted 0
   route round 1: router check of 302.0 17.5 319.3 35.1 um: 8 markers
   route round 1: 3 router-check markers between a changed net and another, 4 on a changed net alone
   route round 2: 75340 nets held with 1497018 shapes (135379 patches), 8 nets to route
   route round 2: router markers 0, held nets changed 0, changed nets unrouted 0
   route round 2: router check of 302.0 17.5 319.3 36.0 um: 5 markers
   route round 2: 0 router-check markers between a changed net and another, 4 on a changed net alone
   after the split ss: setup     5.0 ps, hold    7.5 ps (scan_en 0:    7.5), slew violations 0, cap violations 0
   after the split ff: setup   241.9 ps, hold    2.8 ps (scan_en 0:    2.8), slew violations 0, cap violations 0

The four markers left on ``net9183_split2`` alone (one Metal Spacing and
three Lef58EolKeepOut at 316.679-316.687 x 31.932-31.950 um on M2) lie
where the net's own M2 wire runs from x = 316.665 to 316.701 um between two
of its vias, so the flagged gap is covered by the net's own metal. Sign-off's
routing check did not list them (first version, same geometry); they are
counted and left. The worst slew on a changed net is 56.0 ps at SS
(``_02425_``) and 32.4 ps at FF. The worst path through the split net went
from +18.2 ps to +88.6 ps at SS.

Whole sign-off on commit 7de67aa
--------------------------------

The whole run (``make -j 10 signoff FLOW_RUN=base``: the split stage, finish,
views, ``signoff run signoff/fpe_encoder.toml``, then the own final checks)
with the pending list empty:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 994 s
   PASS  slack        42 of 42 items passed, 1003 s
   PASS  drc          3 of 3 items passed, 1222 s
           note: the deck ran on 113 of the die's 561 windows; --seed draws others
           note: 55145 markers lie in 17 rules that stock blocks break too, and are not judged
   PASS  lvs          7 of 7 items passed, 659 s
   PASS  routing      6 of 6 items passed, 2185 s
   PASS  ir           2 of 2 items passed, 1434 s
   N/A   antenna      the kit has no antenna rules
   SIGNOFF PASS fpe_encoder: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Slew, worst pin per corner (both modes alike): 305.8 ps at SS and 293.8 ps at
TT on ``u_line_packer.g_queue[15].u_entry_gate.u_icg_clone0/SE``, 302.1 ps at
FF on ``_55258_/B``, against 320 ps.

Worst slack by mode and corner, from its report:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup (ps)
     - Hold (ps)
   * - func SS
     - +5.0 (``fit_copy`` to ``u_rate_controller.pack_code[146]``)
     - +9.0 (``gaze_y[2]`` to ``u_input_port.gaze_pin[14]``)
   * - func TT
     - +170.8 (``enc_ready`` to ``u_bit_packer.enc_data[14]``)
     - +5.2
   * - func FF
     - +245.2 (``enc_ready`` to ``u_bit_packer.skid_data[14]``)
     - +2.0
   * - shift SS
     - +103.1
     - +9.0
   * - shift TT
     - +380.2
     - +5.2
   * - shift FF
     - +524.5
     - +2.0

Before the split the worst setup at TT and FF lay through ``net9183``
(+123.8 and +181.6 ps in r09). IR drop: VDD 6.89 mV (1.09%), VSS 7.66 mV
(1.22%). Power on the workload bench at SS: 81.0 mW, of which 60.0 mW in the
SRAMs' typical-only model (an estimate), 10.3 mW in the clock network and
2.0 mW of leakage. Cells placed: 73,907 (73,903 and the four buffers); the
``record`` check finds the run's main figures within 2% of
``runs/signoff.csv``, so the file was not written again.

The main run's DRC draw reached the split stage's region only at its west
edge: of its 113 windows, two (x 291.6 to 302.5 um, y 18.5 to 29.2 and 28.0
to 38.8 um) overlap 302.0 to 319.3 um by 17.5 to 36.0 um.

Own checks on the final layout (``make -k signoff-checks``)
-----------------------------------------------------------

.. code-block:: text

   PASS grid stacks: 0 M6 pads over 640 nm, 0 V7 cuts without 11 nm of M7 at both ends
   PASS skew clk_core ss: 28.6 ps (limit 30 ps)
   PASS port_registers clk_core ss: 310 registers, worst 9.6 ps from the mean at u_input_port.gaze_pin[7]/CLK (limit 30 ps)
   PASS skew clk_core ff: 29.8 ps (limit 30 ps)
   PASS port_registers clk_core ff: 310 registers, worst 17.1 ps from the mean at u_bit_packer.enc_data[3]/CLK (limit 30 ps)
   PASS skew clk_reg ss: 10.1 ps (limit 30 ps)
   PASS skew clk_reg ff: 4.1 ps (limit 30 ps)
   cells by flavour: RVT 63138, LVT 8039, SLVT 2730
   PASS slvt_share: 3.7% of 73907 standard cells (limit 28%)
   PASS scan_shift: 9 chains
   PASS m7_gds: 1674 reserved tracks, 2673 M7 shapes, 0 within spacing of a reserved track

The floorplan check passes, and every bad case fails its check as it must.

Further DRC draws over the split stage's region
-----------------------------------------------

The windows that reach 302.0 to 319.3 um by 17.5 to 36.0 um lie in two
columns (x 301.3 to 312.3 and 311.1 to 321.3 um) and three rows (y 9.2 to
19.7, 18.5 to 29.2 and 28.0 to 38.8 um). Further draws (``signoff run
signoff/fpe_encoder.toml --only drc --seed N -j 2``, each with its own
``--out``) were run on the final layout until each of those six windows had
been drawn at least once. All eight that ran to the end pass:

.. list-table::
   :header-rows: 1

   * - Seed
     - Windows of the region drawn (column, row)
     - Result
     - Markers in rules that stock blocks break too (not judged)
   * - 31
     - none (only the column west of it, x 291.6 to 302.5 um)
     - PASS
     - 56,751
   * - 37
     - west column rows 1, 2, 3; east column row 2
     - PASS
     - 55,803
   * - 41
     - west column row 2
     - PASS
     - 55,059
   * - 43
     - west column row 1
     - PASS
     - 56,155
   * - 47
     - west column rows 2, 3
     - PASS
     - 55,181
   * - 53
     - west column rows 2, 3; east column row 2
     - PASS
     - 54,700
   * - 67
     - east column rows 1, 2
     - PASS
     - 53,100
   * - 83
     - west column row 2; east column row 3
     - PASS
     - 56,378

Five more draws (seeds 59, 61, 71, 73 and 79) were stopped before their
verdict, to keep the machine from being oversubscribed: 59 and 61 had drawn
only windows that other draws already covered, and 71, 73 and 79 were
stopped once their window lists showed none that the others lacked. None of
them had reported a result. How many windows the draws share outside the
region was not counted.

Checks of the split stage seen to fail
--------------------------------------

The stage's own checks each failed once on a bad state, as recorded above:
the held-wire checksum (75,257 nets changed when the router had removed
their wires), the DEF patch reader (the TAPER line), and the region check
(three markers between changed and held nets in round 1). No committed bad
case replays them; each replay needs a route session of about five minutes.

