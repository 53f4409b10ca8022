include = "signoff/fpe_encoder.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/base/1_synth.v"
odb = "build/flow/base/8_final.odb"
gds = "build/flow/base/8_final.gds"

# Committed hand-off views equal the ones the build writes
[[rebuilt]]
committed = "views/base/fpe_encoder.lef"
built = "build/flow/base/views/fpe_encoder.lef"

[[rebuilt]]
committed = "views/base/fpe_encoder_*.lib"
built = "build/flow/base/views/fpe_encoder_*.lib"

[[mode]]
name = "func"
sdc = ["constraints/fpe_encoder_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fpe_encoder_shift.sdc"]

[[macro]]
name = "fakeram_256x128"

# Register port crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.req_level", "u_reg_port.ack_level"]
reason = "request and acknowledge levels of the four-phase register handshake"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.addr_hold", "u_reg_port.wdata_hold", "u_reg_port.we_hold", "u_reg_port.rdata_hold"]
reason = "held while the synchronized request or acknowledge that qualifies them is high"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_reg_n"]
modes = ["func"]
reason = "asynchronous reset pins, released through fpe_reset_sync"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_reg_n"]
modes = ["shift"]
reason = "the reset synchronizers are bypassed by scan_mode in shift mode"

# Ports that the register map and the pixel format leave unused
[[allow]]
what = "constant_output"
names = ["reg_rdata[16]", "reg_rdata[17]", "reg_rdata[18]", "reg_rdata[19]", "reg_rdata[21]", "reg_rdata[23]",
         "reg_rdata[24]", "reg_rdata[27]", "reg_rdata[28]", "reg_rdata[29]", "reg_rdata[31]"]
reason = "unused register bits read zero; with NUM_QUANTIZERS = 2 no register reaches bit 16, and ID (0x4650_0102) sets only bits 20, 22, 25, 26 and 30 above it"

[[allow]]
what = "unread_input"
names = ["s_axis_tdata[60]", "s_axis_tdata[61]", "s_axis_tdata[62]", "s_axis_tdata[63]"]
reason = "bits 63:60 of a pixel beat are ignored by the pixel format"

# Synthesis folds this register away in every revision: it has no reset and
# loads only the constant 1, so from its unknown power-up value it can only
# become 1, and synthesis takes that value from the start (an X of the RTL
# may be either). The push register that it feeds, push_word_info[0], then
# rests on the check's random runs.
[[retimed]]
registers = ["u_line_packer.hold_info[0]"]
reason = "synthesis replaces the line packer's unreset hold_info[0], which only ever loads 1, by the constant 1"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched after placement"

# Ports that the specification's limits leave without an entry in some mode.
# Clock and reset pins get the same driver as every other input.
[[timing.port]]
name = "clk_*"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "rst_*"
driver = "BUFx2_ASAP7_75t_R"

# In functional mode the chain ends are timed with the tightest functional
# budgets, the pixel input's 380 ps in and the encoded output's 425 ps out.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.425]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

# In shift mode the functional ports keep their functional budgets
[[timing.port]]
name = "s_axis_*"
modes = ["shift"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "enc_*"
modes = ["shift"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.425]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "gaze_*"
modes = ["shift"]
input_ns = [0.0, 0.470]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "reg_*"
modes = ["shift"]
input_ns = [0.0, 3.2]
output_ns = [0.0, 3.2]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0
