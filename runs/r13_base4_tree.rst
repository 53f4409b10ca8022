Run base-4: SRAM feeds set at FF, to global route
==================================================

Scripts of commit 744596b (tree) and f2d7317 (global route), on the
placement of base-2 (RTL of the freeze commit 1771487), 8 threads,
``make cts global-route FLOW_RUN=base4``. The placed database is base-2's
as it stands.

Why
---

The plan clocks each SRAM about 60 ps ahead of its registers so that the
SRAMs' 50 ps hold needs no buffers on their inputs. On base-3 the leads
were set at SS and ended at -4.6 to 50.5 ps at FF, where that hold is
decided; the routed tree cannot be mended near the pins
(``r12_sram_feed_trial.rst``).

Change
------

``flow/cts.tcl`` hangs each SRAM on a BUFx8 feed buffer at a tree net's
sink, BUFx8 repeaters every 60 um along an L to the pin (east-west in the
logic strip, then north along the channel), and a BUFx4 driver beside the
clock pin. The tree net is one of every tree net with a sink within 250 um,
other SRAMs' feeds left out, chosen by the FF lead on placement estimates
(up to five trials, nearer nets first where arrivals are alike). A first
try (commit c18ad5b) searched only within 120 um: the two westmost
line-store SRAMs then found only level-4 nets and led by 3.1 and 8.6 ps at
FF, the others by 39.7 to 55.5 ps, so it was stopped and searched wider.

Global route and detailed route are now two stages; detailed routing reads
the global routes stored in ``7_global_route.odb``. The global-route stage
writes ``reports/route_sram_leads.txt``.

Tree stage
----------

.. code-block:: text

   cts: u_line_packer.g_sram\[0\].u_sram.u_ram       clk_core  lead ff  59.4 ps, ss  96.8 ps ... from clknet_1_1_0_clk_core, 0 skew buffers, 1 repeaters
   cts: u_line_packer.g_sram\[1\].u_sram.u_ram       clk_core  lead ff  61.3 ps, ss  99.7 ps ... from clknet_1_1_0_clk_core, 0 skew buffers, 1 repeaters
   cts: u_line_packer.g_sram\[2\].u_sram.u_ram       clk_core  lead ff  52.8 ps, ss  85.0 ps ... from clknet_0_clk_core, 0 skew buffers, 2 repeaters
   cts: u_line_packer.g_sram\[3\].u_sram.u_ram       clk_core  lead ff  38.1 ps, ss  59.7 ps ... from clknet_0_clk_core, 0 skew buffers, 3 repeaters
   cts: u_line_store.g_store\[0\].g_half\[0\].u_sram.u_ram clk_core  lead ff  36.8 ps, ss  58.1 ps ... from clknet_0_clk_core, 0 skew buffers, 3 repeaters
   cts: u_line_store.g_store\[0\].g_half\[1\].u_sram.u_ram clk_core  lead ff  51.9 ps, ss  83.7 ps ... from clknet_0_clk_core, 0 skew buffers, 2 repeaters
   cts: u_line_store.g_store\[1\].g_half\[0\].u_sram.u_ram clk_core  lead ff  67.5 ps, ss 108.8 ps ... from clknet_0_clk_core, 0 skew buffers, 2 repeaters
   cts: u_line_store.g_store\[1\].g_half\[1\].u_sram.u_ram clk_core  lead ff  60.0 ps, ss  99.1 ps ... from clknet_1_0_0_clk_core, 0 skew buffers, 1 repeaters
   cts: u_line_store.g_store\[2\].g_half\[0\].u_sram.u_ram clk_core  lead ff  63.0 ps, ss  96.3 ps ... from delaynet_62_clk_core, 0 skew buffers, 2 repeaters
   cts: u_line_store.g_store\[2\].g_half\[1\].u_sram.u_ram clk_core  lead ff  67.1 ps, ss 102.5 ps ... from delaynet_62_clk_core, 0 skew buffers, 2 repeaters

   placed, ideal clocks   setup ss: wns     17.7 ps, tns        0.0 ps   hold ff: wns    13.6 ps, tns      0.0 ps
   tree built             setup ss: wns   -177.8 ps, tns    -5770.5 ps   hold ff: wns   -33.5 ps, tns  -6551.6 ps
   repaired               setup ss: wns      0.6 ps, tns        0.0 ps   hold ff: wns    14.8 ps, tns      0.0 ps
   clk_core ss: 12864 sinks, latency mean  421.7 ps, min  411.2, max  439.2, skew  28.0 ps
   clk_core ff: 12864 sinks, latency mean  239.4 ps, min  231.5, max  254.0, skew  22.5 ps

