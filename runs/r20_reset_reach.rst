Register-port resets at an access edge, the throughput figure, and run base-7
=============================================================================

Release 1.0's register port could acknowledge a read with the previous
read's data, or repeat the previous access, when a reset arrived inside the
capture window of the edge that performed or took the access. This record
gives the cause, the fix and the check that finds it, the bench's new
throughput figure, and the layout of the changed RTL (run base-7).

Cause
-----

Both resets are asserted asynchronously by their synchronizers
(``fpe_reset_sync``) and used as synchronous resets. In release 1.0
``access`` in ``fpe_reg_port`` held ``!rst`` and ``start`` held ``!rst_reg``,
and the register file's ``write`` held ``!rst``. Each fed, through different
logic and wires, a register that keeps its state through that reset and a
clock-gate enable of registers that do too: ``ack_level`` and the enable of
``u_read_gate`` (clocking ``rdata_hold``), ``req_level`` and the enable of
``u_hold_gate`` (clocking the address, write-data and write-enable holding
registers), ``control_write`` and the enable of ``u_stage_gate`` (clocking
the write data). At an edge where the reset arrives inside the window, one of
a pair can take the reset and the other not: ``ack_level`` rises while
``rdata_hold`` keeps the previous read's word, or ``req_level`` rises while the
holding registers keep the previous request. Zero-delay simulation cannot
show this, and the SDC's maximum delay on the reset ports bounds the wire, not
the window.

The new check (below) on release 1.0's RTL, grouped by register:

.. code-block:: text

   reset_reach: reset of the clk_core domain: 12982 flops, 135 reset registers, 12453 registers that carry state across it
   reset_reach: reset of the clk_reg domain: 12982 flops, 23 reset registers, 12880 registers that carry state across it
        32 clk_reg: survivor acc_wdata: reset reaches enable of u_reg_port.u_hold_gate.u_icg
        16 clk_reg: survivor acc_addr: reset reaches enable of u_reg_port.u_hold_gate.u_icg
         1 clk_reg: survivor acc_we: reset reaches enable of u_reg_port.u_hold_gate.u_icg
        17 clk_core: survivor u_reg_port.rdata_hold: reset reaches enable of u_reg_port.u_read_gate.u_icg
         1 clk_core: survivor u_reg_port.ack_level: reset reaches D
        16 clk_core: survivor u_reg_file.write_data: reset reaches enable of u_reg_file.u_stage_gate.u_icg
         6 clk_core: survivor u_reg_file.(lines_zero, lines_over, budget_under, budget_over, step_zero, step_over): same gate
   reset_reach: FAIL, 89 survivors see a reset through logic alone

Many datapath clock gates also hold the raw reset in their enables (for
example ``port_free | rst``). They open during reset, so each of their
registers is loaded again at every edge of the reset and keeps nothing from
the edge of its arrival; the check does not count them.

Fix
---

Commit f584442. ``fpe_reset_sync`` gives its next output, ``rst_next_n``
(the first stage outside scan mode). The register port loads it into one
register of each clock, ``rst_core_stage1`` and ``rst_reg_stage1``, and
``access`` and ``start`` use those. Each is set at the first edge after its
reset arrives, with the rest of that cycle to resolve, and released on the
same edge as the synchronized reset, so an access still takes place in the
first cycle after a reset. The register file's ``write`` no longer holds the
reset; it follows ``acc_valid``. An access due at the first core edge after
the reset arrives is now performed, on the values from before it (the
register file clears its registers from ``reset_local``, one edge later).
``doc/interface.rst`` (Resets, Requests that meet) says so.

Check
-----

