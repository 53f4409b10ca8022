Release 1.0: the three revisions from a clean checkout
======================================================

Commit 686aedc, a fresh clone with an empty build folder (a link to a folder
of its own under ``/var/cache``) and the lock folder beside it, ran ``make
signoff SIGNOFF_FLAGS=--release`` in the background, with no stage run by
hand: every base stage from synthesis to the views, then
``scripts/signoff_all.sh``, which signs off the base, builds ECO 1 on the
base's final database and ECO 2 on ECO 1's, signs off each with the release
bars, and runs each revision's own final-layout checks. One sign-off
command runs at a time; the ECO layouts and the own checks run beside them.

Result: exit status 0 after 5 h 21 min (15:25 to 20:46), every part passed.

.. code-block:: text

   SIGNOFF PASS fpe_encoder: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS fpe_encoder_eco1: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS fpe_encoder_eco2: 31 passed; not applicable: antenna, levels, faults
   PASS part eco1_layout
   PASS part eco2_layout
   PASS part base_signoff
   PASS part base_checks
   PASS part eco1_signoff
   PASS part eco1_checks
   PASS part eco2_signoff
   PASS part eco2_checks

Each sign-off was a ``signoff run --release``, and ``lock`` passed in each
(the lock folder lay beside the clone). ``rebuilt`` passed in each: the
committed abstract and timing models of every revision equal the ones this
run wrote. ``record`` passed in each against ``runs/signoff.csv``. The
base's bad cases all failed their checks as they must.

Stage times (file times of the checkpoints; the ECO layouts ran beside the
base's and ECO 1's sign-off):

.. list-table::
   :header-rows: 1

   * - Part
     - Ended
     - Wall time
   * - synthesis, floorplan, grid, placement
     - 15:40
     - 15 min
   * - clock tree
     - 16:05
     - 25 min
   * - global route
     - 16:33
     - 28 min
   * - detailed route (12 threads)
     - 18:53
     - 2 h 20 min
   * - timing ECO, split, finish, GDS, views
     - 19:35
     - 42 min
   * - base sign-off / own checks
     - 19:57 / 20:09
     - 22 min / 12 min
   * - ECO 1 layout / sign-off / checks
     - 19:58 / 20:22 / 20:27
     - 21 min / 24 min / 5 min
   * - ECO 2 layout / sign-off / checks
     - 20:22 / 20:42 / 20:46
     - 24 min / 20 min / 4 min

Memory, total in use every 30 s: 37.0 GB at the peak, in detailed routing,
which ran alone; in the sign-off part, with one sign-off command, an ECO
layout and the own checks side by side, 32.8 GB. Detailed routing went through the same marker counts as base-4
and the clean build of r15 (18,607 after the first iteration, 0 at the
end).

