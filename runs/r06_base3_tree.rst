Run base-3 tree: leaf groups that stop at a branching buffer
============================================================

The clock-tree script of commit 81f5660 on the placement of base-2 (commit
1771487, unchanged RTL) gave 69.0 ps of ``clk_core`` skew at SS, the same as
base-2's own tree, while the development run cts2 had reached 31.8 ps on
another placement. Its arrivals had a tight body and a separate tail:

.. code-block:: text

   cts: balancing round 1, clk_core at ss from 357.9 to 432.3 ps, target 417.6 ps
   cts: balancing round 2, clk_core at ss from 395.5 to 457.7 ps, target 417.6 ps
   cts: balancing round 3, clk_core at ss from 403.7 to 473.8 ps, target 417.6 ps

The 190 late registers (450 to 474 ps) were all below six leaf buffers of the
free registers' tree, under one buffer ``clkbuf_2_0_0_clk_core_regs``. That
buffer also drove a few registers directly. The balancing grouped those
registers by their driver's input pin, found them early, and put three delay
buffers in front of ``clkbuf_2_0_0``, which delayed the six leaves as well.
The leaves were not early, so nothing brought them back.

Fix
---

A leaf buffer is a group only when its net feeds registers alone. A register
on a net that also feeds buffers or gates gets its delay at its own clock pin.
The same script, run again on the same placement, gave:

.. list-table::
   :header-rows: 1

   * - Figure
     - base-2 tree (script of 81f5660)
     - base-3 tree (this commit)
   * - clk_core skew SS / FF (ps)
     - 69.0 / 48.0
     - 27.1 / 26.2
   * - insertion mean SS / FF (ps)
     - 415.8 / 235.4
     - 415.1 / 234.9
   * - worst port register from the mean, SS / FF (ps)
     - 58.2 (SS)
     - 8.4 / 14.6
   * - clk_reg skew SS / FF (ps)
     - 11.0 / 4.0
     - 11.0 / 4.0
   * - hold buffers added
     - 40
     - 6,535
   * - setup SS / hold FF after repair (ps)
     - +0.5 / +12.5
     - +0.5 / +14.8
   * - standard cells, SLVT share
     - not measured
     - 73,578, 2.5%

``make clock-report vt-share CHECK_STAGE=6_cts`` passes every line (placement
estimates for the wires). SRAM leads are 14.9 to 68.9 ps against the planned
60 ps (smallest on ``u_line_packer.g_sram[3]``). They are measured before
timing repair and were not tuned further.

Hold buffers
------------

The earlier run inserted 40 hold buffers, this one 6,535, from nearly the
same count of endpoints below the 15 ps margin (7,610 and 7,664). Why the
earlier repair stopped was not found. Both final lines are timed with
``scan_en`` held at 0, so they do not show the shift paths, which repair
sees with ``scan_en`` free. On the same tree, 7,228 of the 7,695 pins at
the ends of the hold-cell chains are scan inputs (SI). Whether stitching the
chains in clock-arrival order would remove them was not measured.
