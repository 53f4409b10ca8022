Release 1.1: the three mended revisions from a clean checkout
==============================================================

Commit 7323522, whose RTL carries the register port's reset mend (452435f)
and whose flow holds the split stage's skew and setup steps (e26f4b1,
84a6e5a), ran ``make signoff SIGNOFF_FLAGS=--release`` from a fresh clone
with an empty build folder (a link to a folder of its own under
``/var/cache``) and the lock folder beside it, in the background, with no
stage run by hand: every base stage from synthesis to the views, then
``scripts/signoff_all.sh``, which signs off the base, builds ECO 1 on the
base's final database and ECO 2 on ECO 1's, signs off each with the release
bars, and runs each revision's own final-layout checks. One sign-off
command ran at a time; the ECO layouts and the own checks ran beside them.
No view was copied into the clone.

Result: exit status 0 after 15,358 s, 4 h 16 min (22:08 to 02:24), every
part passed.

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

Each sign-off was a ``signoff run --release``, and ``lock`` passed in each.
``rebuilt`` passed in each, and compared the committed views of commit
516b92b (written from run base-11) with the ones this run built: the
abstract and the SS, TT and FF timing models of all three revisions are
byte-equal to the committed files (``cmp`` on each of the twelve). ``record``
passed in each against ``runs/signoff.csv`` of base-11. The base's bad cases
all failed their own checks as they must.

Stage times (file times of the checkpoints and part logs; the ECO layouts
ran beside the base's and ECO 1's sign-off):

.. list-table::
   :header-rows: 1

   * - Part
     - Ended
     - Wall time
   * - synthesis (35 s), floorplan, grid, placement
     - 22:14
     - 6 min
   * - clock tree and its repair
     - 22:31
     - 17 min
   * - global route
     - 22:41
     - 10 min
   * - detailed route (12 threads)
     - 00:43
     - 2 h 2 min
   * - timing ECO, split, finish, GDS, views
     - 01:16
     - 33 min
   * - base sign-off / own checks
     - 01:35 / 01:45
     - 19 min / 10 min
   * - ECO 1 layout / sign-off / checks
     - 01:36 / 01:55 / 01:59
     - 20 min / 18 min / 4 min
   * - ECO 2 layout / sign-off / checks
     - 02:02 / 02:20 / 02:24
     - 26 min / 18 min / 4 min

Detailed routing reported a peak of 35.1 GB and went through the same
marker counts as base-9 (r21): 20,495 after the first iteration, 2,502,
1,454, 41, 4, 4, and 0 at the end. The split stage made the same changes as
in base-11 (r23): ``clkbuf_leaf_25_clk_core_regs`` and one bit-packer clone
driver resized to BUFx12f (spread at FF 32.0 to 28.3 to 27.1 ps), and nine
setup swaps at SS (setup -12.6 to +5.1 ps). ECO 1's stage routed in three
rounds and ECO 2's in five, as in base-11.

Figures (``python3 scripts/release_table.py`` on this run's build folder):

.. code-block:: text

   | Target | Limit | base | ECO 1 | ECO 2 |
   |---|---|---|---|---|
   | Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS (--release) | SIGNOFF PASS (--release) | SIGNOFF PASS (--release) |
   | Sign-off checks | all pass | 30 passed, 4 N/A | 31 passed, 3 N/A | 31 passed, 3 N/A |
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

Every figure equals base-11's (r23). The only differences in the table are
the verdict's ``--release`` and the check counts: ``record``, N/A in
base-11 because that run recorded its figures, passes here.

Resolved port delays
--------------------

After the run, ``make port-delays`` with ``FLOW_RUN`` = ``base``, ``eco1``
and ``eco2`` on this build (commit 7323522's scripts) wrote each revision's
resolved hand-off SDC for func and shift at SS, TT and FF from these final
databases, and all 18 checks passed (22 port groups, worst slack as under
the block's SDC within 0.2 ps). The func-mode reference arrivals of all
three revisions equal the ones in ``doc/integration.rst``, which came from
base-11's final databases. Whether the final databases of the two runs are
equal was not compared.

What was not run or checked
---------------------------

- DRC judges 113 of the die's 561 windows a draw (the command's sample);
  this run drew no others.
- Power and IR drop rest on the SRAMs' typical-only model, at 3 mW a SRAM;
  they are estimates.
- ``rtl`` is not a full proof: a few compare points of each revision rest
  on random runs (README, open items).
- The ECO stage's route rounds ended with no pair left (three rounds on
  ECO 1, five on ECO 2); that they always converge is not shown.