Figures (``python3 scripts/release_table.py`` on this run's build folder):

.. code-block:: text

   | Target | Limit | base | ECO 1 | ECO 2 |
   |---|---|---|---|---|
   | Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS (--release) | SIGNOFF PASS (--release) | SIGNOFF PASS (--release) |
   | Sign-off checks | all pass | 30 passed, 4 N/A | 31 passed, 3 N/A | 31 passed, 3 N/A |
   | Change against the start (sign-off `frozen`) | at most 300 added, 1,000 moved | none | 36 added, 0 moved, 0 resized; 65 nets rerouted | 11 added, 0 moved, 0 resized; 27 nets rerouted |
   | `clk_core` setup slack, func (ps) | >= 0 at 943 ps | +2.8 SS, +136.7 TT, +202.5 FF | +2.7 SS, +136.4 TT, +202.5 FF | +3.4 SS, +139.0 TT, +202.5 FF |
   | Hold slack, func (ps) | >= 0 | +9.8 FF, +15.0 TT, +7.2 SS | +9.7 FF, +14.7 TT, +7.0 SS | +9.6 FF, +17.3 TT, +7.6 SS |
   | Shift mode (ps) | >= 0 | +108.9 setup SS, +9.8 hold FF | +107.5 setup SS, +9.7 hold FF | +106.7 setup SS, +9.6 hold FF |
   | `clk_core` skew, own check (ps) | 30 | 24.9 SS, 29.3 FF | 24.9 SS, 29.3 FF | 24.9 SS, 29.4 FF |
   | Port registers from the mean, own check (ps) | 30 | 10.4 SS, 19.1 FF | 10.5 SS, 19.1 FF | 10.5 SS, 19.1 FF |
   | Clock slew, TT (ps) | 60 | 59.1 | 59.1 | 59.1 |
   | `clk_core` insertion, mean (ps) | recorded | 383.9 SS, 222.2 FF | 383.9 SS, 222.2 FF | 383.9 SS, 222.2 FF |
   | Static IR drop, worst rail | 1.5% | 3.55 mV (0.56%) | 3.55 mV (0.56%) | 3.55 mV (0.56%) |
   | Power on the workload, SS | recorded | 81.1 mW (60.0 SRAMs, 10.4 clock, 1.9 leakage) | 81.1 mW (60.0 SRAMs, 10.4 clock, 1.9 leakage) | 81.2 mW (60.0 SRAMs, 10.4 clock, 1.9 leakage) |
   | Workload bench (worst run) | at most 1,024 cycles, 0 stalls | 1016 cycles a packed line, 0 input stalls | 1016 cycles a packed line, 0 input stalls | 1016 cycles a packed line, 0 input stalls |
   | Bench coverage | 90% | 99.80% lines, 98.88% branches | 99.54% lines, 97.54% branches | 99.54% lines, 97.54% branches |
   | Mutants caught | 85% of 30, 70% of 20 | 100% of 30, 80% of 20 | 100% of 30, 80% of 20 | 100% of 30, 80% of 20 |
   | Cells | about 48,000 | 55,665 synthesized, 73,764 placed | 55,829 synthesized, 73,800 placed | 55,735 synthesized, 73,811 placed |
   | Die area, utilization | 52,150 to 52,160 um2 | 52,155 um2, 51.3% | 52,155 um2, 51.3% | 52,155 um2, 51.3% |
   | Routing, DRC, LVS | clean | routing pass (0 markers), drc pass (0), lvs pass | routing pass (0 markers), drc pass (0), lvs pass | routing pass (0 markers), drc pass (0), lvs pass |
   | SLVT share, own check | at most 28% | 3.7% of 73,764 | 3.7% of 73,800 | 3.7% of 73,811 |
   | Scan shift, own check | 9 chains | 9 chains flush | 9 chains flush | 9 chains flush |
   | Reserved M7 tracks, own check | free | pass (1,674 tracks) | pass (1,674 tracks) | pass (1,674 tracks) |
   | Four-state reset check, own check | no X | pass (424 cycles) | pass (424 cycles) | pass (424 cycles) |

The base's figures equal base-4's (r14) and the clean build's (r15); ECO 1's
and ECO 2's equal those of r16 and r17, except that ECO 1's ``rtl`` now
passes (the ``[[retimed]]`` entry of commit b55b7c7, r16's follow-up).

Resolved port delays
--------------------

After the run, ``make port-delays`` of commit 6538411 and later (with
``FLOW_DIR`` set to this run's folders) wrote each revision's resolved
hand-off SDC for func and shift at SS, TT and FF from these final
databases, and each file's check passed: 22 port groups, worst slack on
clocked paths as under the block's SDC within 0.2 ps, in all 18 runs. The
first version of the script shifted output delays by the wrong arrival and
its check failed at FF by 31.4 ps (the late minus early arrival), and a
version that compared paths from the reset pins failed in shift mode; both
are described in ``scripts/port_delays.tcl``. The arrivals are in
``doc/integration.rst``.

``runs/eco_cells.png`` (``flow/eco_image.py`` on ECO 2's final GDS and DEF
of this run) shows ECO 1's 36 new cells in red and ECO 2's 11 in blue, over
the outlines of all cells, in the box from 169.4, 6.2 to 219.8, 54.7 um.

What was not checked
--------------------

- DRC judges 113 of the die's 561 windows a draw (the command's sample);
  this run drew no others.
- Power and IR drop rest on the SRAMs' typical-only model and count each
  SRAM at 6 mW; they are estimates.
- ``rtl`` is not a full proof: 15, 18 and 15 compare points rest on random
  runs (README, open items).
- The ECO stage's route rounds ended with no pair left on both ECOs (three
  rounds each); that they always converge is not shown.
