Run base-3 feed trial: SRAM clock drivers tried on the routed database
=======================================================================

The plan clocks each SRAM about 60 ps ahead of the registers that drive it,
so that the SRAMs' 50 ps hold needs no buffers on their inputs. On the
signed-off layout of run base-3 hold (r11) the own clock report reads:

.. code-block:: text

   sram_lead u_line_packer.g_sram\[0\].u_sram.u_ram ss: 101.5 ps (clock pin 274.9 ps, mean of 270 registers 376.4 ps)
   sram_lead u_line_packer.g_sram\[0\].u_sram.u_ram ff: 37.5 ps (clock pin 180.3 ps, mean of 270 registers 217.8 ps)
   sram_lead u_line_packer.g_sram\[3\].u_sram.u_ram ss: 42.6 ps (clock pin 333.8 ps, mean of 270 registers 376.4 ps)
   sram_lead u_line_packer.g_sram\[3\].u_sram.u_ram ff: -4.6 ps (clock pin 222.4 ps, mean of 270 registers 217.8 ps)
   sram_lead u_line_store.g_store\[0\].g_half\[0\].u_sram.u_ram ff: 1.5 ps (clock pin 212.8 ps, mean of 265 registers 214.3 ps)

Diagnosis
---------

The tree stage hangs each SRAM on the register tree through one BUFx8 at
the sink of a level-3 or level-4 tree net nearest the SRAM. The SRAM clock
pins sit at the north end of their channels (y = 160.19 um), and the BUFx8s
at y = 95 to 138 um, so each drives 45 to 85 um of wire. In the extracted
parasitics of one such net (``u_line_store.g_store[0].g_half[0]``), the wire
has 2.2 kOhm in series, one segment of 1,371 Ohm, and 9.9 fF. The SRAMs'
setup has room: at SS, paths into the SRAM inputs have 182 to 287 ps of
slack and paths from their clock 451 to 591 ps. Hold at the SRAM inputs,
with the hold cells of the tree and route stages, is +19.7 to +50.1 ps at
FF and +137.8 to +175.0 ps at SS (one corner a session, ``scan_en`` free).

Trial (commit 3ad83c3)
----------------------

