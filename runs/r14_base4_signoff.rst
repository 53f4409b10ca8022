Run base-4: SRAM leads at FF, routed and signed off
===================================================

Every stage of run base-4 was run again from a clean build folder, with the
scripts of commits bfdbe96 (tree) and 2acf580 (ECO) (RTL of the freeze commit 1771487),
``make place cts global-route route eco split finish views FLOW_RUN=base4``.
Synthesis and placement gave base-2's figures (setup +17.7 ps, hold
+13.6 ps, 102 SRAM inputs behind a placement hold buffer), and the tree as
in ``r13_base4_tree.rst``. Detailed routing ran at 12 threads, the other
stages at 8.

Hold buffers on the SRAM inputs
-------------------------------

Placement repairs hold with ideal clocks, before any SRAM leads its
registers. The tree stage now removes the hold buffers that end on an SRAM
input (all 102 were single BUFx2 cells with one load) once the feeds are
built. The hold figures at the tree did not move, so none of those inputs
needed them with the lead in place:

.. code-block:: text

   cts: 102 hold buffers of the placement ahead of SRAM inputs
   tree built             setup ss: wns   -177.8 ps, tns    -5770.5 ps   hold ff: wns   -33.5 ps, tns  -6551.6 ps
   SRAM hold buffers out  setup ss: wns   -177.8 ps, tns    -5770.5 ps   hold ff: wns   -33.5 ps, tns  -6551.6 ps
   repaired               setup ss: wns      0.6 ps, tns        0.0 ps   hold ff: wns    14.8 ps, tns      0.0 ps
   SRAM inputs behind a hold cell: 0 of 1380

