Run base-3 route: first detailed route, fill and GDS
====================================================

Scripts of commit cdd520d on the base-3 tree (RTL of the freeze commit
1771487, placement of base-2), 8 threads, ``make route finish FLOW_RUN=base
FLOW_ECO=0``: the routed database goes to fill and GDS without the ECO stage,
for a first whole sign-off run.

The figures below were read from the run's reports (``route_timing.txt``,
``route_summary.txt``, the router's log) when it finished. The build folder
that held them was lost with the machine before they were committed, so the
tool's own lines are not quoted from that run. The flow was run again from
the committed scripts (commit 4256347, whose placement, tree and route scripts
equal cdd520d's) at the same 8 threads, and repeated it step for step:

.. code-block:: text

   setup ss: worst slack 17.7 ps, tns 0.0 ps          (placement)
   repaired (tree stage)  setup ss: wns      0.5 ps   hold ff: wns    14.8 ps
   global route           setup ss: wns    -58.3 ps, tns   -11646.3 ps   hold ff: wns    -5.4 ps
   global route, repaired setup ss: wns    -28.0 ps, tns     -138.9 ps   hold ff: wns    14.8 ps
   [INFO DRT-0199]   Number of violations = 18688.
   [INFO DRT-0199]   Number of violations = 2195.
   [INFO DRT-0199]   Number of violations = 1184.
   [INFO DRT-0199]   Number of violations = 50.
   [INFO DRT-0199]   Number of violations = 6.
   [INFO DRT-0199]   Number of violations = 5.
   [INFO DRT-0199]   Number of violations = 5.

   [INFO DRT-0199]   Number of violations = 0.
   routed, extracted      setup ss: wns    -36.8 ps, tns     -126.0 ps   hold ff: wns     0.2 ps, tns      0.0 ps
   router markers: 0

The repeated detailed route took from 17:15 to 22:16 at 8 threads, with
33.6 GB at its last iterations, which is longer than the first run's
3 h 25 min although its result is the same.

Global and detailed route
-------------------------

Global routing ended with no overflow. Use by layer: M2 36.9%, M3 29.0%,
M4 32.2%, M5 6.7%, M6 15.6%, M7 0.39% (M7 keeps every third track free).

.. list-table::
   :header-rows: 1

   * - Step
     - Setup WNS at SS (ps)
     - Setup TNS at SS (ps)
     - Hold WNS at FF (ps)
   * - global route
     - -58.3
     - -11,646
     - -5.4
   * - global route, after one repair
     - -28.0
     - -138.9
     - +14.8
   * - routed, extracted
     - -36.8
     - -126.0
     - +0.2

Detailed routing took 3 h 25 min at 8 threads with a peak of 35.8 GB. Its
markers by iteration: 18,688, 2,195, 1,184, 50, 6, 5, 5, 0. It ended with
0 markers; ``check_antennas`` found 0 (ASAP7's technology LEF has no antenna
rules, so that count judges nothing).

The worst setup paths after extraction all start at the compressor's first
quantizer fit register and end in the rate controller's pack code:

.. code-block:: text

   u_block_compressor.g_candidate[0].u_quantizer.g_fit_copy[8].fit_copy
     -> u_rate_controller.pack_code[140]   -36.8 ps
     -> u_rate_controller.pack_code[151]   -27.7 ps
     -> u_rate_controller.pack_code[142]   -17.0 ps
     -> u_rate_controller.pack_code[149]   -12.2 ps
   reg_addr[8] -> (register file)           -9.4 ps

Setup lost 8.8 ps from the repaired global route to extraction. These paths
are what the ECO stage (``flow/eco.tcl``) is for; it was not run here.

Finish
------

``flow/finish.tcl`` filled every row with no gap (fillers of all six
flavours; the R flavour alone left DPL-0050 gaps in an earlier try) and wrote
the final database, DEF, netlist, SPEF and GDS. The GDS holds 865,660 vias and
272 labelled ports.

Own checks on the final database (``CHECK_STAGE=8_final``)
----------------------------------------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``m7-tracks``
     - PASS: no shape within spacing of the 1,674 reserved tracks, 2,673 M7 shapes
   * - ``vt-share``
     - PASS: SLVT 3.4% of 73,903 cells (RVT 63,058, LVT 8,363, SLVT 2,482)
   * - ``check-final-floorplan``
     - PASS: utilization, pins, reserved M7 and power layers, taps, 8 + 1
       scan chains through 12,982 flops

``clock-report``, ``scan-shift`` and ``reset-xcheck`` on the final database,
the hand-off views and a whole sign-off run were started but did not finish
before the machine was lost. One line of the sign-off run was read: the
``antenna`` check passed, so its pending row has to go.

``base_route.png`` is the routed layout drawn by ``flow/route_image.py``
(M3 to M7, 800 pixels wide).
