Run eco2: the GUARD flag on ECO 1's routed database
===================================================

Commit b681db4's tables and the scripts of d6ac4e0 and later (the ECO 2
table as of the commit that drops the flag's sticky bit from the new
flops), ``make eco2-layout``, starting from ECO 1's final database.

What the script did
-------------------

The base netlist already holds the sticky bit ``u_reg_file.guard`` with its
write-1-to-clear and its read path into read data bit 1, because synthesis
keeps a register with a synchronous reset even when its set input is tied
off. A first version of the table also created that flop and stopped on the
name clash (``dbInst_create`` returned no instance). The table now adds:

- ``u_rate_controller.status_guard_set`` on ``clknet_leaf_25_clk_core_regs``
  beside ``status_overrun_set``, D = the choice strobe (``pack_valid``'s D,
  which already holds the reset) and ECO 1's ``eco1_guard`` net;
- ``u_reg_file.guard_set`` on ``clknet_leaf_24_clk_core_regs`` beside
  ``overrun_set``, D = ``status_guard_set``;
- the sticky bit's set term, OR-ed into ``u_reg_file.guard``'s D under the
  register file's local reset (found as the one other flop in the overrun
  flag's fan-in);
- ID bit 5, read data bit 5 OR the decode of address 0.

.. code-block:: text

   flop u_rate_controller.status_guard_set on clknet_leaf_25_clk_core_regs beside u_rate_controller.status_overrun_set, ahead of it in its chain
   flop u_reg_file.guard_set on clknet_leaf_24_clk_core_regs beside u_reg_file.overrun_set, ahead of it in its chain
   rewired u_reg_file.guard/D from _15872_ to eco2_guard_flag_next
   rewired u_reg_port.rdata_hold[5]/D from acc_rdata\[5\] to eco2_rdata_5
   edit: 5 logic cells, 2 flops, 4 scan link cells (11 instances added), 53 fillers removed, 23 nets to route
   route round 1: 3 router-check markers between a routed net and another, 4 on a routed net alone
   route round 2: 1 router-check markers between a routed net and another, 0 on a routed net alone
   route round 3: 0 router-check markers between a routed net and another, 0 on a routed net alone

Both flops joined chain 4 ahead of their neighbours, each through two link
buffers, so the chain grew from 1,607 to 1,609 flops
(``build/flow/eco2/scan_chains.txt``).

Before and after
----------------

Sign-off, ``signoff run signoff/fpe_encoder_eco2.toml --record``: ``SIGNOFF
PASS fpe_encoder_eco2: 30 passed; not applicable: antenna, levels, faults,
record``. The record was written by that run (15 figures in
``runs/signoff.csv``). ``rtl`` left the same 15 rate-controller points
undecided as the base, judged on 64 random runs of 20,000 cycles with no
difference; ``equiv`` proved all 12,988 registers against the patched RTL's
synthesis.

.. list-table::
   :header-rows: 1

   * - Figure
     - ECO 1 (start)
     - ECO 2
   * - cells added, removed, resized, moved (sign-off ``frozen``)
     - 36, 0, 0, 0 (on the base)
     - 11, 0, 0, 0
   * - nets rerouted
     - 65
     - 27
   * - setup SS / FF (ps)
     - +2.7 / +202.5
     - +3.4 / +202.5
   * - hold SS / FF (ps)
     - +7.0 / +9.7
     - +7.6 / +9.6
   * - clk_core skew SS / FF (ps, own check)
     - 24.9 / 29.3
     - 24.9 / 29.4
   * - clock slew, TT (ps)
     - 59.1
     - 59.06 (``u_reg_file.col_write/CLK``)
   * - router markers (sign-off ``routing``)
     - 0
     - 0
   * - registers (``equiv``)
     - 12,986
     - 12,988

The new paths: ``status_guard_set`` to ``guard_set`` holds +28.7 ps at FF
(clock to QN 42.9 ps and one inverter), the worst of the new cells' pins;
their worst setup is +115.2 ps at SS. The own checks on the final database
(``make eco-checks-eco2``) pass: skew and port registers as above, reserved
M7 tracks (0 shapes within spacing), SLVT share 3.7% of 73,811 cells, scan
shift through all nine chains with the new flops in chain 4, and the
four-state reset check on the final netlist (424 cycles, no unknown control
output).

What went unchecked
-------------------

The start database was ECO 1's as built on base-4's final database in the
working build folder, not on the clean build's; r15 shows the two bases
equal in every sign-off figure. The FF skew moved by 0.1 ps to 29.4 ps of
30.
