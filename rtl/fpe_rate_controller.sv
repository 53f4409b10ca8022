// Chooses each block's candidate from the bits spent in its packed line and
// registers the chosen code for the bit packer. The terms of the fit test and
// of every candidate's next state that do not depend on the candidate are
// taken from the line state in the cycle after it changes, and the quantizers
// register the fit test with their codes. The choice cycle then only adds one
// term per candidate and steers muxes, and the loop from one block's state to
// the next closes within the block's four cycles.

module fpe_rate_controller
  import fpe_pkg::*;
#(
  parameter int NUM_QUANTIZERS = 2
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
  input  logic [NUM_QUANTIZERS-1:0][4:0]        width_sum,
  input  logic [NUM_QUANTIZERS-1:0][8:0]        code_fits,
  input  logic [NUM_QUANTIZERS-1:0][255:0]      code,
  output logic [NUM_QUANTIZERS-1:0]             choice,
  output logic                                  fit_any,
  output logic [4:0]                            fit_limit,

  // Chosen block to the bit packer
  output logic                                  pack_valid,
  output logic                                  pack_first,
  output logic                                  pack_send,
  output logic                                  pack_end,
  output logic                                  pack_last_block,
  output logic [255:0]                          pack_code,
  output logic [4:0][6:0]                       pack_position,
  output logic [2:0]                            pack_words,
  output logic                                  pack_push_end,
  output logic [2:0]                            pack_count,

  output logic                                  status_overrun_set,
  output logic                                  status_guard_set
);

  localparam int N = NUM_QUANTIZERS;

  // Line limits, taken from the frame's snapshot at the line start
  logic [10:0] budget_value;
  logic [10:0] block_words;
  logic [10:0] limit_words;

  always_comb begin
    budget_value = snap[start_tag].budget;
    block_words = {1'b0, start_blocks, 2'b0} + 11'd4;
    limit_words = (budget_value < block_words) ? budget_value : block_words;
  end

  // Line state
  logic [9:0]  budget_minus_one;
  logic [17:0] allowance;
  logic [15:0] bits_left;
  logic [5:0]  position;
  logic [6:0]  start_position;
  logic [7:0]  blocks_left;
  logic        line_cut;
  logic        block_first;

  // Terms taken from the state. A code of n = 16 + 8 S bits (S the sum of
  // the channel widths) fits when 4 n <= allowance, that is when S is at
  // most (allowance - 64) / 32. The quantizers compare their width sums with
  // that limit as they register them.
  logic        fit_any_next;
  logic [4:0]  fit_limit_next;
  logic [19:0] allowance_code_next;
  logic [19:0] allowance_fill_next;
  logic [16:0] left_code_next;
  logic [16:0] left_fill_next;

  always_comb begin
    logic [17:0] above;
    above = allowance - 18'd64;
    fit_any_next = allowance >= 18'd64;
    fit_limit_next = (above[17:5] > 13'd31) ? 5'd31 : above[9:5];
    allowance_code_next = {2'b0, allowance} + {10'b0, budget_minus_one} - 20'd64;
    allowance_fill_next = {2'b0, allowance} + {10'b0, budget_minus_one} - 20'd256 + {12'b0, position, 2'b0};
    left_code_next = {1'b0, bits_left} - 17'd16;
    left_fill_next = {1'b0, bits_left} - 17'd64 + {11'b0, position};
  end

  logic [19:0] allowance_code;
  logic [19:0] allowance_fill;
  logic [16:0] left_code;
  logic [16:0] left_fill;

  always_ff @(posedge clk) begin
    fit_any <= fit_any_next;
    fit_limit <= fit_limit_next;
    allowance_code <= allowance_code_next;
    allowance_fill <= allowance_fill_next;
    left_code <= left_code_next;
    left_fill <= left_fill_next;
  end

  // Every candidate's outcome
  logic [N-1:0]        fits;
  logic [N-1:0]        fill;
  logic [N-1:0][16:0]  left_after;
  logic [N-1:0][19:0]  allowance_after;
  logic [N-1:0][5:0]   position_after;
  logic [N-1:0][2:0]   words;
  logic [N-1:0]        push_end;
  logic [N-1:0][2:0]   push_count;

  always_comb begin
    for (int j = 0; j < N; j++) begin
      logic [8:0] block_end;
      block_end = {2'b0, start_position} + code_length[j];
      fits[j] = code_fits[j][8];
      fill[j] = (position != 6'd0) && (block_end < 9'd64);
      left_after[j] = fill[j] ? left_fill : left_code - {9'b0, width_sum[j], 3'b0};
      allowance_after[j] = fill[j] ? allowance_fill : allowance_code - {10'b0, width_sum[j], 5'b0};
      position_after[j] = fill[j] ? 6'd0 : block_end[5:0];
      words[j] = 3'((block_end - 9'd1) >> 6);
      push_end[j] = position_after[j] == 6'd0;
      push_count[j] = words[j] + {2'b0, push_end[j] || blocks_left == 8'd0};
    end
  end

  // Lowest candidate that fits, else the last, once for the state and once
  // for each eighth of the code
  function automatic logic [N-1:0] lowest_fit(input logic [N-1:0] fit);
    logic [N-1:0] result;
    for (int j = 0; j < N - 1; j++) begin
      result[j] = fit[j];
      for (int i = 0; i < j; i++) begin
        if (fit[i])
          result[j] = 1'b0;
      end
    end
    result[N-1] = ~|fit[N-2:0];
    return result;
  endfunction

  logic [N-1:0]      select;
  logic [7:0][N-1:0] code_select;

  always_comb begin
    select = lowest_fit(fits);
    for (int k = 0; k < 8; k++) begin
      logic [N-1:0] fit_copy;
      for (int j = 0; j < N; j++) begin
        fit_copy[j] = code_fits[j][k];
      end
      code_select[k] = lowest_fit(fit_copy);
    end
  end

  logic [16:0]  left_chosen;
  logic [19:0]  allowance_chosen;
  logic [5:0]   position_chosen;
  logic [255:0] code_chosen;
  logic [2:0]   words_chosen;
  logic         push_end_chosen;
  logic [2:0]   count_chosen;
  logic         cut;
  logic         block_last;

  always_comb begin
    left_chosen = '0;
    allowance_chosen = '0;
    position_chosen = '0;
    code_chosen = '0;
    words_chosen = '0;
    push_end_chosen = 1'b0;
    count_chosen = '0;
    cut = line_cut;
    for (int j = 0; j < N; j++) begin
      left_chosen |= select[j] ? left_after[j] : '0;
      allowance_chosen |= select[j] ? allowance_after[j] : '0;
      position_chosen |= select[j] ? position_after[j] : '0;
      for (int k = 0; k < 8; k++) begin
        code_chosen[32*k +: 32] |= code_select[k][j] ? code[j][32*k +: 32] : '0;
      end
      words_chosen |= select[j] ? words[j] : '0;
      push_end_chosen |= select[j] && push_end[j];
      count_chosen |= select[j] ? push_count[j] : '0;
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
      if (start_line) begin
        line_cut <= 1'b0;
        block_first <= 1'b1;
      end else if (choose) begin
        line_cut <= cut;
        block_first <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start_line) begin
      budget_minus_one <= 10'(budget_value - 11'd1);
      allowance <= 18'(budget_value - 11'd1);
      bits_left <= {10'(limit_words - 11'd1), 6'b0};
      position <= '0;
      start_position <= 7'd64;
      blocks_left <= start_blocks;
    end else if (choose) begin
      allowance <= allowance_chosen[17:0];
      bits_left <= left_chosen[15:0];
      position <= position_chosen;
      start_position <= {1'b0, position_chosen};
      blocks_left <= blocks_left - 8'd1;
    end
    if (choose) begin
      choice <= select;
      pack_first <= block_first;
      pack_send <= !cut;
      pack_end <= cut ? !line_cut : block_last;
      pack_last_block <= block_last;
      pack_words <= words_chosen;
      pack_push_end <= push_end_chosen;
      if (cut)
        pack_count <= (line_cut ? 3'd0 : (block_first ? 3'd2 : 3'd1));
      else
        pack_count <= count_chosen;
    end
  end

  // Chosen code and its start in the merge window. Every output word of the
  // merge shifts by its own copy of the start, so no select drives the whole
  // window. Synthesis must keep the copies apart.
  logic gated_clk_code;

  fpe_clock_gate u_gate_code (
    .clk         (clk),
    .enable      (choose | rst),
    .test_enable (scan_en),
    .gated_clk   (gated_clk_code)
  );

  always_ff @(posedge gated_clk_code) begin
    pack_code <= code_chosen;
    for (int i = 0; i < 5; i++) begin
      pack_position[i] <= start_position;
    end
  end

  // The guard's flag is reserved in this revision
  assign status_guard_set = 1'b0;

  // The state written in a choice cycle must be the state read by the very
  // next cycle, so the loop cannot stretch over extra register stages. The
  // terms taken from the state must be up to date at every choice.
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
      if (choose) begin
        assert (!start_line);
        for (int j = 0; j < N; j++)
          assert (code_fits[j] == {9{fit_any && width_sum[j] <= fit_limit}});
        assert (fit_any == fit_any_next && fit_limit == fit_limit_next && allowance_code == allowance_code_next
                && allowance_fill == allowance_fill_next && left_code == left_code_next && left_fill == left_fill_next);
      end
      if (choose && cut && !line_cut)
        assert (block_last);
    end
  end

endmodule
