Run base-2: placement of the trial netlist with two quantizers
=============================================================

``make place check-floorplan signoff-early FLOW_RUN=base`` on commit 1771487,
8 threads. This is the trial netlist's deciding run: the RTL after the
re-pipelining of b440e9a and 872f8ed, with ``NUM_QUANTIZERS`` = 2.

Size and floorplan
------------------

Synthesis gave 55,675 cells (42,544 logic, 12,986 flops, 135 clock gates, ten
SRAMs), 22,346 um2 with the SRAMs. The floorplan sized the core from that at
46.52% utilization: 317.952 x 159.030 um, die 321.408 x 162.270 um, which is
within 2% of the plan's 312 x 156 um. The floorplan check passed every item
(SRAM row and orientation, channel blockages, pin sides and order, routing
layers, 1,728 reserved M7 tracks all blocked, taps, scan chains), and each of
its three bad cases failed on the item it breaks.

Scan: 12,982 SDFH flops in eight ``clk_core`` chains of 1,607 or 1,608 flops
and one ``clk_reg`` chain of 120, none ending on a synchronizer's first stage.

Repair
------

::

    [INFO RSZ-0038] Inserted 1398 buffers in 16 nets.        (scan_en tree and ties)
    [INFO RSZ-0094] Found 1463 endpoints with setup violations.
    [INFO RSZ-0051] Resized 1425 instances: 33 up, 0 up match, 0 down, 1392 VT
    [INFO RSZ-0046] Found 284 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 416 hold buffers.
    setup ss: worst slack 17.7 ps, tns 0.0 ps
    hold ff: worst slack 13.6 ps, tns 0.0 ps
    SLVT share: 2.2% of 61698 cells (limit 28%)
    utilization 47.9% (cells, taps and SRAMs over the core), standard cells 10200 um2

The repair was asked for 70 ps of setup margin, so that the clock tree and
routing have room, and it reached 17.7 ps; the paths left nearest are the
bit packer's merge into its queue entries and the quantizers' first
difference. Hold repair went mostly to the line-store and pack-buffer SRAM
write data, which the clock tree will clock early.

Early sign-off
--------------

``signoff run signoff/fpe_encoder.toml --early build/flow/base/5_place.odb``
passed lock, placement (taps), constrained, exceptions and sdc in both modes:
54,992 timed endpoints, 24 exceptions covering 768 endpoints, longest
``set_max_delay`` 0.943 ns. It judges no slack; the figures above are the
flow's own.

Not checked
-----------

Shift-mode slack and every check after placement (clock tree, routing,
extraction, power, IR drop, DRC, LVS) were not run on this database.
