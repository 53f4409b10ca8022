Run base-3 route sign-off: first whole run on the final layout
==============================================================

The final layout of base-3 route (scripts of commit cdd520d for every stage it ran, ``FLOW_ECO=0``, so
the routed database went to fill and GDS as it was) was given to
``signoff run signoff/fpe_encoder.toml -j 10`` from 22:20. The run had not
ended when this record was written, so its verdict is not known. The checks
that had reported:

.. code-block:: text

   PASS  lock, size, design, bench, coverage
   FAIL  structure, crossings, equiv, placement, lvs, grid, gatesim, macros,
         power, parasitics, corners: each "nothing fails under the pending
         row ...: remove the row", so every item of the design passed
   OPEN  slack        35 of 42 items passed
         fail setup/func/SS: -0.036793 ns, u_block_compressor.g_candidate[0].u_quantizer.g_fit_copy[8].fit_copy/QN
              to u_rate_controller.pack_code[140]/D; 11 of 28063 endpoints miss, by 0.126 ns in all
         fail hold/func/SS: -0.003939 ns, gaze_y[2] to u_input_port.gaze_pin[14]/D; 1 endpoint
         fail hold/func/FF: -0.000906 ns, the same endpoint (and the same in shift mode)
   OPEN  electrical   7 of 13 items passed
         fail slew/func/SS: 29 pins over; worst _75162_/B 0.3352 ns (at most 0.32)
         fail slew/func/FF: 38 pins over; worst _75162_/B 0.355 ns (at most 0.32)

Sign-off's setup figure equals the flow's own extraction (-36.8 ps). The
hold miss is on an input port path that the flow's hold repair did not see
below its margin. The slew misses come from routed wires that were never
repaired after detailed routing. Both are what the ECO stage is for, which
now also runs ``repair_design`` when it counts slew or capacitance
violations.

Later in the run, ``mutants`` passed, and ``routing``, ``ir``, ``clocks``, ``sdc``,
``constrained`` and ``exceptions`` failed only on their pending rows, so they
pass. ``drc`` ran on 113 of the die's 561 windows and found two rules that
stock blocks do not break:

.. code-block:: text

   fail rule/M6.W.2: 405 of 'Max. vertical width of M6 : 640nm' at (179.60, 57.66) ...
   fail rule/V7.M7.EN.1: 76 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm' at (271.18, 39.04) ...

Both look like shapes of the power grid; that was not yet confirmed.

The drop analysis of VDD had written its log: worst drop 6.86 mV, 1.09% of
0.63 V, against the block's 1.5%. It rests on the SRAMs' typical-only view and
3 mW each, so it is an estimate, and the ``ir`` check passes.

Own checks on the final layout
------------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``clock-report`` (extracted wires)
     - FAIL: ``clk_core`` skew 42.0 ps at SS (insertion 359.1 to 401.1 ps) and
       36.3 ps at FF, against 30 ps. Port registers pass (15.0 and 21.3 ps
       from the mean); ``clk_reg`` passes (10.1 and 4.1 ps).
   * - ``scan-shift``
     - PASS: all 9 chains flush (after the netlist writer was made to leave
       out fill, which has no model and stopped the first try from compiling)
   * - ``m7-tracks``, ``vt-share``, ``check-final-floorplan``
     - PASS, as in r07 (SLVT 3.4% of 73,903 cells)
   * - bad cases of clock report, SLVT share, scan shift, reset X check
     - each failed its check as it must; ``reset-xcheck`` passes (424 cycles)

The tree met 30 ps with placement estimates (27.1 ps) and misses it by 12 ps
once its wires are extracted, so the balancing has to allow for the routed
clock wires. That is not done yet.
