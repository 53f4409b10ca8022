// One candidate of the block compressor: quantizes a block with its own step,
// takes the differences, finds the channel widths and assembles the code.
// The first pack-buffer word is handled two cycles ahead of the second, so the
// first difference can wait for the previous block's choice. The widths and
// the channel segments are built in the cycle after the second word, and the
// code leaves left-aligned, most significant bit first, placed
// combinationally in the rate controller's cycle.

module fpe_trial_quantizer #(
  parameter int NUM_QUANTIZERS = 2
) (
  input  logic                                  clk,
  input  logic                                  rst,
  input  logic                                  scan_en,

  input  logic [3:0]                            step_value,
  input  logic                                  step_load,
  input  logic [119:0]                          word_data,
  input  logic [3:0]                            lane_keep,
  input  logic [NUM_QUANTIZERS-1:0][29:0]       rebuilt_previous,
  input  logic                                  first_word,
  input  logic                                  predict,
  input  logic                                  second_word,
  input  logic                                  assemble,
  input  logic                                  line_first,
  input  logic [NUM_QUANTIZERS-1:0]             previous_choice,
  input  logic                                  fit_any,
  input  logic [4:0]                            fit_limit,

  output logic [8:0]                            code_length,
  output logic [4:0]                            width_sum,
  output logic [8:0]                            code_fits,
  output logic [255:0]                          code
);

  localparam int N = NUM_QUANTIZERS;

  // Step working copies, loaded as a line's first block reaches the
  // quantizer. Every lane and every rebuilt pixel shifts by its own copy to
  // keep the select fanout low, so synthesis must keep the copies apart.
  logic              gated_clk_step;
  logic [3:0][3:0]   lane_step_copy;
  logic [N-1:0][3:0] option_step_copy;
  logic [3:0]        step;

  fpe_clock_gate u_gate_step (
    .clk         (clk),
    .enable      (step_load | rst),
    .test_enable (scan_en),
    .gated_clk   (gated_clk_step)
  );

  always_ff @(posedge gated_clk_step) begin
    lane_step_copy <= {4{step_value}};
    option_step_copy <= {N{step_value}};
    step <= step_value;
  end

  // Quantized lanes of the word on the read port
  logic [3:0][2:0][8:0] lane_q;
  logic [3:1][2:0][9:0] inner_difference;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      for (int ch = 0; ch < 3; ch++) begin
        lane_q[lane][ch] = 9'(word_data[30*lane + 10*(2-ch) +: 10] >> lane_step_copy[lane]);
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
        first_option[j][ch] = {1'b0, lane_q[0][ch]} - {1'b0, 9'(rebuilt_previous[j][10*(2-ch) +: 10] >> option_step_copy[j])};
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
  logic                    line_first_a;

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
    end
    first_option_a <= first_option;
    difference_a <= inner_difference;
    line_first_a <= line_first;
  end

  // Stage B, first difference chosen by the previous block's choice, and the
  // magnitudes of the first word
  logic            gated_clk_b;
  logic [2:0][9:0] first_difference;
  logic [2:0][9:0] difference_b;
  logic [2:0][8:0] magnitude_b;
  logic [2:0]      nonzero_b;

  always_comb begin
    for (int ch = 0; ch < 3; ch++) begin
      first_difference[ch] = line_first_a ? {1'b0, q0_a[ch]} : '0;
      for (int j = 0; j < N; j++) begin
        first_difference[ch] |= (previous_choice[j] && !line_first_a) ? first_option_a[j][ch] : '0;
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
      magnitude_b[ch] <= magnitude(first_difference[ch]) | magnitude(difference_a[1][ch])
                       | magnitude(difference_a[2][ch]) | magnitude(difference_a[3][ch]);
      nonzero_b[ch] <= |{first_difference[ch], difference_a[1][ch], difference_a[2][ch], difference_a[3][ch]};
    end
  end

  // Stage C, second word
  logic                 gated_clk_c;
  logic [3:0][2:0][9:0] second_difference;
  logic [3:0][2:0][9:0] difference_c;

  always_comb begin
    for (int ch = 0; ch < 3; ch++) begin
      second_difference[0][ch] = lane_keep[0] ? {1'b0, lane_q[0][ch]} - {1'b0, q3_a[ch]} : '0;
      for (int lane = 1; lane < 4; lane++) begin
        second_difference[lane][ch] = inner_difference[lane][ch];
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
  end

  // Stage D, channel widths and segments: the width field, then the eight
  // differences cut to that width, left-aligned in 84 bits. Each width has
  // its own wiring of the fields, picked by a one-hot width.
  logic [2:0][8:0]      magnitude_all;
  logic [2:0]           nonzero_all;
  logic [2:0][3:0]      width;
  logic [2:0][10:0]     width_select;
  logic [2:0][7:0][9:0] field;
  logic [2:0][83:0]     segment;
  logic [4:0]           width_sum_next;

  always_comb begin
    for (int ch = 0; ch < 3; ch++) begin
      magnitude_all[ch] = magnitude_b[ch];
      nonzero_all[ch] = nonzero_b[ch];
      for (int lane = 0; lane < 4; lane++) begin
        magnitude_all[ch] |= magnitude(difference_c[lane][ch]);
        nonzero_all[ch] |= |difference_c[lane][ch];
      end
      width[ch] = nonzero_all[ch] ? 4'd1 : 4'd0;
      for (int bit_index = 0; bit_index < 9; bit_index++) begin
        if (magnitude_all[ch][bit_index])
          width[ch] = 4'(bit_index + 2);
      end
      width_select[ch] = 11'(1) << width[ch];

      field[ch][0] = difference_b[ch];
      for (int i = 1; i < 4; i++) begin
        field[ch][i] = difference_a[i][ch];
        field[ch][i+4] = difference_c[i][ch];
      end
      field[ch][4] = difference_c[0][ch];

      segment[ch] = {width[ch], 80'b0};
      for (int w = 1; w <= 10; w++) begin
        logic [79:0] body;
        body = '0;
        for (int i = 0; i < 8; i++) begin
          for (int b = 0; b < w; b++) begin
            body[79 - w*i - b] = field[ch][i][w-1-b];
          end
        end
        segment[ch][79:0] |= width_select[ch][w] ? body : '0;
      end
    end
    width_sum_next = 5'(width[0]) + 5'(width[1]) + 5'(width[2]);
  end

  // The fit test against the rate controller's limit is registered with the
  // segments. Its bit has a copy for each eighth of the rate controller's
  // code mux and one for its state, so synthesis must keep the copies apart.
  logic             gated_clk_d;
  logic [2:0][83:0] segment_d;
  logic [3:0]       step_d;
  logic [3:0]       width_r_d;
  logic [4:0]       width_rg_d;

  fpe_clock_gate u_gate_d (
    .clk         (clk),
    .enable      (assemble | rst),
    .test_enable (scan_en),
    .gated_clk   (gated_clk_d)
  );

  always_ff @(posedge gated_clk_d) begin
    segment_d <= segment;
    step_d <= step;
    width_r_d <= width[0];
    width_rg_d <= 5'(width[0]) + 5'(width[1]);
    width_sum <= width_sum_next;
    code_length <= 9'd16 + {1'b0, width_sum_next, 3'b0};
  end

  for (genvar k = 0; k < 9; k++) begin : g_fit_copy
    logic fit_copy;

    always_ff @(posedge gated_clk_d) begin
      fit_copy <= fit_any && (width_sum_next <= fit_limit);
    end

    assign code_fits[k] = fit_copy;
  end

  // Code placement: step, then the R, G and B segments
  assign code = {step_d, 252'b0}
              | {4'b0, segment_d[0], 168'b0}
              | ({4'b0, segment_d[1], 168'b0} >> 4 >> {width_r_d, 3'b0})
              | ({4'b0, segment_d[2], 168'b0} >> 8 >> {width_rg_d, 3'b0});

endmodule