Base-3's tree had 27.1 ps of skew at SS and 26.2 ps at FF on the same
estimates, a mean latency of 415.1 ps at SS, and the same repaired slack
(+0.5 and +14.8 ps). The leads above are from before timing repair and
legalization, on placement estimates.

Global route
------------

No overflow. Use by layer: M2 36.9%, M3 29.0%, M4 32.4%, M5 6.8%,
M6 15.4%, M7 0.36% (base-3: 36.9, 29.0, 32.2, 6.7, 15.6, 0.39%).

.. code-block:: text

   global route           setup ss: wns    -55.4 ps, tns    -8825.5 ps   hold ff: wns    -1.6 ps, tns     -2.9 ps
   global route, repaired setup ss: wns      0.0 ps, tns        0.0 ps   hold ff: wns     9.7 ps, tns      0.0 ps

Base-3 read -58.3 and -28.0 ps of setup here, and +14.8 ps of hold after
the repair. Its detailed route then lost 8.8 ps of setup to extraction.

SRAM leads on global-route parasitics (``reports/route_sram_leads.txt``):

.. code-block:: text

   u_line_packer.g_sram\[0\].u_sram.u_ram             lead ss  126.6 ps, ff   76.5 ps over 270 registers; 27 inputs behind a hold cell
   u_line_packer.g_sram\[1\].u_sram.u_ram             lead ss  128.6 ps, ff   77.6 ps over 270 registers; 1 inputs behind a hold cell
   u_line_packer.g_sram\[2\].u_sram.u_ram             lead ss  119.1 ps, ff   74.1 ps over 270 registers; 0 inputs behind a hold cell
   u_line_packer.g_sram\[3\].u_sram.u_ram             lead ss   91.1 ps, ff   57.3 ps over 270 registers; 0 inputs behind a hold cell
   u_line_store.g_store\[0\].g_half\[0\].u_sram.u_ram lead ss   87.2 ps, ff   55.2 ps over 265 registers; 0 inputs behind a hold cell
   u_line_store.g_store\[0\].g_half\[1\].u_sram.u_ram lead ss  107.5 ps, ff   66.2 ps over 265 registers; 0 inputs behind a hold cell
   u_line_store.g_store\[1\].g_half\[0\].u_sram.u_ram lead ss  131.5 ps, ff   81.3 ps over 265 registers; 49 inputs behind a hold cell
   u_line_store.g_store\[1\].g_half\[1\].u_sram.u_ram lead ss  120.6 ps, ff   72.4 ps over 265 registers; 25 inputs behind a hold cell
   u_line_store.g_store\[2\].g_half\[0\].u_sram.u_ram lead ss  121.9 ps, ff   77.5 ps over 265 registers; 0 inputs behind a hold cell
   u_line_store.g_store\[2\].g_half\[1\].u_sram.u_ram lead ss  129.0 ps, ff   82.2 ps over 265 registers; 0 inputs behind a hold cell
   SRAM inputs behind a hold cell: 102 of 1380

Findings
--------

- Every SRAM leads its registers by 55.2 to 82.2 ps at FF and 87.2 to
  131.5 ps at SS on global-route parasitics, against -4.6 to 50.5 ps and
  42.6 to 102.2 ps on base-3's final database (extracted wires). The leads
  grew by 15 to 30 ps at FF from the tree stage's estimates, so the FF
  target of 60 ps is overshot by up to 22 ps.
- The 102 SRAM inputs behind a hold cell are the same count, by SRAM, as on
  base-3's tree, whose placement both runs share: no hold cell of the tree
  or route stage of base-4 sits straight ahead of an SRAM input. The
  database holds 8,101 hold cells against base-3's 8,180 at the same point,
  so the feeds did not change the count of hold cells at large (they are
  nearly all on scan inputs; see the README).
- Skew and the port-register spread of this tree on extracted wires are
  not measured yet; base-3's tree met 30 ps on estimates and missed it on
  extracted wires (42.0 ps) until the ECO's clock balance.

Detailed route
--------------

Detailed routing was started at 20:40 from ``7_global_route.odb`` in a
session of its own (``make route FLOW_RUN=base4``), at 8 threads. It read
the global routes from the database and its first iteration ended as
base-3's did:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 18552.
   [INFO DRT-0267] cpu time = 09:42:44, elapsed time = 01:16:04, memory = 29884.62 (MB), peak = 31631.85 (MB)

(base-3: 18,688 violations, 1 h 09 min, 32.8 GB peak). At base-3's pace the
remaining iterations take two to four hours more, past the end of the
working session in which it runs, so detailed routing of base-4 is to be
run again from ``7_global_route.odb``; nothing after the global route of
base-4 is measured.
