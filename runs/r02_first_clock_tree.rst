Run cts-1: first clock tree and global route
=============================================

``flow/cts.tcl`` and ``flow/route.tcl`` in their first form, on the placed
database of run base-1 (first synthesis, four quantizers, about 110,000
instances after the tree). The scripts were not committed yet. The run was
stopped during the setup repair after global routing, because the placement
it started from had been replaced by the re-pipelined RTL.

What the tool reported
----------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
     - Hold TNS (ps)
   * - placed, ideal clocks
     - -132.7
     - -265,029
     - +8.8
     - 0
   * - tree built, before repair
     - -430.2
     - -668,978
     - -88.8
     - -23,955
   * - after repair
     - -177.5
     - -342,221
     - -52.6
     - -827
   * - global route, before repair
     - -329.3
     - -650,722
     - -126.6
     - -20,924

``clk_core`` skew was 112.4 ps at SS and 94.9 ps at FF, against 30 ps, with a
mean insertion delay of 416 ps at SS (379 to 491 ps). The worst port register
was 51.4 ps from the mean. 8,643 endpoints failed hold after the tree, and
repair added 12,646 hold buffers and still left -52.6 ps (RSZ-0064). The SRAM
clock pins led their registers by 22 to 61 ps instead of 60. ``clk_reg``
skew was 16.3 ps. Global routing had no overflow, 895 mm of wire and 944,000
vias.

Diagnosis
---------

The worst setup endpoints after the tree were clock-gate enables. A gate that
drives a large bank sits at the top of its own subtree, so its clock pin
arrives 200 to 300 ps before its flops (``report_clock_skew`` showed 326 ps
between ``queue_count[3]`` and the ``u_write_gate`` clock pin), and its
enable path loses that time. The tree builder balanced gated against free
branches coarsely, which gave most of the skew, and the skew gave the hold
misses. The builder also stopped with CTS-0118 on its LVT dummy loads, so the
tree was built without them. Several SRAMs shared one leaf net.

Next
----

Clone each large clock gate into gates placed with clusters of their flops,
give the SRAMs their own leaves with the planned lead, and build the tree
again on the base-2 placement before routing in detail.
