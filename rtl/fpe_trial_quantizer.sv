// One candidate of the block compressor: quantizes a block with its own step,
// takes the differences, finds the channel widths and assembles the code.
// The first pack-buffer word is handled two cycles ahead of the second, so the
// first difference can wait for the previous block's choice. The code leaves
// right-aligned, most significant bit first, and is placed combinationally in
// the rate controller's cycle.

module fpe_trial_quantizer #(
  parameter int NUM_QUANTIZERS = 4
) (
  input  logic                                  clk,
  input  logic                                  rst,
  input  logic                                  scan_en,

  input  logic [3:0]                            step,
  input  logic [119:0]                          word_data,
  input  logic [3:0]                            lane_keep,
  input  logic [NUM_QUANTIZERS-1:0][29:0]       rebuilt_previous,
  input  logic                                  first_word,
  input  logic                                  predict,
  input  logic                                  second_word,
  input  logic                                  assemble,
  input  logic                                  line_first,
  input  logic [NUM_QUANTIZERS-1:0]             previous_choice,

  output logic [8:0]                            code_length,
  output logic [255:0]                          code
);

  localparam int N = NUM_QUANTIZERS;

  // Quantized lanes of the word on the read port
  logic [3:0][2:0][8:0] lane_q;
  logic [3:1][2:0][9:0] inner_difference;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      for (int ch = 0; ch < 3; ch++) begin
        lane_q[lane][ch] = 9'(word_data[30*lane + 10*(2-ch) +: 10] >> step);
      end
    end
    for (int lane = 1; lane < 4; lane++) begin
      for (int ch = 0; ch < 3; ch++) begin
        inner_difference[lane][ch] = lane_keep[lane] ? {1'b0, lane_q[lane][ch]} - {1'b0, lane_q[lane-1][ch]} : '0;
      end
    end
  end

  // First difference against every candidate's rebuilt pixel
  logic [N-1:0][2:0][9:0] first_option;

  always_comb begin
    for (int j = 0; j < N; j++) begin
      for (int ch = 0; ch < 3; ch++) begin
        first_option[j][ch] = {1'b0, lane_q[0][ch]} - {1'b0, 9'(rebuilt_previous[j][10*(2-ch) +: 10] >> step)};
      end
    end
  end

  // Magnitude bits of a difference, the width is their length plus one
  function automatic logic [8:0] magnitude(input logic [9:0] value);
    return value[9] ? ~value[8:0] : value[8:0];
  endfunction

  // Stage A, first word
  logic                    gated_clk_a;
  logic [2:0][8:0]         q0_a;
  logic [2:0][8:0]         q3_a;
  logic [N-1:0][2:0][9:0]  first_option_a;
  logic [3:1][2:0][9:0]    difference_a;
  logic [2:0][8:0]         magnitude_a;
  logic [2:0]              nonzero_a;

  fpe_clock_gate u_gate_a (
    .clk         (clk),
    .enable      (first_word | rst),
    .test_enable (scan_en),
    .gated_clk   (gated_clk_a)
  );

  always_ff @(posedge gated_clk_a) begin
    for (int ch = 0; ch < 3; ch++) begin
      q0_a[ch] <= lane_q[0][ch];
      q3_a[ch] <= lane_q[3][ch];
      magnitude_a[ch] <= magnitude(inner_difference[1][ch]) | magnitude(inner_difference[2][ch]) | magnitude(inner_difference[3][ch]);
      nonzero_a[ch] <= |{inner_difference[1][ch], inner_difference[2][ch], inner_difference[3][ch]};
    end
    first_option_a <= first_option;
    difference_a <= inner_difference;
  end

  // Stage B, first difference chosen by the previous block's choice
  logic            gated_clk_b;
  logic [2:0][9:0] first_difference;
  logic [2:0][9:0] difference_b;
  logic [2:0][8:0] magnitude_b;
  logic [2:0]      nonzero_b;

  always_comb begin
    for (int ch = 0; ch < 3; ch++) begin
      first_difference[ch] = line_first ? {1'b0, q0_a[ch]} : '0;
      for (int j = 0; j < N; j++) begin
        first_difference[ch] |= (previous_choice[j] && !line_first) ? first_option_a[j][ch] : '0;
      end
    end
  end

  fpe_clock_gate u_gate_b (
    .clk         (clk),
    .enable      (predict | rst),
    .test_enable (scan_en),
    .gated_clk   (gated_clk_b)
  );

  always_ff @(posedge gated_clk_b) begin
    for (int ch = 0; ch < 3; ch++) begin
      difference_b[ch] <= first_difference[ch];
      magnitude_b[ch] <= magnitude_a[ch] | magnitude(first_difference[ch]);
      nonzero_b[ch] <= nonzero_a[ch] | (|first_difference[ch]);
    end
  end

  // Stage C, second word and channel widths
  logic            gated_clk_c;
  logic [3:0][2:0][9:0] second_difference;
  logic [2:0][8:0] magnitude_all;
  logic [2:0]      nonzero_all;
  logic [2:0][3:0] width;
  logic [3:0][2:0][9:0] difference_c;
  logic [2:0][3:0] width_c;

  always_comb begin
    for (int ch = 0; ch < 3; ch++) begin
      second_difference[0][ch] = lane_keep[0] ? {1'b0, lane_q[0][ch]} - {1'b0, q3_a[ch]} : '0;
      for (int lane = 1; lane < 4; lane++) begin
        second_difference[lane][ch] = inner_difference[lane][ch];
      end
      magnitude_all[ch] = magnitude_b[ch];
      nonzero_all[ch] = nonzero_b[ch];
      for (int lane = 0; lane < 4; lane++) begin
        magnitude_all[ch] |= magnitude(second_difference[lane][ch]);
        nonzero_all[ch] |= |second_difference[lane][ch];
      end
      width[ch] = nonzero_all[ch] ? 4'd1 : 4'd0;
      for (int bit_index = 0; bit_index < 9; bit_index++) begin
        if (magnitude_all[ch][bit_index])
          width[ch] = 4'(bit_index + 2);
      end
    end
  end

  fpe_clock_gate u_gate_c (
    .clk         (clk),
    .enable      (second_word | rst),
    .test_enable (scan_en),
    .gated_clk   (gated_clk_c)
  );

  always_ff @(posedge gated_clk_c) begin
    difference_c <= second_difference;
    width_c <= width;
  end

  // Stage D, channel segments: width field, then eight differences of that width
  logic [2:0][7:0][9:0] field;
  logic [2:0][83:0]     segment;
  logic [4:0]           width_sum_gb;
  logic [4:0]           width_sum_all;

  always_comb begin
    for (int ch = 0; ch < 3; ch++) begin
      field[ch][0] = difference_b[ch];
      for (int i = 1; i < 4; i++) begin
        field[ch][i] = difference_a[i][ch];
        field[ch][i+4] = difference_c[i][ch];
      end
      field[ch][4] = difference_c[0][ch];
    end
    for (int ch = 0; ch < 3; ch++) begin
      logic [9:0]       mask;
      logic [3:0][19:0] pair;
      logic [1:0][39:0] quad;
      logic [79:0]      body;
      mask = 10'((11'd1 << width_c[ch]) - 11'd1);
      for (int i = 0; i < 4; i++) begin
        pair[i] = ({10'b0, field[ch][2*i] & mask} << width_c[ch]) | {10'b0, field[ch][2*i+1] & mask};
      end
      for (int i = 0; i < 2; i++) begin
        quad[i] = ({20'b0, pair[2*i]} << {width_c[ch], 1'b0}) | {20'b0, pair[2*i+1]};
      end
      body = ({40'b0, quad[0]} << {width_c[ch], 2'b0}) | {40'b0, quad[1]};
      segment[ch] = ({80'b0, width_c[ch]} << {width_c[ch], 3'b0}) | {4'b0, body};
    end
    width_sum_gb = {1'b0, width_c[1]} + {1'b0, width_c[2]};
    width_sum_all = width_sum_gb + {1'b0, width_c[0]};
  end

  logic            gated_clk_d;
  logic [2:0][83:0] segment_d;
  logic [3:0]      step_d;
  logic [3:0]      width_b_d;
  logic [4:0]      width_sum_gb_d;
  logic [4:0]      width_sum_all_d;

  fpe_clock_gate u_gate_d (
    .clk         (clk),
    .enable      (assemble | rst),
    .test_enable (scan_en),
    .gated_clk   (gated_clk_d)
  );

  always_ff @(posedge gated_clk_d) begin
    segment_d <= segment;
    step_d <= step;
    width_b_d <= width_c[2];
    width_sum_gb_d <= width_sum_gb;
    width_sum_all_d <= width_sum_all;
    code_length <= 9'd16 + {1'b0, width_sum_all, 3'b0};
  end

  // Code placement: step, then the R, G and B segments
  assign code = ({252'b0, step_d} << 12 << {width_sum_all_d, 3'b0})
              | ({172'b0, segment_d[0]} << 8 << {width_sum_gb_d, 3'b0})
              | ({172'b0, segment_d[1]} << 4 << {width_b_d, 3'b0})
              | {172'b0, segment_d[2]};

endmodule
