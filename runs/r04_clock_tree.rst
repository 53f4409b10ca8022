Run base-2 clock tree and global route
======================================

``make cts route FLOW_RUN=base`` on the placement of run base-2 (commit
1771487), with the clock-tree script as it stood at 02:33 (after the first
clock-gate cloning, before the later balancing changes). 8 threads.

Clock tree
----------

Each clock gate was cloned into gates placed with clusters of its flops
before the tree was built (``cts: 668 clones of 135 clock gates``), so a gate
sits near its flops and its enable path no longer loses the depth of a whole
subtree. The SRAM clock pins hang on their own leaves.

::

    gates cloned           setup ss: wns    -24.6 ps, tns      -94.2 ps   hold ff: wns    13.6 ps
    tree built             setup ss: wns   -179.7 ps, tns    -5633.4 ps   hold ff: wns   -61.9 ps, tns  -9121.3 ps
    repaired               setup ss: wns      0.5 ps, tns        0.0 ps   hold ff: wns    12.5 ps

.. list-table::
   :header-rows: 1

   * - Clock, corner
     - Mean insertion (ps)
     - Skew (ps)
     - Worst port register from the mean (ps)
   * - clk_core SS
     - 415.8
     - 69.0
     - 58.2 (``u_input_port.gaze_pin[26]``)
   * - clk_core FF
     - 235.4
     - 48.0
     - 39.4
   * - clk_reg SS
     - 152.3
     - 11.0
     - 5.6
   * - clk_reg FF
     - 85.5
     - 4.0
     - 2.1

Against the first tree (run cts-1: 112 ps skew, 12,646 hold buffers, -52.6
ps hold left) the cloned gates cut the skew by a third and left no hold
miss after repair. ``scripts/clock_report.tcl`` still fails the 30 ps skew
and port-register limits on ``clk_core``. The SRAM clock pins led their
registers by 15 to 69 ps, so two pack-buffer SRAMs are short of the planned
60 ps.

Global route
------------

No overflow (18.5% of the routing resources used). Timing with global-route
parasitics:

::

    global route           setup ss: wns    -59.8 ps, tns    -8993.8 ps   hold ff: wns    -5.4 ps, tns    -57.3 ps
    global route, repaired setup ss: wns     -0.6 ps, tns       -0.6 ps   hold ff: wns   -34.4 ps, tns    -34.4 ps

Detailed routing then started. Its first pass used about 28 GB and took about
45 minutes at 8 threads, and ended with 18,683 markers::

    [INFO DRT-0199]   Number of violations = 18683.
    [INFO DRT-0195] Start 1st optimization iteration.
        Completing 40% with 13560 violations.

The second pass was at 40% (13,560 markers, about 35 GB) when the run was
ended unfinished, so this run gives no DRC count, extraction or GDS. A second routing run beside it would not have fitted in
memory, so detailed routes must run one at a time on this machine.

Next
----

The later version of the clock-tree script balanced the same design class to
about 32 ps (on an older placement). The tree of base-2 is to be rebuilt with
it, and the port registers on the west and east edges balanced to the mean.
