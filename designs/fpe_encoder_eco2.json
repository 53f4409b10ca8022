{
  "top": "fpe_encoder",
  "files": [
    "build/eco/eco2/src/rtl/fpe_pkg.sv",
    "build/eco/eco2/src/rtl/fpe_sram_256x128.sv",
    "build/eco/eco2/src/rtl/fpe_clock_gate.sv",
    "build/eco/eco2/src/rtl/fpe_sync.sv",
    "build/eco/eco2/src/rtl/fpe_reset_sync.sv",
    "build/eco/eco2/src/rtl/fpe_input_port.sv",
    "build/eco/eco2/src/rtl/fpe_zone_map.sv",
    "build/eco/eco2/src/rtl/fpe_row_filter.sv",
    "build/eco/eco2/src/rtl/fpe_line_store.sv",
    "build/eco/eco2/src/rtl/fpe_column_filter.sv",
    "build/eco/eco2/src/rtl/fpe_fovea_delay.sv",
    "build/eco/eco2/src/rtl/fpe_line_packer.sv",
    "build/eco/eco2/src/rtl/fpe_trial_quantizer.sv",
    "build/eco/eco2/src/rtl/fpe_block_compressor.sv",
    "build/eco/eco2/src/rtl/fpe_rate_controller.sv",
    "build/eco/eco2/src/rtl/fpe_bit_packer.sv",
    "build/eco/eco2/src/rtl/fpe_reg_port.sv",
    "build/eco/eco2/src/rtl/fpe_reg_file.sv",
    "build/eco/eco2/src/rtl/fpe_encoder.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 0.943, "target_ns": 0.943},
    {"port": "clk_reg", "period_ns": 8.0, "target_ns": 8.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [{"port": "rst_reg_n", "active": "low", "sync": false}],
  "bench": {
    "top": "fpe_encoder_tb",
    "files": ["build/eco/eco2/src/tb/fpe_encoder_tb.sv"],
    "inc": [],
    "data": ["build/eco/eco2/src/tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +cases=build/eco/eco2/src/tests/cases/",
      "+test=flat_top_budget +cases=build/eco/eco2/src/tests/cases/",
      "+test=gaze_rings +cases=build/eco/eco2/src/tests/cases/",
      "+test=budget_min +cases=build/eco/eco2/src/tests/cases/",
      "+test=budget_mid +cases=build/eco/eco2/src/tests/cases/",
      "+test=backpressure +cases=build/eco/eco2/src/tests/cases/",
      "+test=reg_snapshot +cases=build/eco/eco2/src/tests/cases/",
      "+test=reset_core +cases=build/eco/eco2/src/tests/cases/",
      "+test=reset_reg +cases=build/eco/eco2/src/tests/cases/",
      "+test=reset_defaults +cases=build/eco/eco2/src/tests/cases/",
      "+test=bitpos +cases=build/eco/eco2/src/tests/cases/",
      "+test=short_frames +cases=build/eco/eco2/src/tests/cases/"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco/eco2/src/model/fpe_model.py",
  "macros": ["fakeram_256x128"],
  "platform": "asap7",
  "flow": {"config": "flow/flow.mk", "sdc": ["constraints/fpe_encoder_func.sdc"]},
  "goal": {"figure": "bench_packed_line_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
