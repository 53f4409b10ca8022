# expect: fpe_rate_controller.sv:308: Assertion failed
# The bits left, allowance and position are written one cycle after the choice, so the rate-control loop takes two cycles instead of one.
import pathlib
import shutil
import sys

source, target = (pathlib.Path(folder) for folder in sys.argv[1:3])
target.mkdir(parents=True, exist_ok=True)
for file in source.glob("*.sv"):
    shutil.copy(file, target)
path = target / "fpe_rate_controller.sv"
text = path.read_text()


def change(old, new):
    global text
    if text.count(old) != 1:
        sys.exit(f"rate_controller_state_lag: expected one {old!r} in {path}")
    text = text.replace(old, new)


lag = """\
  // Chosen state, written back a cycle late
  logic        update_late;
  logic [17:0] allowance_late;
  logic [15:0] bits_left_late;
  logic [5:0]  position_late;

  always_ff @(posedge clk) begin
    if (rst)
      update_late <= 1'b0;
    else
      update_late <= choose;
  end

  always_ff @(posedge clk) begin
    allowance_late <= allowance_chosen[17:0];
    bits_left_late <= left_chosen[15:0];
    position_late <= position_chosen;
  end

"""
change("  // State update, in the choice cycle\n", lag + "  // State update, in the choice cycle\n")

# A line start still overrides the late write
change("""\
    end else if (choose) begin
      allowance <= allowance_chosen[17:0];
      bits_left <= left_chosen[15:0];
      position <= position_chosen;
      start_position <= {1'b0, position_chosen};
      blocks_left <= blocks_left - 8'd1;
    end
""", """\
    end else begin
      if (update_late) begin
        allowance <= allowance_late;
        bits_left <= bits_left_late;
        position <= position_late;
      end
      if (choose) begin
        start_position <= {1'b0, position_chosen};
        blocks_left <= blocks_left - 8'd1;
      end
    end
""")

path.write_text(text)