``scripts/reset_reach.tcl`` synthesizes the RTL flat to Yosys's gates with
enables and synchronous resets unmapped (about 20 s), and
``scripts/reset_reach.py`` reads the netlist. With one domain's reset sources
at their reset value, ``scan_mode`` and ``scan_en`` at 0 and everything else
unknown, a flop whose clock is enabled and whose D is a constant is a reset
register. Of the rest, it keeps the flops whose next state under reset
depends on their own state (a closed or unknown gate, or feedback through
other such flops), and fails on each whose D cone or closed gate's enable
cone holds that domain's asynchronous reset through combinational gates.
It passes on f584442 and on both ECO copies (``make reset-reach``,
``make eco-reset-reach``; both in ``make test``). Three broken copies in
``tests/cases/reset_reach_bad`` each put one direct reset back and fail:

.. code-block:: text

   core_access_raw_reset: ok, reset_reach: FAIL, 40 survivors see a reset through logic alone
   file_write_raw_reset: ok, reset_reach: FAIL, 22 survivors see a reset through logic alone
   reg_start_raw_reset: ok, reset_reach: FAIL, 49 survivors see a reset through logic alone

The check is structural and does not model the window itself. A register
that samples the asynchronous reset, as ``rst_core_stage1`` does, counts as
one value at each edge, which holds once that register has resolved.

Function on the changed RTL
---------------------------

At f584442 to e3adb82: the control unit bench (six clock pairs, including a
request raised during a core reset and performed in the first free cycle),
the twelve top-level bench runs, ``make latency-check`` (worst 11 cycles),
``make assertion-bad``, ``make eco-test`` and ``make survivors`` pass.
``signoff run --only lock,design,bench,coverage,mutants`` passes with 99.80%
of lines and 98.66% of branches, 30 of 30 mutants and 17 of 20 control
mutants; the draw changed with the RTL, its survivors are 90, 97 and 99, and
none of them changes an output in 136 runs (5,231,538 core cycles each).
``make test`` with an empty HOME passed in 1,679 s.

Throughput figure
-----------------

The locked bench now counts only intervals between whole packed lines of
all-fovea frames. ``signoff run --only lock,design,bench`` at 4962797
(release 1.0's RTL, the new bench) printed for base, ECO 1 and ECO 2 alike:

.. code-block:: text

   figures: bench_packed_line_cycles=1024 bench_input_stall_cycles=0

and so did the base at f584442. Each whole packed line takes 1,024 cycles, the
target with no margin. The README's 1,016 was the mean over every packed line,
short last lines included.

Run base-7
----------

A fresh clone of f584442 with an empty build folder and the lock beside it
ran ``make signoff SIGNOFF_FLAGS=--record`` from 20:15. The flow is that of
run base-6 (612fcdb); synthesis and everything after it changed with the RTL.
Stage by stage (times on this machine, 12 routing threads):

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended
     - Figures
   * - synthesis to placement
     - 20:25
     - 55,623 cells at synthesis
   * - clock tree (tree, then chains by leaf and repair)
     - about 20:50
     - setup -9.9 ps (TNS -24.6), hold +5.0 ps; 149 hold buffers on scan-in links
   * - global route with repair
     - 21:03
     - no overflow, usage 18.99% (M2 36.2%, M3 28.5%, M4 33.4%); 19 buffers on
       12 slew nets, setup repair from -57.5 to -0.3 ps (TNS -0.4), hold +3.5 ps
   * - detailed route
     - 22:56 (1 h 52 min)
     - 12,757 markers after the first iteration, then 1,862, 1,147, 81, 13
       and 0; 549,518 um of wire; peak 36.0 GB
   * - timing ECO
     - about 23:05
     - routed and extracted: setup +4.5 ps, hold -3.8 ps; clock balance to
       39.7 ps at SS and 29.2 ps at FF (929 clock cells); then setup +5.0 ps
       at SS, hold -3.0 ps at FF
   * - split
     - about 23:25
     - one net (100 loads) split by 4 buffers, 15 delay cells, 35 nets routed
       again; the route rounds left 5, 1, 1 and 0 markers against other nets;
       after the split setup -16.2 ps at SS, hold +3.0 ps at FF
   * - finish, GDS, views, base sign-off
     - about 23:52
     - see below

Sign-off of the base (``signoff run --record``):

.. code-block:: text

   FAIL  crossings    5 of 6 items passed
           fail reset/rst_core_n: rst_core_n to u_rst_core_sync.stage1: stage 1 of 2 (u_rst_core_sync.stage1) must feed one flip-flop of its own clock and nothing else, and feeds u_reg_port.rst_core_stage1, u_rst_core_sync.stage2, ...
   FAIL  slack        41 of 42 items passed
           fail setup/func/SS: -0.01624 ns (at least 0), u_rate_controller.pack_position[29]/QN to u_bit_packer.enc_data[8]/D; 2 of 28007 endpoints miss, by 0.02706 ns in all
   FAIL  clocks       14 of 16 items passed
           fail slew/func/TT: 66.21 ps (at most 60), u_reg_file.row_4_write[4]/CLK; 7 of 12988 pins over
   FAIL  rebuilt      0 of 4 items passed
   SIGNOFF FAIL fpe_encoder (not signed off): 25 passed; failed: crossings, slack, clocks, rebuilt; not applicable: frozen, antenna, levels, faults, record

and the own clock report:

.. code-block:: text

   insertion clk_core ss: mean 407.2 ps, from 387.0 to 426.6 ps over 12865 registers
   FAIL skew clk_core ss: 39.7 ps (limit 30 ps)
   PASS skew clk_core ff: 29.2 ps (limit 30 ps)

``rebuilt`` fails because the committed views are release 1.0's. The other
three are causes of their own:

- Crossings: the register port tapped the reset synchronizers' first stages.
  Fixed in 452435f (registers loaded from the synchronized resets); sign-off's
  ``crossings`` on that RTL's placed netlist passes, 6 of 6 (a trial with
  the placed database in place of the final one).
