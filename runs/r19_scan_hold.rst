Scan-path hold cells: cause, fix and the rebuilt base
=====================================================

Release 1.0's base (commit 686aedc, run r18) spends most of its hold repair
on the scan-in links. This record measures why, gives the fix, and follows
the rebuilt base (run base-5) from the tree stage on. The RTL is that of
1771487 throughout, and the base's synthesis, floorplan, grid and placement
are r18's as they stand (the stages' hashes matched; no script of theirs
changed).

Cause
-----

The tree stage of r18 (``build/flow/base/6_cts.log``) repaired hold with a
15 ps margin and ``scan_en`` free:

.. code-block:: text

   cts: hold endpoints failing before repair: 1045
   [INFO RSZ-0046] Found 7669 endpoints with hold violations.
       final |       0 |     221 |            0 |    +3.0% |  15.002 |   0.000 | u_fovea_delay.beat[131]/SI
   [INFO RSZ-0032] Inserted 221 hold buffers.

The count in the last line is not the number of cells: the database that
the stage wrote holds 7,477 HB4xp67 cells named ``hold*`` and 314 BUFx2 from
placement, where 5_place.odb held 416 BUFx2 and no HB cell. The global-route
repair reported ``Inserted 1 hold buffers`` and added 206 HB4xp67.

