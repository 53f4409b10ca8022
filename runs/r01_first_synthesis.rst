Run base-1: first synthesis and placement
=========================================

The first run of the whole design, on the integrated RTL of commit b7964cf
(the working tree was read about ten minutes after that commit, while the
back-end fixes of b440e9a were being made, so some of them may already have
been in it). Four quantizers, and the flow scripts in their first form.

Cell count
----------

.. list-table::
   :header-rows: 1

   * - Kind
     - Cells
     - Area (um2)
   * - logic
     - 64,784
     - 6,765.8
   * - flops
     - 13,947
     - 4,067.3
   * - clock gates
     - 136
     - 35.7
   * - SRAMs
     - 10
     - 14,044.8
   * - total
     - 78,877
     - 24,913.6

That is 1.64 times the planned 48,000 cells. The front end alone was about
29,700 cells, most of it the 30 multipliers, and the back end about 38,400
with four quantizers. This count set ``NUM_QUANTIZERS`` to 2 (commit
1771487), the value that comes nearest the plan.

Timing after placement
----------------------

The core came out at 335.232 x 167.940 um for 46.56% utilization. Repair at
SS started from::

    [INFO RSZ-0094] Found 6122 endpoints with setup violations.
       0* | ... | -417.642 | -69051.1 | -643758.0 | 6122 | u_rate_controller.pack_code\[63\]/D

and ended at ``setup ss: worst slack -132.7 ps, tns -265028.5 ps`` with hold
at FF +8.8 ps. The failing endpoints, by unit:

.. list-table::
   :header-rows: 1

   * - Unit
     - Endpoints
     - Worst (ps)
   * - line packer
     - 2,839
     - -109.5
   * - bit packer
     - 1,215
     - -132.7
   * - rate controller
     - 301
     - -131.5
   * - quantizers (four)
     - 791
     - -132.5
   * - row filter
     - 100
     - -131.8
   * - column filter
     - 30
     - -89.3
   * - register file, line store
     - 2
     - -62.5

Diagnosis
---------

Reading the worst path of each unit gave four causes:

- The row and column passes ended each stage in a ripple carry chain of
  ten MAJ cells (ABC maps adders to ripple chains when its own model says the
  stage has time), followed by rounding and clamping.
- The bit packer's 320-bit merge shifter was driven by one copy of its shift
  amount (677 loads), and the quantizers' step register fanned out through a
  chain of six buffers.
- The packer's 26-entry write queue decoded its write pointer in the same
  cycle as the pixel packing, so the entry enables arrived at 979 ps.
- The synchronous core reset reached every unit from the synchronizer
  through a chain of five BUFx5 (about 130 ps each).

Fix
---

The back end was re-pipelined within its stage table (commit b440e9a): a
copy of the step per lane, one-hot segment assembly, a merge shift split by
output word with its own position copies. The filters got radix-4 digit
rows, an arrival-ordered carry-save tree and a final carry-select add in a
stage of its own; the packer queue a push register and one-hot pointers;
each front-end unit a local reset flop (commit 872f8ed). The placement runs
r2 to r6 followed these changes while they were being made, on RTL states
that were not committed: setup went -12.1, -10.9, +40.9, +5.4 and +1.8 ps.
The base run of the committed RTL is recorded in the table.
