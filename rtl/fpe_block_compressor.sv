// Reads packed lines from the pack buffer one 8-pixel block every four cycles
// and runs NUM_QUANTIZERS trial quantizers on each block. A block is issued
// only at a block boundary and only while few enough words lie ahead of it in
// the output path, so back-pressure stops the reads and never drops data.
// Block flags and the line's fields travel with the block down a short pipe
// so the rate controller and the bit packer see them at their own stages.

module fpe_block_compressor
  import fpe_pkg::*;
#(
  parameter int NUM_QUANTIZERS = 2
) (
  input  logic                                  clk,
  input  logic                                  rst,
  input  logic                                  scan_en,

  input  settings_t [1:0]                       snap,

  // Pack buffer
  input  logic                                  line_avail,
  input  logic                                  line_slot,
  input  logic [11:0]                           line_pixels,
  input  logic [12:0]                           line_index,
  input  logic                                  line_tag,
  input  logic                                  line_frame_last,
  output logic                                  line_take,
  output logic                                  rd_en,
  output logic                                  rd_slot,
  output logic [8:0]                            rd_word,
  input  logic [127:0]                          rd_data,
  output logic                                  line_done,

  // Line fields at the first block's start strobe
  output logic                                  start_line,
  output logic                                  start_tag,
  output logic [12:0]                           start_index,
  output logic                                  start_frame_last,
  output logic [7:0]                            start_blocks,

  // Candidates to the rate controller
  output logic                                  choose,
  output logic [NUM_QUANTIZERS-1:0][8:0]        code_length,
  output logic [NUM_QUANTIZERS-1:0][4:0]        width_sum,
  output logic [NUM_QUANTIZERS-1:0][8:0]        code_fits,
  output logic [NUM_QUANTIZERS-1:0][255:0]      code,
  input  logic [NUM_QUANTIZERS-1:0]             choice,
  input  logic                                  fit_any,
  input  logic [4:0]                            fit_limit,

  // Words in the output path and the block at the merge
  input  logic [4:0]                            queue_words,
  input  logic                                  pack_valid,
  input  logic [2:0]                            pack_count
);

  localparam int N = NUM_QUANTIZERS;
  localparam int WORDS_AHEAD_MAX = 10;

  // Block age pipe: bit a is set while a block issued a cycles ago is in flight
  logic [7:0] age_valid;
  logic [7:0] age_last;
  logic [7:0] age_first;
  logic [4:0][2:0] age_lane;

  // Current line
  logic        line_active;
  logic [7:0]  next_block;
  logic [7:0]  blocks_minus_one;
  logic [2:0]  last_lane;
  logic        current_slot;
  logic        current_tag;
  logic [12:0] current_index;
  logic        current_frame_last;

  // Issue decision at a block boundary
  logic        boundary;
  logic        take_line;
  logic        block_ready;
  logic        issue;
  logic [7:0]  issue_block;
  logic        issue_last;
  logic [7:0]  take_blocks;

  // A block is issued only while at most ten words lie ahead of it: those in
  // the output path, those of the block at the merge and at most five for the
  // block not yet chosen (four for a line's first block, whose header and
  // code of at most 232 bits make four words). A steady stream with enc_ready
  // high never has more, so after back-pressure the compressor waits only
  // until the stream is back to that spacing, and a block issued then keeps
  // its latency. The bound also keeps the queue from overflowing.
  logic [4:0] unchosen_words;
  logic [4:0] words_ahead;

  always_comb begin
    take_blocks = 8'((line_pixels - 12'd1) >> 3);
    boundary = !age_valid[0] && !age_valid[1] && !age_valid[2];
    take_line = !line_active && line_avail;
    issue_block = line_active ? next_block : 8'd0;
    issue_last = line_active ? (next_block == blocks_minus_one) : (take_blocks == 8'd0);
    unchosen_words = '0;
    for (int a = 3; a < 7; a++) begin
      if (age_valid[a])
        unchosen_words = (age_last[a] && !age_first[a]) ? 5'd5 : 5'd4;
    end
    words_ahead = queue_words + (pack_valid ? {2'b0, pack_count} : 5'd0) + unchosen_words;
    block_ready = words_ahead <= 5'(WORDS_AHEAD_MAX);
    issue = boundary && (line_active || line_avail) && block_ready;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      line_active <= 1'b0;
      next_block <= '0;
      line_take <= 1'b0;
      rd_en <= 1'b0;
      line_done <= 1'b0;
      age_valid <= '0;
    end else begin
      line_take <= issue && take_line;
      rd_en <= issue || age_valid[1];
      line_done <= age_valid[2] && age_last[2];
      age_valid <= {age_valid[6:0], issue};
      if (issue) begin
        next_block <= issue_block + 8'd1;
        line_active <= !issue_last;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue && take_line) begin
      current_slot <= line_slot;
      current_tag <= line_tag;
      current_index <= line_index;
      current_frame_last <= line_frame_last;
      blocks_minus_one <= take_blocks;
      last_lane <= 3'(line_pixels - 12'd1);
    end
    if (issue)
      rd_word <= {issue_block, 1'b0};
    else
      rd_word[0] <= 1'b1;
    if (issue)
      rd_slot <= take_line ? line_slot : current_slot;
    age_last <= {age_last[6:0], issue && issue_last};
    age_first <= {age_first[6:0], issue && take_line};
    age_lane <= {age_lane[3:0], take_line ? 3'(line_pixels - 12'd1) : last_lane};
  end

  // Line fields for the rate controller and the bit packer
  assign start_line = age_valid[3] && age_first[3];
  assign start_tag = current_tag;
  assign start_index = current_index;
  assign start_frame_last = current_frame_last;
  assign start_blocks = blocks_minus_one;

  // Steps of the line's frame; every quantizer keeps its own copy, and so
  // does the rebuild of the previous pixel below
  logic                  step_load;
  logic                  gated_clk_steps;
  logic [N-1:0][3:0]     step_value;
  logic [N-2:0][3:0]     steps_copy;
  logic [N-1:0][3:0]     step;

  assign step_load = age_valid[1] && age_first[1];

  always_comb begin
    for (int j = 0; j < N - 1; j++) begin
      step_value[j] = snap[current_tag].steps[j];
    end
    step_value[N-1] = 4'(COARSEST_STEP);
  end

  fpe_clock_gate u_gate_steps (
    .clk         (clk),
    .enable      (step_load | rst),
    .test_enable (scan_en),
    .gated_clk   (gated_clk_steps)
  );

  always_ff @(posedge gated_clk_steps) begin
    for (int j = 0; j < N - 1; j++) begin
      steps_copy[j] <= step_value[j];
    end
  end

  always_comb begin
    for (int j = 0; j < N - 1; j++) begin
      step[j] = steps_copy[j];
    end
    step[N-1] = 4'(COARSEST_STEP);
  end

  // Lanes kept in the word on the read port (the last block is filled with pixel L-1)
  logic [3:0] lane_keep;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      if (age_valid[4])
        lane_keep[lane] = !age_last[4] || (3'(lane + 4) <= age_lane[4]);
      else
        lane_keep[lane] = !age_last[2] || (3'(lane) <= age_lane[2]);
    end
  end

  // Previous block's pixel 7, rebuilt with every candidate's step as its
  // second word passes
  logic               gated_clk_rebuilt;
  logic [N-1:0][29:0] rebuilt_previous;

  fpe_clock_gate u_gate_rebuilt (
    .clk         (clk),
    .enable      (age_valid[4] | rst),
    .test_enable (scan_en),
    .gated_clk   (gated_clk_rebuilt)
  );

  always_ff @(posedge gated_clk_rebuilt) begin
    for (int j = 0; j < N; j++) begin
      for (int ch = 0; ch < 3; ch++) begin
        logic [9:0] low_mask;
        low_mask = 10'((11'd1 << step[j]) - 11'd1);
        rebuilt_previous[j][10*ch +: 10] <= (rd_data[90 + 10*ch +: 10] & ~low_mask) | 10'((11'd1 << step[j]) >> 1);
      end
    end
  end

  // Trial quantizers
  for (genvar j = 0; j < N; j++) begin : g_candidate
    fpe_trial_quantizer #(
      .NUM_QUANTIZERS (N)
    ) u_quantizer (
      .clk              (clk),
      .rst              (rst),
      .scan_en          (scan_en),
      .step_value       (step_value[j]),
      .step_load        (step_load),
      .word_data        (rd_data[119:0]),
      .lane_keep        (lane_keep),
      .rebuilt_previous (rebuilt_previous),
      .first_word       (age_valid[2]),
      .predict          (age_valid[3]),
      .second_word      (age_valid[4]),
      .assemble         (age_valid[5]),
      .line_first       (age_first[2]),
      .previous_choice  (choice),
      .fit_any          (fit_any),
      .fit_limit        (fit_limit),
      .code_length      (code_length[j]),
      .width_sum        (width_sum[j]),
      .code_fits        (code_fits[j]),
      .code             (code[j])
    );
  end

  assign choose = age_valid[6];

  // At most one block every four cycles, counted between first-word reads
  logic       first_read;
  logic [2:0] read_spacing;

  assign first_read = rd_en && !rd_word[0];

  always_ff @(posedge clk) begin
    if (rst)
      read_spacing <= 3'd4;
    else if (first_read)
      read_spacing <= 3'd1;
    else if (read_spacing != 3'd4)
      read_spacing <= read_spacing + 3'd1;
  end

  always_ff @(posedge clk) begin
    if (!rst && first_read)
      assert (read_spacing == 3'd4);
  end

endmodule
