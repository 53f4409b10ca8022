Run cts2: clock tree with balanced gate clones
==============================================

The clock-tree script of the commit that adds this record, run on the
placement of run r5 (four quantizers, an RTL state between b440e9a and
872f8ed that was not committed, setup +5.4 ps and hold +14.4 ps after
placement). It was the development run of the tree; base-2's own tree (run
base-2 tree) was built with an earlier version of the script.

Causes found in the first trees
-------------------------------

Nearly every register sits behind a clock gate (13,152 of 13,825). The large
gates drove registers spread over 100 to 200 um, so the tree builder made
their subtrees three or four buffers deep and their clock pins arrived 118 to
201 ps before their registers, which the enable paths lost; subtree means
ranged from 391 to 453 ps. Once the gates were cloned, every clone's subtree
led its registers by a uniform 75 to 80 ps, but the builder's balancing left
the top tree six to eight buffers deep, and SRAM buffers placed at the SRAM
pins hung up to 60 um of wire on upper tree nets.

Fixes
-----

- Each gate's registers are split at the median of their longer side until a
  group has at most 32 registers within 60 um, and each group gets its own
  ``ICGx1`` clone on the same clock, enable and test-enable nets (814 clones
  of 143 gates), then the enable nets are repaired.
- Tree clustering matches the clone groups; clock wires are estimated on M5
  and the tree uses BUFx12.
- Each SRAM gets its own BUFx8 at the nearest tree sink, fed from one of the
  nearest tree nets, chosen for the planned lead.
- Early leaf groups get 22 ps delay steps toward the 90th percentile,
  after legalization (688 delay buffers).
- The tree's 5,050 cells are held FIRM through repair.
- Hold repair runs with ``scan_en`` free, so the shift paths are repaired too.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - cts-1 (first tree)
     - cts2, first try
     - cts2, final
   * - clk_core skew SS / FF (ps)
     - 112.4 / 94.9
     - 75.5 / 50.7
     - 31.8 / 31.2
   * - insertion mean SS / FF (ps)
     - 416.0 / 235.7
     - 449.0 / 255.3
     - 448.0 / 254.9
   * - worst port register from the mean (ps)
     - 51
     - not measured
     - 12.1 SS, 20.8 FF
   * - hold buffers added
     - 12,646
     - 3,246
     - 5,923
   * - hold FF after repair (ps)
     - -52
     - -5.2
     - +14.7
   * - setup SS after repair, WNS / TNS (ps)
     - -177.5 / -342,221
     - -12.9 / -93
     - -1.2 / -6.4

``scripts/clock_report.tcl`` passes the port registers and ``clk_reg`` and
fails the 30 ps skew limit by 1.8 ps. Four SRAMs lead their registers by only
23 to 46 ps. 7,864 of the 8,681 hold cells sit on scan paths (QN to the next
SI), because the chains are stitched by placement and cross between clone
groups; stitching in clock-arrival order would remove most of them.

Global routing with layer adjustments of 0.60, 0.50 and 0.40 on M2 to M4 and
0.10 on M5 and M6 had no overflow, cut M2 demand from 368k to 226k and wire
length from 895 to 840 mm, and after one repair gave setup -7.4 ps and hold
+14.2 ps. Its detailed routing was stopped before it began, because a
detailed route of base-2 was using 35 GB of the machine's 47 GB.
