// Chooses each block's candidate from the bits spent in its packed line and
// registers the chosen code for the bit packer. Every candidate's next state
// is computed beside the fit test, so the choice only steers muxes and the
// loop from one block's state to the next closes in the choice cycle.
// Allowance, bits left and blocks left are kept as registers from line start.

module fpe_rate_controller
  import fpe_pkg::*;
#(
  parameter int NUM_QUANTIZERS = 4
) (
  input  logic                                  clk,
  input  logic                                  rst,
  input  logic                                  scan_en,

  input  settings_t [1:0]                       snap,

  input  logic                                  start_line,
  input  logic                                  start_tag,
  input  logic [7:0]                            start_blocks,

  input  logic                                  choose,
  input  logic [NUM_QUANTIZERS-1:0][8:0]        code_length,
  input  logic [NUM_QUANTIZERS-1:0][255:0]      code,
  output logic [NUM_QUANTIZERS-1:0]             choice,

  // Chosen block to the bit packer
  output logic                                  pack_valid,
  output logic                                  pack_first,
  output logic                                  pack_send,
  output logic                                  pack_end,
  output logic                                  pack_last_block,
  output logic [255:0]                          pack_code,
  output logic [8:0]                            pack_shift,
  output logic [2:0]                            pack_words,
  output logic                                  pack_push_end,

  output logic                                  status_overrun_set,
  output logic                                  status_guard_set
);

  localparam int N = NUM_QUANTIZERS;

  // Budget working copy and line limits
  logic        gated_clk_budget;
  logic [10:0] budget_copy;
  logic [7:0]  line_blocks;
  logic        line_init;
  logic [10:0] block_words;
  logic [10:0] limit_words;

  fpe_clock_gate u_gate_budget (
    .clk         (clk),
    .enable      (start_line | rst),
    .test_enable (scan_en),
    .gated_clk   (gated_clk_budget)
  );

  always_ff @(posedge gated_clk_budget) begin
    budget_copy <= snap[start_tag].budget;
    line_blocks <= start_blocks;
  end

  always_ff @(posedge clk) begin
    if (rst)
      line_init <= 1'b0;
    else
      line_init <= start_line;
  end

  assign block_words = {1'b0, line_blocks, 2'b0} + 11'd4;
  assign limit_words = (budget_copy < block_words) ? budget_copy : block_words;

  // Line state
  logic [9:0]  budget_minus_one;
  logic [17:0] allowance;
  logic [15:0] bits_left;
  logic [5:0]  position;
  logic [6:0]  start_position;
  logic [7:0]  blocks_left;
  logic        line_cut;
  logic        block_first;

  // Every candidate's outcome
  logic [N-1:0]        fits;
  logic [N-1:0]        fill;
  logic [N-1:0][8:0]   spent;
  logic [N-1:0][16:0]  left_after;
  logic [N-1:0][19:0]  allowance_after;
  logic [N-1:0][5:0]   position_after;
  logic [N-1:0][8:0]   shift;
  logic [N-1:0][2:0]   words;
  logic [N-1:0]        push_end;
  logic [N-1:0][6:0]   start_after;
  logic [16:0]         left_fill;
  logic [19:0]         allowance_base;
  logic [19:0]         allowance_fill;

  always_comb begin
    allowance_base = {2'b0, allowance} + {10'b0, budget_minus_one};
    allowance_fill = allowance_base - 20'd256 + {12'b0, position, 2'b0};
    left_fill = {1'b0, bits_left} - 17'd64 + {11'b0, position};
    for (int j = 0; j < N; j++) begin
      logic [8:0] block_end;
      block_end = {2'b0, start_position} + code_length[j];
      fits[j] = {7'b0, code_length[j], 2'b0} <= allowance;
      fill[j] = (position != 6'd0) && (block_end < 9'd64);
      spent[j] = fill[j] ? 9'd64 - {3'b0, position} : code_length[j];
      left_after[j] = fill[j] ? left_fill : {1'b0, bits_left} - {8'b0, code_length[j]};
      allowance_after[j] = fill[j] ? allowance_fill : allowance_base - {9'b0, code_length[j], 2'b0};
      position_after[j] = fill[j] ? 6'd0 : block_end[5:0];
      shift[j] = 9'd320 - block_end;
      words[j] = 3'((block_end - 9'd1) >> 6);
      push_end[j] = (position_after[j] == 6'd0) && !(blocks_left == 8'd1 && left_after[j] < 17'd256);
      start_after[j] = (position_after[j] == 6'd0 && !push_end[j]) ? 7'd64 : {1'b0, position_after[j]};
    end
  end

  // Lowest candidate that fits, else the last
  logic [N-1:0] select;

  always_comb begin
    for (int j = 0; j < N - 1; j++) begin
      select[j] = fits[j];
      for (int i = 0; i < j; i++) begin
        if (fits[i])
          select[j] = 1'b0;
      end
    end
    select[N-1] = ~|fits[N-2:0];
  end

  logic [16:0]  left_chosen;
  logic [19:0]  allowance_chosen;
  logic [5:0]   position_chosen;
  logic [255:0] code_chosen;
  logic [8:0]   shift_chosen;
  logic [2:0]   words_chosen;
  logic         push_end_chosen;
  logic [6:0]   start_chosen;
  logic         cut;
  logic         block_last;

  always_comb begin
    left_chosen = '0;
    allowance_chosen = '0;
    position_chosen = '0;
    code_chosen = '0;
    shift_chosen = '0;
    words_chosen = '0;
    push_end_chosen = 1'b0;
    start_chosen = '0;
    cut = line_cut;
    for (int j = 0; j < N; j++) begin
      left_chosen |= select[j] ? left_after[j] : '0;
      allowance_chosen |= select[j] ? allowance_after[j] : '0;
      position_chosen |= select[j] ? position_after[j] : '0;
      code_chosen |= select[j] ? code[j] : '0;
      shift_chosen |= select[j] ? shift[j] : '0;
      words_chosen |= select[j] ? words[j] : '0;
      push_end_chosen |= select[j] && push_end[j];
      start_chosen |= select[j] ? start_after[j] : '0;
      cut |= select[j] && left_after[j][16];
    end
    block_last = blocks_left == 8'd0;
  end

  // State update, in the choice cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      pack_valid <= 1'b0;
      status_overrun_set <= 1'b0;
      line_cut <= 1'b0;
      block_first <= 1'b0;
    end else begin
      pack_valid <= choose;
      status_overrun_set <= choose && cut && !line_cut;
      if (line_init) begin
        line_cut <= 1'b0;
        block_first <= 1'b1;
      end else if (choose) begin
        line_cut <= cut;
        block_first <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (line_init) begin
      budget_minus_one <= 10'(budget_copy - 11'd1);
      allowance <= 18'(budget_copy - 11'd1);
      bits_left <= {10'(limit_words - 11'd1), 6'b0};
      position <= '0;
      start_position <= 7'd64;
      blocks_left <= line_blocks;
    end else if (choose) begin
      allowance <= allowance_chosen[17:0];
      bits_left <= left_chosen[15:0];
      position <= position_chosen;
      start_position <= start_chosen;
      blocks_left <= blocks_left - 8'd1;
    end
    if (choose) begin
      choice <= select;
      pack_first <= block_first;
      pack_send <= !cut;
      pack_end <= cut ? !line_cut : block_last;
      pack_last_block <= block_last;
      pack_shift <= shift_chosen;
      pack_words <= words_chosen;
      pack_push_end <= push_end_chosen;
    end
  end

  // Chosen code register
  logic gated_clk_code;

  fpe_clock_gate u_gate_code (
    .clk         (clk),
    .enable      (choose | rst),
    .test_enable (scan_en),
    .gated_clk   (gated_clk_code)
  );

  always_ff @(posedge gated_clk_code) begin
    pack_code <= code_chosen;
  end

  // The guard's flag is reserved in this revision
  assign status_guard_set = 1'b0;

  // The state written in a choice cycle must be the state read by the very
  // next cycle, so the loop cannot stretch over extra register stages.
  logic        check_next;
  logic [15:0] expected_bits_left;
  logic [17:0] expected_allowance;
  logic [5:0]  expected_position;

  always_ff @(posedge clk) begin
    if (rst) begin
      check_next <= 1'b0;
    end else begin
      check_next <= choose && !cut;
      expected_bits_left <= left_chosen[15:0];
      expected_allowance <= allowance_chosen[17:0];
      expected_position <= position_chosen;
      if (check_next)
        assert (bits_left == expected_bits_left && allowance == expected_allowance && position == expected_position);
      if (choose)
        assert (!line_init);
      if (choose && cut && !line_cut)
        assert (block_last);
    end
  end

endmodule
