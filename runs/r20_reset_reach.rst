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
