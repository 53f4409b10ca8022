# expect: reset_reach: clk_reg: survivor acc_we: reset reaches enable of u_reg_port.u_hold_gate.u_icg
# The register-port side takes its reset into the start condition directly, as release 1.0 did: req_level and the holding registers' gate enable can take the reset's arrival differently.
import pathlib
import shutil
import sys

source, target = (pathlib.Path(folder) for folder in sys.argv[1:3])
target.mkdir(parents=True, exist_ok=True)
for file in source.glob("*.sv"):
    shutil.copy(file, target)
path = target / "fpe_reg_port.sv"
text = path.read_text()
old = "!reg_ack && !rst_reg_held;"
if text.count(old) != 1:
    sys.exit(f"reg_start_raw_reset: expected one {old!r} in {path}")
path.write_text(text.replace(old, "!reg_ack && !rst_reg;"))
