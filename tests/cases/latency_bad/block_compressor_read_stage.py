# expect: LATENCY over 11 cycles
# A register on the pack-buffer read data in the block compressor delays every block by a cycle ahead of the merge, so blocks leave up to 12 cycles after their last read address.
import pathlib
import shutil
import sys

source, target = (pathlib.Path(folder) for folder in sys.argv[1:3])
target.mkdir(parents=True, exist_ok=True)
for file in source.glob("*.sv"):
    shutil.copy(file, target)
path = target / "fpe_block_compressor.sv"
text = path.read_text()


def change(old, new):
    global text
    if text.count(old) != 1:
        sys.exit(f"block_compressor_read_stage: expected one {old!r} in {path}")
    text = text.replace(old, new)


stage = """\
  // Read data, one more register
  logic [119:0] read_word;

  always_ff @(posedge clk) begin
    read_word <= rd_data[119:0];
  end

"""
change("  // Lanes kept in the word on the read port", stage + "  // Lanes kept in the word on the read port")
change("rd_data[90 + 10*ch +: 10]", "read_word[90 + 10*ch +: 10]")
change(".word_data        (rd_data[119:0])", ".word_data        (read_word)")

# Everything after the read moves a cycle later; the reads and the issue spacing stay
change("logic [4:0][2:0] age_lane;", "logic [5:0][2:0] age_lane;")
change("age_lane <= {age_lane[3:0],", "age_lane <= {age_lane[4:0],")
change("assign step_load = age_valid[1] && age_first[1];", "assign step_load = age_valid[2] && age_first[2];")
change("""\
      if (age_valid[4])
        lane_keep[lane] = !age_last[4] || (3'(lane + 4) <= age_lane[4]);
      else
        lane_keep[lane] = !age_last[2] || (3'(lane) <= age_lane[2]);""", """\
      if (age_valid[5])
        lane_keep[lane] = !age_last[5] || (3'(lane + 4) <= age_lane[5]);
      else
        lane_keep[lane] = !age_last[3] || (3'(lane) <= age_lane[3]);""")
change(".enable      (age_valid[4] | rst),", ".enable      (age_valid[5] | rst),")
change(".first_word       (age_valid[2]),", ".first_word       (age_valid[3]),")
change(".predict          (age_valid[3]),", ".predict          (age_valid[4]),")
change(".second_word      (age_valid[4]),", ".second_word      (age_valid[5]),")
change(".assemble         (age_valid[5]),", ".assemble         (age_valid[6]),")
change(".line_first       (age_first[2]),", ".line_first       (age_first[3]),")
change("assign choose = age_valid[6];", "assign choose = age_valid[7];")
change("assign start_line = age_valid[3] && age_first[3];", "assign start_line = age_valid[4] && age_first[4];")

# The issue throttle counts the block in the extra stage
change("""\
    for (int a = 3; a < 7; a++) begin
      if (age_valid[a])
        unchosen_words = (age_last[a] && !age_first[a]) ? 5'd5 : 5'd4;
    end""", """\
    for (int a = 3; a < 8; a++) begin
      if (age_valid[a])
        unchosen_words += (age_last[a] && !age_first[a]) ? 5'd5 : 5'd4;
    end""")

path.write_text(text)
