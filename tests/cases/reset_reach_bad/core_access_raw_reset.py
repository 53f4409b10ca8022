# expect: reset_reach: clk_core: survivor u_reg_port.ack_level: reset reaches D
# The core side of the register port takes the core reset into its access condition directly, as release 1.0 did: the acknowledge flop and the read-data gate enable can take the reset's arrival differently.
import pathlib
import shutil
import sys

source, target = (pathlib.Path(folder) for folder in sys.argv[1:3])
target.mkdir(parents=True, exist_ok=True)
for file in source.glob("*.sv"):
    shutil.copy(file, target)
path = target / "fpe_reg_port.sv"
text = path.read_text()
old = "!ack_level && !rst_core_held &&"
if text.count(old) != 1:
    sys.exit(f"core_access_raw_reset: expected one {old!r} in {path}")
path.write_text(text.replace(old, "!ack_level && !rst &&"))
