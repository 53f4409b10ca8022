# expect: fpe_bit_packer.sv:363: Assertion failed
# Two register stages between the merge and the output queue delay every word by two cycles, so blocks leave up to 13 cycles after their last read address.
import pathlib
import shutil
import sys

source, target = (pathlib.Path(folder) for folder in sys.argv[1:3])
target.mkdir(parents=True, exist_ok=True)
for file in source.glob("*.sv"):
    shutil.copy(file, target)
path = target / "fpe_bit_packer.sv"
text = path.read_text()


def change(old, new):
    global text
    if text.count(old) != 1:
        sys.exit(f"bit_packer_output_stage: expected one {old!r} in {path}")
    text = text.replace(old, new)


# One stage still meets the bound. The issue throttle counts the staged words,
# and words that bypass the queue had a cycle to spare.
stages = """\
  // Merge output registers
  logic [1:0][4:0][63:0] staged;
  logic [1:0][2:0]       staged_count;
  logic [1:0][4:0]       staged_last;
  logic [1:0][4:0]       staged_mark;
  logic [1:0][4:0][31:0] staged_time;

  always_ff @(posedge clk) begin
    if (rst)
      staged_count <= '0;
    else
      staged_count <= {staged_count[0], merged_count};
  end

  always_ff @(posedge clk) begin
    staged <= {staged[0], merged};
    staged_last <= {staged_last[0], merged_last};
    staged_mark <= {staged_mark[0], merged_mark};
    staged_time <= {staged_time[0], merged_time};
  end

"""
change("  // The head is one-hot", stages + "  // The head is one-hot")

# Queue and bypass take the words from the last stage
change("(merged_count != 3'd0)", "(staged_count[1] != 3'd0)")
change("head_data : merged[0]", "head_data : staged[1][0]")
change("head_last : merged_last[0]", "head_last : staged_last[1][0]")
change("push_count = merged_count -", "push_count = staged_count[1] -")
for field in ("", "_last", "_mark", "_time"):
    change(f"<= merged{field}[source]", f"<= staged{field}[1][source]")
change("head_mark : merged_mark[0]", "head_mark : staged_mark[1][0]")
change("head_time : merged_time[0]", "head_time : staged_time[1][0]")

# The issue throttle counts the staged words as queued
change("+ 5'(output_valid_next);", "+ 5'(output_valid_next) + 5'(merged_count) + 5'(staged_count[0]);")

path.write_text(text)
