# fpe_encoder, one eye's foveated downsample-and-pack link encoder
kind = "block"
kit = "asap7"
cells = 96000                      # twice the 48,000-cell estimate

[limits]
ir_drop_pct = 1.5                # the block's half of the 3% limit, shared with the bridge grid

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Each SRAM counts 3 mW: its Liberty model gives about 3 mW when clocked at
# 1.06 GHz, so no macro_mw is added on top of it
[power]
corner = "SS"

[timing]
max_delay_ns = 0.943               # clock-domain crossings and asynchronous resets

# Clocks
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "clk_reg"
modes = ["func"]
period_ns = 8.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.010, 0.030]

# Pixel input, west edge
[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Encoded output, east edge
[[timing.port]]
name = "enc_*"
modes = ["func"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.425]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Gaze port, south edge
[[timing.port]]
name = "gaze_*"
modes = ["func"]
input_ns = [0.0, 0.470]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Register port, south edge, on clk_reg
[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 3.2]
output_ns = [0.0, 3.2]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

# Scan data in shift mode
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

# Throughput, from the workload run of the top-level bench
[[goal]]
figure = "bench_packed_line_cycles"
max = 1024

[[goal]]
figure = "bench_input_stall_cycles"
max = 0

# Outline fixed at RTL freeze: 46% utilization, 2:1, die 321.408 x 162.270 um
[[goal]]
figure = "die_area_um2"
min = 52150
max = 52160