``scripts/hold_survey.tcl`` (commit f23c8e8) on r18's final base, with
sign-off's extracted parasitics, one corner a session, the func SDC with
``scan_en`` free (the shift paths' timing; the kit's clock gate passes no
edge in OpenSTA once its SE is held at 1, so the shift SDC leaves the gated
registers' SI untimed there), gave the "before" figures:

.. code-block:: text

   hold and delay cells by master (count, area um2), ahead of SI pins only / data pins only / both / neither:
     BUFx2_ASAP7_75t_R         si       4     0.29  data   318    23.18  both     0     0.00  none     0     0.00
     HB4xp67_ASAP7_75t_L       si       0     0.00  data     1     0.10  both     0     0.00  none     0     0.00
     HB4xp67_ASAP7_75t_R       si    7245   739.42  data   284    28.99  both   153    15.62  none     0     0.00
   hold and delay cells: 8005, 807.6 um2
   SI links from a flop's QN: 12973, of which 7391 behind hold or delay cells
     links within one clock leaf net: 2985
       hold slack without the cells (ps)    min/1%/10%/50%/90%/99%/max 13.4/19.3/20.3/24.3/33.1/49.7/62.7
     links across leaf nets: 9988
       capture minus launch clock (ps)      min/1%/10%/50%/90%/99%/max 8.7/19.3/26.8/31.2/35.3/41.1/54.9
       pessimism removed (ps)               min/1%/10%/50%/90%/99%/max -0.0/-0.0/8.6/19.3/23.6/29.2/31.2
       hold slack without the cells (ps)    min/1%/10%/50%/90%/99%/max -40.7/-13.0/-1.3/10.0/20.8/38.2/57.4
       without the cells, under 0 ps: 1207
       without the cells, under 15 ps: 7604

That is at FF. "Capture minus launch clock" is the hold check's late
capture arrival less its early launch arrival, before the pessimism
removed on the common clock path; "without the cells" is the slack less
the delay from QN to SI, so it keeps QN's own delay and ignores the small
change in QN's load. At SS the links hold easily: 83 links across leaf nets
are under 0 ps without their cells, none within one leaf net.

So the cells do not serve skew in the usual sense. A link whose two flops
hang on one leaf net has its clock paths part on the leaf wire: the
pessimism removed takes back nearly all of the 5% derates, and every such
link held at least +13 ps with no cell. A link across leaf nets keeps the
derates on both branches from where they part, 19 ps at the median, and
that, not the arrival difference, put 7,604 of the 9,988 such links under
the 15 ps margin. The chains crossed leaf nets on 77% of their links because
placement stitched them by location before any tree existed.

Fix
---

Three parts, each in its own commit, derived in the specification's Hold
margins section:

1. Chain order that follows the tree (dbf4e60, ``flow/scan_order.tcl``).
   After the tree is built, each chain keeps its flops, ports and length;
   its flops are grouped by leaf net, the leaf nets by the net one level up;
   the groups run north to south in bands and each next flop is the nearest
   one left. On r18's tree this gives 10,780 links within one leaf net, 916
   between leaf nets under one net and 1,277 others, against 2,985 links
   within one leaf net before. The order is written to
   ``6_scan_chains.txt``, which the scan-shift check, the final floorplan
   check and the functional ECO read (4630ce8).
2. Hold margins by path kind (dbf4e60, ``flow/hold_margins.tcl``): data
   paths 15 ps at the tree and global-route stages and 10 ps in the split
   stage, as before; scan-in links 5 ps and 3 ps. The repair runs with
   ``set_false_path -hold`` to the SI pins at the data margin, then with
   that exception taken back at the scan margin.
3. The placement's hold buffers out before the tree-stage repair (06ff1d5).
   Placement repairs hold with ideal clocks and BUFx2 only, since the
   platform bars the HB cells there; the tree-stage repair puts back what
   the real arrivals need, with one HB cell where placement strung buffers.

The smallest delay cell for each remaining link was ruled out. The aim
counts cells, and a cell with less delay than HB4 would leave some links
needing two where one serves today; in area, the 189 HB4 cells on scan-in
links at base-5's global route take 19.3 um2 (0.18% of the cell area), so
HB1 cells (0.058 against 0.102 um2) in their place would save under 8.4 um2.

Attempts
--------

All attempts start from r18's placement, whose tree the new tree stage
rebuilt cell for cell (its clone, SRAM-lead and balancing lines equal
r18's). A and B are runs base-5a and base-5b, C is base-5. The tree session
of all three ran ``flow/cts.tcl`` as in dbf4e60 but for the wording of its
closing comment; the repair sessions ran the committed scripts (B: dbf4e60,
C: 06ff1d5).
Figures at the tree stage are the stage's own timing (placement
parasitics); cell counts are ``make hold-survey`` on the stage's database.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Change
     - Tree stage: hold and delay cells (SI / data)
     - Result
   * - first try
     - chains by leaf net and the repair in one session
     - none
     - ``repair_design`` after the chain edits stopped with a segmentation
       fault (dbNetwork::net, from RepairDesign::repairDriver). The stage
       was split: the tree session writes ``6_tree.odb`` and the repair runs
       in a session of its own (``flow/cts_repair.tcl``), where it ran.
   * - A (base-5a)
     - chains by leaf net alone (an earlier version of
       ``flow/scan_order.tcl``, not committed), margins by kind
     - 949 (273 / 676)
     - 2,193 links across leaf nets; 282 of them under 5 ps without cells
   * - B (base-5b)
     - leaf nets grouped under the net one level up, margins by kind
     - 841 (165 / 676)
     - global route (no overflow, usage 19.00% against r18's 18.47%): setup
       -1.0 ps, hold +4.8 ps after its repair; 924 cells (187 / 737)
   * - C (base-5)
     - B, and the placement's hold buffers out before the tree-stage repair
     - 576 (164 / 412)
     - global route (no overflow, usage 18.99%): setup -0.9 ps (TNS -1.5 ps),
       hold +5.0 ps after its repair (r18: -13.4 ps, TNS -331.8 ps, +8.1 ps);
       657 cells (189 / 468); taken on to detailed routing

Why global routing used 2.9% more tracks with 7,000 fewer cells: the
chains by location joined flops a few microns apart in 5 um bands, while a
leaf net's flops spread over its cluster (up to 60 um), so the links are
longer. No overflow followed.

The tree is the same in all three, so is its skew: the own clock report on
base-5's global-route database (placement estimates of the wires) reads
``clk_core`` 28.0 ps at SS and 22.5 ps at FF, port registers within 7.4 ps
and 11.1 ps of the mean, ``clk_reg`` 11.0 ps and 4.0 ps; all pass.

Base-5 after global route
-------------------------

Detailed routing of base-5 (12 threads) took 2 h 15 min. Its markers after
each iteration were 19,560, 2,233, 1,280, 65, 35, 17, 14, 12, 12 and 0
(r18: 18,607 after the first), with 550,905 um of wire against r18's
534,881 um. On the extracted routed database the timing ECO stage began at
setup -15.1 ps (TNS -69.7 ps) and hold -0.9 ps, and ended at SS with setup
+5.3 ps and hold +5.2 ps; at FF one scan-in link (``u_zone_map.valid_1``'s
SI) was at -0.4 ps, and 16 pins at SS and 48 at FF were over their slew or
capacitance limits.

The split stage then split three nets of 74, 103 and 99 loads with 11
buffers and put 6 delay cells ahead of hold endpoints. Its route rounds did
not converge: the router's check found markers between the changed nets and
14 others after the first round, 11 after the second and 22 after the
third, and the fourth round routed 73 nets again, in a window of about
130 x 80 um in the logic strip that held over 200 of the check's markers.
The machine that held base-5 was then replaced, with its build folder, so
the fourth round's end, the finish stage and the sign-off were not seen.

The global-route stage had repaired slew and capacitance on global-route
parasitics with no margin and with ``scan_en`` held at 0 by the func SDC,
so that the scan-enable buffer tree was left out of that repair, while the
tree stage repairs with ``scan_en`` free and 10% margins. Commit 612fcdb
makes the global-route repair the same as the tree stage's. Which nets the
three were was not read before the database was lost; the change is judged
by the split stage's work on the next run (base-6).

Base-6
------

Run base-6 is ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of
commit 612fcdb with an empty build folder and the lock folder beside it, on
a new machine of the same kind. Synthesis, floorplan, grid and placement
took 19 min (07:45 to 08:04), the tree session 24 min, the repair session
19 min and global route 33 min. The tree stage ended as base-5's did
(setup +0.7 ps, hold +5.0 ps, 576 hold and delay cells, 58.8 um2). The
global-route repair, now with ``scan_en`` free and the margins, found 5
slew violations and put 6 buffers on 5 nets; the stage then ended as
base-5's: no overflow (usage 18.99%; M2 37.0%, M3 29.1%, M4 33.7%, M5 7.3%,
M6 15.8%, M7 0.5%), setup -0.9 ps (TNS -1.7 ps), hold +5.0 ps, 657 hold
and delay cells (67.1 um2).

Detailed routing (12 threads) began at 09:20. Its iterations left 19,979
markers (1 h 11 min), 2,150 (1 h 26 min), 1,306 (51 min) and 38 (30 min);
the fifth was at 12 markers at 60% of its work at 13:31, when the session's
time to land ran out and the run was stopped with it. Base-5's ten
iterations had taken 2 h 15 min in all, with 19,560, 2,233, 1,280 and 65
markers after the first four, so base-6 routes as it did but each iteration
took longer here; the cause of that was not looked into. The timing ECO, the
split stage and sign-off of base-6 were not reached. Its global-route
database, if kept, is the point to go on from; otherwise the run is repeated
from a clean build folder, where every stage up to global route is
expected to repeat (base-6 matched base-5 there).
