# expect: reset_reach: clk_core: survivor u_reg_file.write_data[0]: reset reaches enable of u_reg_file.u_stage_gate.u_icg
# The register file's write stage takes the core reset directly, as release 1.0 did: the write-data registers keep their state through a reset, and their gate enable sees it through logic alone.
import pathlib
import shutil
import sys

source, target = (pathlib.Path(folder) for folder in sys.argv[1:3])
target.mkdir(parents=True, exist_ok=True)
for file in source.glob("*.sv"):
    shutil.copy(file, target)
path = target / "fpe_reg_file.sv"
text = path.read_text()
old = "assign write = acc_valid && acc_we;"
if text.count(old) != 1:
    sys.exit(f"file_write_raw_reset: expected one {old!r} in {path}")
path.write_text(text.replace(old, "assign write = acc_valid && acc_we && !rst;"))
