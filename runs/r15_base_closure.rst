Base closure: outline goal, room for the ECOs, IR drop, clean build
===================================================================

This record closes the base revision before the two ECOs. It covers the
outline goal of the locked limits, the room that base-4's final layout leaves
for the ECOs with a trial, the static IR figure, and one ``make signoff``
from a clean checkout.

Outline goal
------------

The locked limits now hold the RTL-freeze outline as a goal (die area 52,150
to 52,160 um2). ``signoff run signoff/fpe_encoder.toml --only
bench,placement,goals`` on base-4's final database (commit 4bf1888):

.. code-block:: text

   PASS  bench        16 of 16 items passed, 50 s
   PASS  placement    4 of 4 items passed, 59 s
   PASS  goals        4 of 4 items passed, 0 s
   figures: bench_packed_line_cycles=1016 bench_input_stall_cycles=0 die_area_um2=52155 core_area_um2=50564

Room for the ECOs
-----------------

``scripts/eco_room.tcl`` reads base-4's final database with its SPEF, one
corner a session, in func mode. ECO 1 folds the guard into the rate
controller's registered fit test (``fit_any``), so its new paths start at
the bits-left and blocks-left registers and end at that register's D pin,
and the choice cycle gains no logic. ECO 2 adds three flops beside the
overrun flag's flops and an OR into read data bits 1 and 5.

Worst slack (ps) into the D pins and out of the outputs of the registers
that the ECOs read or rewire:

.. list-table::
   :header-rows: 1

   * - Registers
     - Setup in, SS
     - Setup out, SS
     - Hold in, FF
     - Hold out, FF
   * - bits left (guard input)
     - +49.9
     - +168.8
     - +43.0
     - +26.4
   * - blocks left (guard input)
     - +325.2
     - +197.0
     - +40.6
     - +17.5
   * - ``fit_any`` (guard output)
     - +521.7
     - +508.4
     - +64.6
     - +20.7
   * - candidate fit copy (the choice)
     - +46.3
     - +13.2
     - +57.7
     - +49.9
   * - overrun set, rate controller
     - +129.1
     - +732.8
     - +48.3
     - +21.1
   * - overrun set, register file
     - +732.8
     - +715.8
     - +31.5
     - +21.6
   * - overrun flag
     - +463.3
     - +588.4
     - +36.2
     - +44.3
   * - read data bit 1
     - +108.9
     - +236.3
     - +46.6
     - +91.7

The choice path out of the fit copy has 13.2 ps at SS, so the guard is not
put there. The fit test's D pin has 521.7 ps, which a ten-bit comparator
and an AND fit easily.

``clk_core`` reaches its 12,864 registers from 372.3 to 397.2 ps at SS
(skew 24.9 ps) and from 214.8 to 244.1 ps at FF (skew 29.3 ps). A new flop
keeps the skew within 30 ps while it arrives between 214.1 and 244.8 ps at
FF. The leaves that ECO 2's flops join:

.. list-table::
   :header-rows: 1

   * - Neighbour
     - Leaf net, driver
     - Sinks
     - Load (fF), FF
     - Sink slew TT (ps)
     - Arrival FF (ps)
     - Arrival SS (ps)
     - Free area (um2 of 72)
   * - ``u_rate_controller.status_overrun_set``
     - ``clknet_leaf_25_clk_core_regs``, BUFx8 RVT
     - 32
     - 25.3
     - 45.5
     - 216.7 to 223.3
     - 384.9 to 391.5
     - 32.7
   * - ``u_reg_file.overrun_set``
     - ``clknet_leaf_24_clk_core_regs``, BUFx8 RVT
     - 32
     - 30.8
     - 47.2
     - 215.7 to 219.8
     - 381.0 to 385.1
     - 62.4
   * - ``u_reg_file.overrun``
     - ``clknet_leaf_26_clk_core_regs``, BUFx8 RVT
     - 32
     - 26.6
     - 43.9
     - 215.1 to 220.6
     - 378.6 to 384.1
     - 29.8

