// Four-tap column pass over lines y - 3 to y at each beat.
// As in the row pass, each channel's four products and the rounding constant
// form one carry-save tree, reduced to seven rows in the first stage and to two
// in the second, with the carry-propagate add split over the second and third.
module fpe_column_filter
  import fpe_pkg::*;
(
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,

  input  settings_t [1:0]  snap,

  input  logic             tap_next_first,
  input  logic             tap_next_tag,
  input  logic             tap_valid,
  input  logic [3:0][29:0] tap_value,
  input  logic             tap_factor4,

  output logic             column_valid,
  output logic [29:0]      column_value
);

  localparam int Taps = 4;
  localparam int Width = 24;
  localparam int Rows = 10 * Taps + Taps + 1;
  localparam int TreeRows = 7;

  // Same split of the signed coefficients as the row pass: 2048 + 7 x 2^21 per
  // tap, plus 512 for rounding.
  localparam logic [Width-1:0] TreeConstant = Width'(Taps * ((1 << 11) + (7 << 21)) + 512);

  // Coefficient working copy
  logic                  coef_clk;
  logic [Taps-1:0][11:0] coef_2;
  logic [Taps-1:0][11:0] coef_4;

  fpe_clock_gate u_coef_gate (.clk(clk), .enable(tap_next_first | rst), .test_enable(scan_en), .gated_clk(coef_clk));

  always_ff @(posedge coef_clk) begin
    if (rst) begin
      coef_2 <= '0;
      coef_4 <= '0;
    end else begin
      coef_2 <= snap[tap_next_tag].col_coef_2;
      coef_4 <= snap[tap_next_tag].col_coef_4;
    end
  end

  // Input registers, stage 1
  logic                  valid_1;
  logic                  valid_2;
  logic                  valid_3;
  logic [Taps-1:0][29:0] window;
  logic [Taps-1:0][11:0] coef;

  logic input_clk;

  fpe_clock_gate u_input_gate (.clk(clk), .enable(tap_valid | rst), .test_enable(scan_en), .gated_clk(input_clk));

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_1 <= 1'b0;
      valid_2 <= 1'b0;
      valid_3 <= 1'b0;
    end else begin
      valid_1 <= tap_valid;
      valid_2 <= valid_1;
      valid_3 <= valid_2;
    end
  end

  always_ff @(posedge input_clk) begin
    window <= tap_value;
    coef   <= tap_factor4 ? coef_4 : coef_2;
  end

  // Carry-save reduction of the first count rows to target rows
  function automatic logic [Rows-1:0][Width-1:0] reduce(input logic [Rows-1:0][Width-1:0] rows_in,
                                                         input int count_in, input int target);
    logic [Rows-1:0][Width-1:0] rows;
    logic [Rows-1:0][Width-1:0] next;
    int count;
    int groups;
    rows  = rows_in;
    count = count_in;
    for (int level = 0; level < 12; level++) begin
      if (count > target) begin
        groups = count / 3;
        next   = '0;
        for (int t = 0; t < Rows / 3; t++) begin
          if (t < groups) begin
            next[2 * t]     = rows[3 * t] ^ rows[3 * t + 1] ^ rows[3 * t + 2];
            next[2 * t + 1] = ((rows[3 * t] & rows[3 * t + 1]) | (rows[3 * t] & rows[3 * t + 2])
                               | (rows[3 * t + 1] & rows[3 * t + 2])) << 1;
          end
        end
        for (int r = 0; r < 2; r++) begin
          if (r < count % 3) begin
            next[2 * groups + r] = rows[3 * groups + r];
          end
        end
        rows  = next;
        count = 2 * groups + count % 3;
      end
    end
    return rows;
  endfunction

  // Products, stage 1 to 2
  logic [2:0][TreeRows-1:0][Width-1:0] tree;
  logic [2:0][TreeRows-1:0][Width-1:0] tree_2;

  always_comb begin
    for (int channel = 0; channel < 3; channel++) begin
      logic [Rows-1:0][Width-1:0] rows;
      rows = '0;
      for (int tap = 0; tap < Taps; tap++) begin
        logic [9:0] pixel;
        logic [9:0] negative;
        pixel    = window[tap][10 * channel +: 10];
        negative = coef[tap][11] ? ~pixel : 10'h3ff;
        for (int bit_index = 0; bit_index < 10; bit_index++) begin
          if (pixel[bit_index]) begin
            rows[10 * tap + bit_index] = Width'(coef[tap][10:0]) << bit_index;
          end
        end
        rows[10 * Taps + tap] = Width'(negative) << 11;
      end
      rows[Rows - 1] = TreeConstant;
      rows = reduce(rows, Rows, TreeRows);
      tree[channel] = rows[TreeRows-1:0];
    end
  end

  logic tree_clk;

  fpe_clock_gate u_tree_gate (.clk(clk), .enable(valid_1 | rst), .test_enable(scan_en), .gated_clk(tree_clk));

  always_ff @(posedge tree_clk) begin
    tree_2 <= tree;
  end

  // Low sum, stage 2 to 3
  logic [2:0][13:0] high_a_3;
  logic [2:0][13:0] high_b_3;
  logic [2:0]       carry_3;
  logic [2:0][13:0] high_a_in;
  logic [2:0][13:0] high_b_in;
  logic [2:0]       carry_in;

  always_comb begin
    for (int channel = 0; channel < 3; channel++) begin
      logic [Rows-1:0][Width-1:0] rows;
      logic [Width-1:0]           sum;
      logic [Width-1:0]           carry;
      logic [10:0]                low;
      rows = '0;
      rows[TreeRows-1:0] = tree_2[channel];
      rows  = reduce(rows, TreeRows, 2);
      sum   = rows[0];
      carry = rows[1];
      low   = {1'b0, sum[9:0]} + {1'b0, carry[9:0]};
      high_a_in[channel] = sum[23:10];
      high_b_in[channel] = carry[23:10];
      carry_in[channel]  = low[10];
    end
  end

  logic low_clk;

  fpe_clock_gate u_low_gate (.clk(clk), .enable(valid_2 | rst), .test_enable(scan_en), .gated_clk(low_clk));

  always_ff @(posedge low_clk) begin
    high_a_3 <= high_a_in;
    high_b_3 <= high_b_in;
    carry_3  <= carry_in;
  end

  // High sum and clamp
  logic [29:0] value;

  always_comb begin
    for (int channel = 0; channel < 3; channel++) begin
      logic [13:0] high;
      high = high_a_3[channel] + high_b_3[channel] + 14'(carry_3[channel]);
      if (high[13]) begin
        value[10 * channel +: 10] = 10'd0;
      end else if (high[12:10] != 3'd0) begin
        value[10 * channel +: 10] = 10'd1023;
      end else begin
        value[10 * channel +: 10] = high[9:0];
      end
    end
  end

  logic out_clk;

  fpe_clock_gate u_out_gate (.clk(clk), .enable(valid_3 | rst), .test_enable(scan_en), .gated_clk(out_clk));

  always_ff @(posedge clk) begin
    if (rst) begin
      column_valid <= 1'b0;
    end else begin
      column_valid <= valid_3;
    end
  end

  always_ff @(posedge out_clk) begin
    column_value <= value;
  end

endmodule
