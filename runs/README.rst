====
Runs
====

Every run of the flow that decided something, with the commit whose RTL and
scripts it ran. Slack is at SS (setup) and FF (hold) in func mode, with 30 ps
setup and 10 ps hold uncertainty, 5% derates on cells and nets and 10% on the
SRAMs. Before the clock tree, clocks are ideal and parasitics are placement
estimates. Figures that rest on the SRAMs' typical-only view are estimates.
Area is standard-cell area after the stage, taps included, SRAMs excluded
(14,044.8 um2). Overflow is the global router's, counted where the stage ran
it.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - Cells (synthesis)
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - base-1
     - b7964cf (see record)
     - placement
     - 78,877
     - -132.7
     - -265,029
     - +8.8
     - not run
     - not run
     - 13,455
     - r01_first_synthesis.rst
   * - r2 to r6
     - not committed
     - placement
     - 68,961 to 65,840
     - -12.1 to +1.8
     - -191 to 0
     - +8.1 to +14.5
     - 0
     - not run
     - 11,938 to 12,337
     - r01_first_synthesis.rst
   * - cts-1
     - not committed
     - global route
     - 78,877
     - -329.3
     - -650,722
     - -126.6
     - 0
     - not run
     - not measured
     - r02_first_clock_tree.rst
   * - base-2
     - 1771487
     - placement
     - 55,675
     - +17.7
     - 0
     - +13.6
     - 0
     - not run
     - 10,200
     - r03_placement.rst
   * - base-2 tree
     - 1771487, tree and route scripts not committed
     - detailed route, second pass (ended unfinished)
     - 55,675
     - -0.6
     - -0.6
     - -34.4
     - 0
     - not finished
     - not measured
     - r04_clock_tree.rst
   * - cts2
     - not committed RTL (as r5); tree script of the record's commit
     - global route
     - 66,909
     - -7.4
     - -55.4
     - +14.2
     - 0
     - not run
     - not measured
     - r05_clock_tree_balance.rst

   * - base-3 tree
     - 9ab12ce (RTL and placement of base-2)
     - clock tree
     - 55,675
     - +0.5
     - 0
     - +14.8
     - not run
     - not run
     - not measured
     - r06_base3_tree.rst

   * - base-3 route
     - cdd520d (RTL of 1771487, base-3 tree)
     - final GDS, no ECO (FLOW_ECO=0)
     - 55,675
     - -36.8
     - -126.0
     - +0.2
     - 0
     - 0 router markers
     - not measured
     - r07_base3_route.rst, r08_base3_signoff.rst

   * - base-3 ECO
     - 6c443c4 (RTL of 1771487, base-3 route)
     - ECO by threshold swaps, grid stack rework, final GDS, views
     - 55,675
     - +5.0
     - 0
     - +2.8
     - 0
     - 0 router markers (no routing changed); sign-off drc passes on four draws of 113 windows
     - not measured
     - r09_base3_eco.rst

   * - base-3 split
     - 7de67aa (RTL of 1771487, base-3 ECO)
     - split of the slew net (4 buffers, 8 nets routed around held wires), final GDS, views; SIGNOFF PASS
     - 55,675
     - +5.0
     - 0
     - +2.8
     - 0 (changed nets only)
     - 0 router markers; sign-off drc and routing pass (drc on sampled windows, see record)
     - not measured
     - r10_base3_split.rst
   * - base-3 hold
     - aa84821 (RTL of 1771487, base-3 ECO)
     - split stage with 8 delay cells for a 10 ps hold margin (31 nets routed around held wires, four rounds), final GDS, views; SIGNOFF PASS
     - 55,675
     - +5.0
     - 0
     - +10.6
     - 0 (changed nets only)
     - 0 router markers on the changed nets; sign-off drc and routing pass (drc on sampled windows, see record)
     - not measured
     - r11_base3_hold.rst
   * - base-3 feed trial
     - 3ad83c3 (base-3 ECO database)
     - trial of a driver and delay cells at each SRAM clock pin, timed on the extracted wires; not kept
     - 55,675
     - not changed
     - not changed
     - not changed
     - not run
     - not run
     - not measured
     - r12_sram_feed_trial.rst
   * - base-4
     - 744596b, f2d7317 (RTL of 1771487, placement of base-2)
     - global route (tree with SRAM feeds set at FF); detailed route stopped in its second iteration
     - 55,675
     - 0.0
     - 0
     - +9.7
     - 0
     - not run
     - not measured
     - r13_base4_tree.rst
   * - base-4 first ECO
     - bfdbe96 (RTL of 1771487, placement rebuilt, equal to base-2's)
     - final GDS and sign-off (SIGNOFF PASS; own clock report fails, 31.1 ps at FF)
     - 55,675
     - +5.3
     - 0
     - +10.0
     - 0
     - 0 router markers
     - 11,678
     - r14_base4_signoff.rst
   * - base-4
     - 2acf580 (RTL of 1771487, routed database of base-4 first ECO)
     - final GDS, views and sign-off (SIGNOFF PASS, every own check passes)
     - 55,675
     - +2.8
     - 0
     - +9.8
     - 0
     - 0 router markers
     - 11,678
     - r14_base4_signoff.rst
   * - base clean build
     - 86cbcc1 (RTL of 1771487), fresh clone, ``make signoff``
     - final GDS, views and sign-off (SIGNOFF PASS, every own check and bad case passes); every figure equals base-4's
     - 55,675
     - +2.8
     - 0
     - +9.8
     - 0
     - 0 router markers
     - 11,678
     - r15_base_closure.rst
   * - trial
     - a14c90a and d6ac4e0 (base-4's final database)
     - three scan flops on ECO 2's leaves, routed in six rounds; skew, port registers and clock slew unchanged
     - 
     - +4.8 (flow)
     - 0
     - +9.6 (flow)
     - 0
     - 2 pairs left to the router's check
     - not measured
     - r15_base_closure.rst
   * - eco1
     - b681db4 (patched RTL of eco/eco1.patch, base-4's final database)
     - final GDS, views and sign-off (29 passed, rtl open)
     - 55,829
     - +2.7
     - 0
     - +9.7
     - 0
     - 0 router markers
     - 11,683
     - r16_eco1.rst
   * - eco2
     - bc6d1d1 (eco1 and eco2 patches, eco1's final database)
     - final GDS, views and sign-off (SIGNOFF PASS, every own check passes)
     - 55,735
     - +3.4
     - 0
     - +9.6
     - 0
     - 0 router markers
     - 11,684
     - r17_eco2.rst
   * - release 1.0 (base, eco1, eco2)
     - 686aedc, fresh clone, ``make signoff SIGNOFF_FLAGS=--release``
     - all three revisions to GDS and views, each SIGNOFF PASS with the release bars, every own check passing
     - 55,665 / 55,829 / 55,735
     - +2.8 / +2.7 / +3.4
     - 0
     - +9.8 / +9.7 / +9.6
     - 0
     - 0 router markers
     - 11,678 (base)
     - r18_release.rst
   * - base-5a
     - scan order by leaf net (not committed), margins of dbf4e60
     - tree stage
     - 55,665
     - not read
     - not read
     - not read
     - not run
     - not run
     - not read
     - r19_scan_hold.rst
   * - base-5b
     - dbf4e60
     - global route
     - 55,665
     - -1.0
     - not read
     - +4.8
     - 0
     - not run
     - not read
     - r19_scan_hold.rst
   * - base-5
     - 06ff1d5 to 019d361
     - split stage (route rounds not converging when the machine was replaced)
     - 55,665
     - -0.9 at global route; -15.1 routed, +5.3 after the timing ECO
     - -1.5 at global route; -69.7 routed
     - +5.0 at global route; -0.4 at FF after the timing ECO
     - 0
     - 0 router markers
     - not read
     - r19_scan_hold.rst
   * - base-6
     - 612fcdb
     - detailed route (see record)
     - 55,665
     - -0.9 at global route
     - -1.7 at global route
     - +5.0 at global route
     - 0
     - see record
     - not read
     - r19_scan_hold.rst
   * - base-7
     - f584442
     - sign-off (SIGNOFF FAIL: crossings, slack, clocks, rebuilt)
     - 55,623
     - -16.2
     - -27.1
     - +1.4
     - 0
     - 0
     - 10,914
     - r20_reset_reach.rst
   * - base-8
     - 4fbd4cf
     - detailed route (stopped)
     - see record
     - -0.6 at global route
     - -1.3 at global route
     - -39.0 at global route
     - 0
     - not run
     - not read
     - r20_reset_reach.rst
   * - r21 trials (4)
     - a3df27a and three not committed
     - global route, from base-8's placement
     - see record
     - -1.2 to -1.9 after repair, where it ran
     - see record
     - +5.2 (kept) to -30.6
     - 0, or not converged
     - not run
     - not read
     - r21_tree_reach.rst
   * - base-9
     - a3df27a
     - sign-off (SIGNOFF FAIL: clocks, rebuilt)
     - 55,784
     - +0.04
     - 0
     - +2.5
     - 0
     - 0
     - 10,974
     - r21_tree_reach.rst
   * - base-10
     - 74ed6b4 (base-9's stages to the timing ECO)
     - sign-off of base, ECO 1 and ECO 2 (SIGNOFF PASS each)
     - 55,784
     - +1.2
     - 0
     - +2.5
     - 0
     - 0
     - 10,975
     - r22_clock_slew.rst
   * - base-11
     - 84a6e5a (base-9's stages to the timing ECO)
     - sign-off of base, ECO 1 and ECO 2 (SIGNOFF PASS each)
     - 55,784
     - +5.1
     - 0
     - +2.5
     - 0
     - 0
     - 10,975
     - r23_skew.rst
   * - release 1.1 (base, eco1, eco2)
     - 7323522, fresh clone, ``make signoff SIGNOFF_FLAGS=--release``
     - all three revisions to GDS and views, each SIGNOFF PASS with the release bars, every own check passing
     - 55,784 / 55,615 / 55,724
     - +5.1 / +5.0 / +5.0
     - 0
     - +2.5 / +2.5 / +2.5
     - 0
     - 0 router markers
     - 10,975 (base)
     - r24_release.rst

RTL freeze
----------

The RTL was frozen at commit 1771487, whose RTL every run from base-2 to
base-6 uses. Base-7 uses the register-port change of f584442, and base-8
and base-9 to base-11 and release 1.1 that of 452435f (r20 to r24).
With the tree of commit 81f5660's script on the base-2 placement, its
netlist passes the sign-off command's
``size``, ``structure``, ``equiv``, ``rtl``, ``crossings`` and ``gatesim``,
and CI runs the bench, coverage (99.8% of lines, 98.9% of branches) and
mutants (30 of 30, 16 of 20). At 46% utilization the outline is a core of
317.952 x 159.030 um in a die of 321.408 x 162.270 um (52,155 um2).

Run base-3 route is the first to finish detailed routing (0 router markers)
and reach a GDS. Run base-3 ECO takes its routed database through the ECO
stage of threshold swaps and the grid stack rework; sign-off on it ends
SIGNOFF OPEN with only slew open (r09). Run base-3 split splits that net on
the routed database, and sign-off on its layout ends SIGNOFF PASS (r10). Run
base-3 hold adds delay cells where hold was under 10 ps, and sign-off on its
layout ends SIGNOFF PASS with hold at +10.6 ps or more (r11). A trial on base-3's ECO
database showed that the SRAM clock leads cannot be mended near the pins
(r12), and run base-4 builds the tree again with the SRAM leads set at FF;
it reached global route in r13, and in r14 it was run again from a clean
build folder with the placement's hold buffers taken off the SRAM inputs,
routed, and signed off (SIGNOFF PASS); its layout is the signed-off one. ``base_place.png`` is the placed layout of base-2, drawn by
``flow/place_image.py`` and reduced to 640 pixels: SRAMs in grey, the soft
blockages over the channels in yellow, standard cells in blue and green.

``base7_units.png`` and ``base11_units.png`` are the final layouts of base-7
and base-11 with their placed cells coloured by unit and the SRAMs outlined
and named, drawn by ``flow/unit_image.py`` (``make unit-image``).

``base4_route.png`` is the routed layout of base-4 and ``base_route.png``
that of base-3 route, both drawn by ``flow/route_image.py`` (M3 to M7).