The clock slew limit is judged at TT on register clock pins. It is set by
``clknet_leaf_27_clk_core_regs`` (``u_reg_file.col_write/CLK``, 59.1 ps),
which no ECO touches. The late end at FF (244.1 ps) lies in another part of
the tree. The new flops need no port-register bound, as none of them faces a
port.

Trial: ``make eco-trial`` runs the ECO stage on a copy of the database with
``eco/trial.tcl``, one scan flop on each of the three leaves, each a copy of
its neighbour's register, joined to the chain ahead of it with two link
buffers. The new cells took free sites (57 fillers removed, no base cell
moved), and the 21 changed nets were routed around the held wires of all
others in six rounds. ``make eco-trial-report`` on the result:

.. code-block:: text

   insertion clk_core ss: mean 383.9 ps, from 372.3 to 397.2 ps over 12867 registers
   PASS skew clk_core ss: 24.9 ps (limit 30 ps)
   PASS port_registers clk_core ss: 310 registers, worst 10.5 ps from the mean at u_input_port.port_data[49]/CLK (limit 30 ps)
   insertion clk_core ff: mean 222.2 ps, from 214.8 to 244.1 ps over 12867 registers
   PASS skew clk_core ff: 29.3 ps (limit 30 ps)
   PASS port_registers clk_core ff: 310 registers, worst 19.0 ps from the mean at u_bit_packer.enc_data[3]/CLK (limit 30 ps)
   # slowest of 13802 register and clock-gate clock pins at tt (limit 60 ps)
       59.1 ps u_reg_file.col_write/CLK
   after trial at ss: setup     4.8 ps, hold    5.8 ps (scan_en 0:    5.8)
   after trial at ff: setup   196.9 ps, hold    9.6 ps (scan_en 0:    9.6)
     trial new cells' pins at ff, func mode: worst setup 523.8 ps, worst hold 29.3 ps over 27 pins

Skew, port registers and clock slew are unchanged to 0.1 ps, so the base
takes the ECOs as it stands and was not changed. The flow's SS and FF
figures above are base-4's own worst paths, which the trial does not touch.

The route rounds did not settle. Each round's check found corner-spacing
markers between a rerouted net and a held one (3, 6, 2, 5, 1 and 2 pairs
over rounds 1 to 6), the kind that the router misses against held wires.
The stage now reroutes only the nets of the last check's markers in a
round, and writes down the pairs left after the sixth for sign-off's
``routing`` check, which also drops the false markers of the router's check
at its tiles' edges. Whether the two pairs left in the trial are real was
not settled; the trial is not signed off.

IR drop
-------

Base-3 hold read VDD 6.89 mV (1.09%) and VSS 7.66 mV (1.22%), base-4 3.55 mV
(0.56%) and 3.46 mV (0.55%), with the same grid scripts (``flow/pdn.tcl``,
``flow/finish.tcl`` and ``flow/grid_stacks.tcl`` did not change between
commits aa84821 and 2acf580). Base-3's ``ir`` and ``power`` reports are no
longer on this machine, since base-4 was built in the same folder; only the
figures in r08 and r11 remain, so the two runs could not be compared node by
node. ``scripts/ir_nodes.py`` reads base-4's reports:

.. code-block:: text

   VDD: 81.1 mW, 128.7 mA, worst 3.55 mV (0.56%), average 0.49 mV, 818035 pins, 6323 above half the worst
     3.55 mV at 65.7 77.5 um: clkbuf_leaf_31_clk_core (BUFx8_ASAP7_75t_L, 8.1 uW)
     3.20 mV at 155.4 44.0 um: clkbuf_0_u_fovea_delay.g_stage[12].stage_clk_clone2 (BUFx12_ASAP7_75t_L, 6.2 uW)
     3.16 mV at 144.6 41.9 um: clkbuf_1_0__f_u_fovea_delay.g_stage[10].stage_clk_clone1 (BUFx12_ASAP7_75t_L, 7.1 uW)
   VSS: 81.1 mW, 128.7 mA, worst 3.46 mV (0.55%), average 0.49 mV, 818035 pins, 4887 above half the worst
     3.46 mV at 150.9 41.6 um: clkbuf_0_u_fovea_delay.g_stage[9].stage_clk_clone2 (BUFx12_ASAP7_75t_L, 6.1 uW)
     within 5 um of the worst node: 1174 cells, 419.6 uW, 231.2 uW of it in clock buffers and gates

