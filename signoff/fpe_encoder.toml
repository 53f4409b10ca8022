include = "signoff/fpe_encoder.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/base/1_synth.v"
odb = "build/flow/base/6_final.odb"
gds = "build/flow/base/6_final.gds"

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

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched after placement"