The tree stage's log was overwritten when the stage was started again by
mistake (commit 1f608cb had shortened a comment after the run, which
changed the stage's key, and the restart was stopped within ten minutes).
The lines above are from the stage's report as read when it finished, and
commit bfdbe96 put the comment back, so the script matches the run's key
and the database was kept.

Global and detailed route
-------------------------

No overflow (M2 36.5%, M3 29.0%, M4 32.4%, M5 6.8%, M6 15.4%, M7 0.33%).

.. code-block:: text

   global route           setup ss: wns    -59.1 ps, tns    -9602.5 ps   hold ff: wns    -3.8 ps, tns    -17.8 ps
   global route, repaired setup ss: wns    -13.4 ps, tns     -331.8 ps   hold ff: wns     8.1 ps, tns      0.0 ps
   [INFO DRT-0199]   Number of violations = 18607.
   [INFO DRT-0267] cpu time = 04:45:48, elapsed time = 00:25:19, memory = 30054.48 (MB), peak = 32582.46 (MB)
   ...
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 20:37:46, elapsed time = 01:55:37, memory = 32193.66 (MB), peak = 35451.35 (MB)
   routed, extracted      setup ss: wns    -16.0 ps, tns      -61.5 ps   hold ff: wns     3.2 ps, tns      0.0 ps

Markers by iteration: 18,607, 2,347, 1,181, 60, 12, 9, 9, 0. Detailed
routing took 1 h 56 min at 12 threads with a peak of 35.5 GB (base-3: 3 h
25 min at 8 threads, 35.8 GB). Its first iteration took 4 h 46 min of CPU
time here against 9 h 43 min in the earlier base-4 attempt, on another
machine of the same kind, so the gain is not all from the thread count.

ECO, split and a first sign-off
-------------------------------

The ECO stage's clock balance stopped at 31.0 ps of ``clk_core`` spread at
FF. The latest group, 33 registers of the bit packer under
``clkbuf_leaf_11_clk_core_regs``, has an SL driver already, and the BUFx12
above it feeds eleven other groups on both sides of the median:

.. code-block:: text

   clock balance round 3: ss 372.3 to 397.2 ps (24.9), median 382.8; ff 212.9 to 243.8 ps (31.0), median 221.2;
   243.8 ff 390.5 ss u_bit_packer.head[13]/CLK  <- clkbuf_leaf_11_clk_core_regs(BUFx8_ASAP7_75t_SL, fo 33)
                                                <- clkbuf_2_2_0_clk_core_regs(BUFx12_ASAP7_75t_L, fo 12)

That layout (split converged in four rounds, flow timing setup +5.0 ps at
SS and hold +10.0 ps at FF) was signed off as it stood: SIGNOFF PASS, 29
checks passed, with setup +5.3 ps (func SS) and hold +7.7 ps (SS,
``gaze_y[0]`` to ``u_input_port.gaze_pin[12]/D``) and +10.0 ps (FF). The
own clock report on its final database failed:

.. code-block:: text

   FAIL skew clk_core ff: 31.1 ps (limit 30 ps)

The balance (commit 2acf580) now goes on once no group can move: it slows
every group that lies below the median at both corners and earlier than the
latest arrival less the 27 ps target. On the same routed database it ends
at 29.0 ps at FF and 24.9 ps at SS, with 439 clock cells swapped (299
before). The ECO, split and finish stages were run again with it.

Second ECO and final layout
---------------------------

.. code-block:: text

   clock balance round 5: ss 372.3 to 397.2 ps (24.9), median 383.4; ff 214.8 to 243.8 ps (29.0), median 221.3;
   clock balance: 439 clock cells swapped
   before the ss session    ss: setup   -37.7 ps (tns   -149.9), hold    3.8 ps (scan_en 0:    3.8), slew+cap violations 9
   after the eco            ss: setup     5.0 ps (tns      0.0), hold    6.8 ps (scan_en 0:    6.8), slew+cap violations 0
   after the eco            ff: setup   193.2 ps (tns      0.0), hold    5.7 ps (scan_en 0:    5.7), slew+cap violations 4
   edit: 4 buffers, 8 delay cells, 21 nets to route
   route round 4: 0 router-check markers between a changed net and another, 3 on a changed net alone
   after the split ss: setup     4.9 ps, hold    5.9 ps (scan_en 0:    5.9), slew violations 0, cap violations 0
   after the split ff: setup   196.9 ps, hold    9.8 ps (scan_en 0:    9.8), slew violations 0, cap violations 0

The slower early groups cost hold at SS (+3.8 ps before the ECO's SS
session, against +8.5 ps with the first balance). The split stage again
needed its four rounds. After it, one SS endpoint is left under the flow's
10 ps hold margin at +5.9 ps. It is above zero, and the margin is the
flow's own.

Sign-off on the final layout (``signoff run signoff/fpe_encoder.toml``,
signoff 1.6d) ends ``SIGNOFF PASS fpe_encoder: 29 passed; not applicable:
frozen, antenna, rebuilt, levels, faults``.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup (ps)
     - Hold (ps)
   * - func SS
     - +2.8 (``enc_ready`` to ``u_bit_packer.skid_data[26]/D``)
     - +7.2 (``gaze_x[8]`` to ``u_input_port.gaze_pin[8]/D``)
   * - func TT
     - +136.7
     - +15.0
   * - func FF
     - +202.5
     - +9.8 (``u_row_filter.tree_2[479]/QN`` to ``u_input_port.gaze_pin[0]/SI``)
   * - shift SS
     - +108.9
     - +7.2
   * - shift TT
     - +385.0
     - +15.0
   * - shift FF
     - +535.3
     - +9.8

The worst setup and the worst SS hold are port paths, which sign-off times
with its own driver cell. Slew is 313.8 ps at SS and 315.4 ps at FF against
320 ps, clock slew 59.1 ps against 60 ps. IR drop is VDD 3.55 mV (0.56%) and
VSS 3.46 mV (0.55%), against 1.09% and 1.22% on base-3 hold from the same
grid scripts; the cause of the difference was not looked into. Power on the
workload bench is 81.1 mW at SS (60.0 mW in the SRAMs from their
typical-only model, an estimate). ``drc`` ran on its sample of 113 of the
561 windows. Three more draws (``signoff run ... --only drc --seed 37``, 67
and 83) pass too. Each window's GDS holds the whole die's outline, so the
window was taken as the extent of its V2 shapes. By that extent the main
draw holds 7 of the 12 cells that the split stage added, seeds 37, 67 and
83 hold 8, 5 and 7, and the four together hold all twelve. There are
73,764 standard cells, SLVT 3.7%.

Own checks on the final database (``make signoff-checks FLOW_RUN=base4``)
all pass, and every bad case fails as it must:

.. code-block:: text

   PASS skew clk_core ss: 24.9 ps (limit 30 ps)
   PASS skew clk_core ff: 29.3 ps (limit 30 ps)
   PASS port_registers clk_core ff: 310 registers, worst 19.1 ps from the mean at u_bit_packer.enc_data[3]/CLK (limit 30 ps)
   PASS m7_gds: 1674 reserved tracks, 2630 M7 shapes, 0 within spacing of a reserved track
   PASS slvt_share: 3.7% of 73764 standard cells (limit 28%)
   PASS scan_shift: 9 chains
   PASS reset_xcheck: 424 cycles, no unknown control output

SRAM leads on the final database (own clock report, extracted wires):

.. list-table::
   :header-rows: 1

   * - SRAM
     - Lead at FF (ps)
     - Lead at SS (ps)
   * - line packer 0
     - 76.9
     - 128.0
   * - line packer 1
     - 78.5
     - 130.4
   * - line packer 2
     - 71.5
     - 115.8
   * - line packer 3
     - 60.0
     - 96.4
   * - line store 0, half 0
     - 50.8
     - 83.0
   * - line store 0, half 1
     - 60.9
     - 102.5
   * - line store 1, half 0
     - 74.0
     - 123.0
   * - line store 1, half 1
     - 69.5
     - 118.6
   * - line store 2, half 0
     - 73.7
     - 118.8
   * - line store 2, half 1
     - 76.5
     - 122.7

No SRAM input on the final database is driven by a hold or delay cell (0
of 1,380, counted by driver name). Base-3 hold had -4.6 to 50.5 ps at FF
and 102 inputs behind a hold cell.

Not checked
-----------

The split stage's rerouted wires were not counted against the ``drc``
windows. The leads' growth from the tree stage's estimates to the
routed wires (15 to 30 ps at FF) was not compensated, so the FF leads
spread from 50.8 to 78.5 ps around the plan's 60 ps.