A ``lead`` step in the split stage put a BUFx4 driver on a free site beside
each SRAM clock pin (the channel's soft blockage set aside for it) and zero
to four BUFx3 delay cells ahead of it, and measured each choice with the
extracted wires: the old feed net's SPEF entry, with the SRAM pin's node
moved to the first new cell, replaced that net in a whole copy of the SPEF,
which was read again (a SPEF holding only those nets cleared every other
net's parasitics, and the first try read +60 ps leads from that). It ran
on the ECO database of base-3 (``7_eco.odb``) at SS, then at FF, one corner
a session. The tool's own lines, SS, lead with the driver and n delay
cells:

.. code-block:: text

   lead ss: u_line_packer.g_sram\[0\].u_sram.u_ram, driver and delay cells: 0: 83.5, 1: 69.1, 2: 53.1, 3: 37.2, 4: 21.2 ps; 2 delay cells chosen
   lead ss: u_line_packer.g_sram\[1\].u_sram.u_ram, driver and delay cells: 0: 70.9, 1: 54.9, 2: 39.0, 3: 23.0, 4: 7.1 ps; 1 delay cells chosen
   lead ss: u_line_packer.g_sram\[2\].u_sram.u_ram, driver and delay cells: 0: 37.1, 1: 21.9, 2: 5.9, 3: -10.0, 4: -25.9 ps; 0 delay cells chosen
   lead ss: u_line_packer.g_sram\[3\].u_sram.u_ram, driver and delay cells: 0: 33.1, 1: 18.3, 2: 2.3, 3: -13.6, 4: -29.6 ps; 0 delay cells chosen
   lead ss: u_line_store.g_store\[0\].g_half\[0\].u_sram.u_ram, driver and delay cells: 0: 21.6, 1: 7.5, 2: -8.5, 3: -24.4, 4: -40.4 ps; 0 delay cells chosen
   lead ss: u_line_store.g_store\[0\].g_half\[1\].u_sram.u_ram, driver and delay cells: 0: 32.7, 1: 17.4, 2: 1.4, 3: -14.5, 4: -30.4 ps; 0 delay cells chosen
   lead ss: u_line_store.g_store\[1\].g_half\[0\].u_sram.u_ram, driver and delay cells: 0: 34.7, 1: 19.1, 2: 3.1, 3: -12.8, 4: -28.8 ps; 0 delay cells chosen
   lead ss: u_line_store.g_store\[1\].g_half\[1\].u_sram.u_ram, driver and delay cells: 0: 31.5, 1: 16.0, 2: 0.1, 3: -15.9, 4: -31.8 ps; 0 delay cells chosen
   lead ss: u_line_store.g_store\[2\].g_half\[0\].u_sram.u_ram, driver and delay cells: 0: 65.4, 1: 49.5, 2: 33.5, 3: 17.6, 4: 1.7 ps; 0 delay cells chosen
   lead ss: u_line_store.g_store\[2\].g_half\[1\].u_sram.u_ram, driver and delay cells: 0: 58.9, 1: 43.5, 2: 27.5, 3: 11.6, 4: -4.3 ps; 0 delay cells chosen

and at FF, for the choice nearest 60 ps at SS:

.. code-block:: text

   lead ff: u_line_packer.g_sram\[0\].u_sram.u_ram from 37.5 to 30.4 ps with 3 cells; SRAM input hold from 26.0 to 18.3 ps
   lead ff: u_line_packer.g_sram\[1\].u_sram.u_ram from 50.5 to 32.9 ps with 2 cells; SRAM input hold from 48.2 to 29.5 ps
   lead ff: u_line_packer.g_sram\[2\].u_sram.u_ram from 25.5 to 18.1 ps with 1 cells; SRAM input hold from 31.9 to 23.9 ps
   lead ff: u_line_packer.g_sram\[3\].u_sram.u_ram from -4.6 to 13.1 ps with 1 cells; SRAM input hold from 19.6 to 38.0 ps
   lead ff: u_line_store.g_store\[0\].g_half\[0\].u_sram.u_ram from 1.5 to 5.0 ps with 1 cells; SRAM input hold from 26.2 to 29.7 ps
   lead ff: u_line_store.g_store\[0\].g_half\[1\].u_sram.u_ram from 26.8 to 15.1 ps with 1 cells; SRAM input hold from 50.1 to 37.6 ps
   lead ff: u_line_store.g_store\[1\].g_half\[0\].u_sram.u_ram from 21.3 to 15.2 ps with 1 cells; SRAM input hold from 27.5 to 21.0 ps
   lead ff: u_line_store.g_store\[1\].g_half\[1\].u_sram.u_ram from 5.9 to 12.6 ps with 1 cells; SRAM input hold from 21.9 to 28.8 ps
   lead ff: u_line_store.g_store\[2\].g_half\[0\].u_sram.u_ram from 31.4 to 38.3 ps with 1 cells; SRAM input hold from 45.3 to 52.4 ps
   lead ff: u_line_store.g_store\[2\].g_half\[1\].u_sram.u_ram from 25.1 to 33.4 ps with 1 cells; SRAM input hold from 40.1 to 48.7 ps

Findings
--------

- A driver at the pin delays the SRAM clock at SS by 10 to 37 ps (its own
  delay outweighs the pin load that it takes off the wire), and at FF it
  moves the clock earlier for six SRAMs and later for four. It narrows the
  gap between the corners' leads (``g_sram[3]``: 47 ps apart before, 20
  after), since the wire's delay does not scale with the corner.
- From the routed tree the clock of an SRAM can only be delayed near its
  pin. The leads that are short (42.6 to 51.0 ps at SS, -4.6 to 5.9 ps at
  FF) would need an earlier tree net, a new wire on an upper tree net, and
  the FF skew of the registers is at 29.8 ps of its 30.
- Read at SS, the plan's 60 ps leaves 5 to 38 ps at FF, where the hold that
  the lead is meant to cover is decided; read at FF, it needs about 100 ps
  at SS, which the SRAM inputs' setup affords.

The step was not kept (commit 706583d takes it out). The tree stage now
puts a driver at each SRAM clock pin and sets the lead at FF; that is run
base-4 (``r13_base4_tree.rst``).