- Setup: the split stage's delay cells for the flow's own 10 ps hold margin
  on ``enc_data[8]`` and ``[15]``, whose hold was met, took 31 ps of setup.
  Fixed in 4fbd4cf (see its message); rerun of the split's find, hold and
  edit steps on this run's database keeps both.
- Clock slew: the clock balance slowed ``clkbuf_leaf_25_clk_core_regs`` from
  L to R. Fixed in 4fbd4cf; a rerun of the balance refuses that move and ends
  at the same spread.
- Skew at SS: not closed. The balance ends at 39.7 ps at SS with FF at 29.2
  ps; release 1.0's base (r18) ended at 24.9 ps and 29.3 ps. Grouped by
  the cell that drives each register's clock pin on the final database, the
  latest groups at SS (425.9 to 426.6 ps, 250 ps at FF) are line-packer
  queue branches, ``clkbuf_1_0__f_u_line_packer.g_queue[5].entry_clk`` and
  the like, whose buffers are SL already; above them sit an R clock gate and
  two L delay buffers, which the balance, searching one level up, never
  reached. The earliest at SS (387.0 ps) are ``clkbuf_leaf_7`` to ``9`` of
  the register tree, SL already and behind a long-wire repeater, which sit
  at 242 to 244 ps at FF, above the FF median: they are early at SS only.
  Commit c8b1c1e lets the balance walk up to the nearest cell that can move.
  Its balance step, rerun on this run's routed database, ends at 33.0 ps at
  SS (386.9 to 419.9 ps) and 29.2 ps at FF; with a strict same-side rule
  for the walk it ended at 36.6 ps. Branches whose delay is mostly wire
  scale less from FF to SS than gated branches whose delay is mostly cells,
  so flavour swaps alone do not bring both corners under 30 ps here. The
  next step is at the tree stage, not in the ECO.

The layout figures of base-7, against release 1.0's base (r18; hold and
delay cells from ``make hold-survey`` at FF, the rest from the sign-off
reports; power and IR drop count each SRAM at 3 mW here and 6 mW in r18,
and rest on the SRAMs' typical-only model, so they are estimates):