The sources are the block's 15 M9 pin straps of each net over their whole
length, which is how the plan defines the block's share: the bridge's grid
from its bumps to these pins takes the other 1.5%. The worst nodes lie among
the clock tree's largest buffers (the fovea delay's gated clock clones, and
a leaf driver beside an SRAM corner), seven times the average drop, so the
figure is set by a few hundred microwatts of clock cells in a 10 um square.
Base-4's tree was rebuilt (r13) and placed those buffers differently from
base-3's, and that is the likeliest cause of the change. It was not shown,
because base-3's files are gone. Base-4's figure is the one for the layout
that ships.

One input is not as the requirements state. The limits count each SRAM with
``macro_mw = 3.0``, which sign-off adds to the SRAM model's own 3.0 mW, so
each SRAM counts 6.0 mW (60.0 mW in all) where the requirements count 3 mW.
The drop and the power figure are therefore pessimistic. The locked limit
was not edited; ``signoff/pending`` lists it.

Clean-checkout build
--------------------

A fresh clone of commit 86cbcc1, with an empty build folder (a link to a
folder of its own under ``/var/cache``), ran ``make signoff`` in the
background with no stage run by hand. The first attempt, on commit 4bf1888,
stopped at once because the clock-tree stage found no placed database:
``make signoff`` built only from the tree on. Commit 86cbcc1 makes it build
the placed database first.

The run took 4 h 17 min and ended with exit status 0: ``SIGNOFF PASS
fpe_encoder: 28 passed; not applicable: lock, frozen, antenna, rebuilt,
levels, faults`` (lock is not applicable in a clone with no lock folder
beside it), then every own final-layout check and every bad case as on
base-4. Stage times and peak memory (from a sampler of the tools' resident
memory every 10 s; detailed routing at 12 threads, the rest at 8, with the
ECO trial and ECO 1 running beside parts of it):

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time
     - Peak memory
   * - synthesis, floorplan, power grid
     - 1 min
     - 0.7 GB
   * - placement
     - 9 min
     - 2.2 GB
   * - clock tree
     - 28 min
     - 2.2 GB
   * - global route
     - 27 min
     - 3.4 GB
   * - detailed route
     - 2 h 6 min
     - 36.8 GB
   * - timing ECO
     - 8 min
     - 2.3 GB
   * - split
     - 24 min
     - 9.7 GB
   * - finish and GDS
     - 1 min (GDS streaming in KLayout, 3 min more)
     - 2.2 GB
   * - views
     - 3 min
     - 2.4 GB
   * - sign-off command
     - 23 min
     - 10.4 GB
   * - own checks and bad cases
     - 10 min
     - 3.2 GB

Detailed routing went through the same marker counts as base-4 (18,607,
2,347, 1,181, 60, 12, 9, 9, 0). Every figure of the sign-off report equals
base-4's (``record`` passes with every figure exactly as recorded, for
example setup +2.804 ps, hold +7.196 ps, 81.149 mW, 55,665 cells, wire
length 532,800 um); only the run time of the ``rtl`` check's simulation
differs. The own checks read the same skew (24.9 and 29.3 ps), SLVT share
(3.7% of 73,764 cells) and chain lengths. Global routing took 27 min
against base-4's 7 because the trial and ECO 1 shared the machine with it;
its result did not change. The database files differ in bytes from base-4's
(the database format holds more than the design), so the match rests on the
figures.

With the abstract of commit ae53170, ``make views`` in the same clone then
wrote the committed ``views/base`` (the timing models equal base-4's). The
base revision is frozen at commit 86cbcc1's scripts and constraints with the
RTL of 1771487, and its final database, as make builds it, is the start of
ECO 1.
