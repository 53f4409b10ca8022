{
  "top": "fpe_encoder",
  "files": [
    "rtl/fpe_pkg.sv",
    "rtl/fpe_sram_256x128.sv",
    "rtl/fpe_clock_gate.sv",
    "rtl/fpe_sync.sv",
    "rtl/fpe_reset_sync.sv",
    "rtl/fpe_input_port.sv",
    "rtl/fpe_zone_map.sv",
    "rtl/fpe_row_filter.sv",
    "rtl/fpe_line_store.sv",
    "rtl/fpe_column_filter.sv",
    "rtl/fpe_fovea_delay.sv",
    "rtl/fpe_line_packer.sv",
    "rtl/fpe_trial_quantizer.sv",
    "rtl/fpe_block_compressor.sv",
    "rtl/fpe_rate_controller.sv",
    "rtl/fpe_bit_packer.sv",
    "rtl/fpe_reg_port.sv",
    "rtl/fpe_reg_file.sv",
    "rtl/fpe_encoder.sv"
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
    "files": ["tb/fpe_encoder_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=flat_top_budget",
      "+test=gaze_rings",
      "+test=budget_min",
      "+test=budget_mid",
      "+test=backpressure",
      "+test=reg_snapshot",
      "+test=reset_core",
      "+test=reset_reg",
      "+test=reset_defaults",
      "+test=bitpos",
      "+test=short_frames"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/fpe_model.py",
  "macros": ["fakeram_256x128"],
  "platform": "asap7",
  "flow": {"config": "flow/flow.mk", "sdc": ["constraints/fpe_encoder_func.sdc"]},
  "goal": {"figure": "bench_packed_line_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
