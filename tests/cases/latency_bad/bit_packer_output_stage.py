# expect: LATENCY over 11 cycles
# The two register stages after the merge from assertion_bad/bit_packer_output_stage.py, which the RTL assertion catches too, so blocks leave up to 13 cycles after their last read address.
import pathlib
import runpy

runpy.run_path(str(pathlib.Path(__file__).resolve().parents[1] / "assertion_bad" / "bit_packer_output_stage.py"),
               run_name="__main__")