.. list-table::
   :header-rows: 1

   * - Figure
     - release 1.0 (r18)
     - base-7
   * - hold and delay cells ahead of SI pins only
     - 7,249 (739.7 um2)
     - 198 (19.9 um2)
   * - ahead of data pins only
     - 603 (52.3 um2)
     - 414 (42.2 um2)
   * - ahead of both
     - 153 (15.6 um2)
     - 0
   * - all
     - 8,005 (807.6 um2)
     - 612 (62.0 um2)
   * - placed cells
     - 73,764
     - 66,773
   * - ``cell_area_um2``
     - 11,678.4
     - 10,913.8
   * - utilization
     - 51.33%
     - 49.82%
   * - power at SS on the workload (SRAMs)
     - 81.1 mW (60.0)
     - 51.6 mW (30.0)
   * - leakage
     - 1.9 mW
     - 2.0 mW
   * - setup at SS / hold at FF (func)
     - +2.8 / +9.8 ps
     - -16.2 / +1.4 ps
   * - hold at SS
     - +7.2 ps
     - +8.6 ps
   * - ``clk_core`` skew SS / FF (own check)
     - 24.9 / 29.3 ps
     - 39.7 / 29.2 ps
   * - clock slew at TT
     - 59.1 ps
     - 66.2 ps
   * - global-route overflow
     - 0
     - 0
   * - detailed-route markers after the first iteration, wall time
     - 18,607, 2 h 20 min
     - 12,757, 1 h 52 min
   * - static IR drop, worst rail
     - 0.56%
     - 0.55% (3.49 mV)

Power on the workload at SS is 51.63 mW, of which the ten SRAMs take 29.997
mW (3.000 mW each, summed from the sign-off's ``power/instances.tsv``), the
clock network 10.98 mW and leakage 2.04 mW. This is the first sign-off under
the locked limits that count each SRAM once.

ECO 1 and ECO 2 ran on base-7's final database as the scripts stand, and
each ``frozen`` check passed (ECO 1: 36 cells added, 0 moved, 64 nets
rerouted). Both sign-offs failed on the same four checks as the base, which
they inherit, and ECO 1's own clock report read 39.6 ps of skew at SS.
Nothing of base-7 is released, and its views are not committed.

Run base-8
----------

A fresh clone of 4fbd4cf (the RTL of 452435f and both flow fixes) with an
empty build folder started ``make signoff SIGNOFF_FLAGS=--record`` at 00:19,
and was stopped at 01:09 in detailed routing, since hold at global route
could not be judged good enough to route.

.. code-block:: text

   after the tree         setup ss: wns      0.4 ps, tns        0.0 ps   hold ff: wns    -0.3 ps, tns     -0.3 ps
   global route           setup ss: wns    -79.8 ps, tns    -9763.8 ps   hold ff: wns   -39.7 ps, tns   -837.2 ps
   global route, repaired setup ss: wns     -0.6 ps, tns       -1.3 ps   hold ff: wns   -39.0 ps, tns   -165.2 ps

Global route had no overflow (usage 19.83%). Its hold repair resized 49
cells and inserted no buffer, and left ``u_bit_packer.enc_data[60]/D`` at
-39.7 ps. With placement estimates the path reads -23.3 ps at FF: it runs from
the ``enc_ready`` port, whose input delay the SDC takes from the mean port
register arrival (243.4 ps here), to a port register whose clock arrives at
315.1 ps, 103.4 ps of it in ``clkbuf_leaf_5_clk_core_regs`` (32 loads); the
same path has +5.9 ps of setup at SS, so a hold buffer does not fit. On
base-7 the port registers stayed within 20.3 ps of the mean at SS. Why this
leaf came out so slow on base-8, whose RTL differs from base-7's only in the
register port, was not found before the session ended.
