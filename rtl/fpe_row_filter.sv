// Six-tap row pass, one 30-bit value per beat.
// A window register holds pixels x - 4 to x + 1 of the beat at x = 2b, filled
// with copies of pixel 0 at the start of a line. Each channel's six products and
// the rounding constant are summed as one carry-save tree, reduced to seven rows
// in the first stage and to two in the second, and the carry-propagate add is
// split over the second and third.
module fpe_row_filter
  import fpe_pkg::*;
(
  input  logic            clk,
  input  logic            rst,
  input  logic            scan_en,

  input  settings_t [1:0] snap,

  input  logic            zone_next_first,
  input  logic            zone_next_tag,
  input  logic            zone_valid,
  input  logic [59:0]     zone_data,
  input  logic [10:0]     zone_x,
  input  logic            zone_first,
  input  logic            zone_tag,
  input  logic            zone_factor4,

  output logic            row_valid,
  output logic [29:0]     row_value,
  output logic [10:0]     row_x,
  output logic            row_first,
  output logic            row_tag,
  output logic            row_factor4
);

  localparam int Taps = 6;
  localparam int Width = 25;
  localparam int Rows = 10 * Taps + Taps + 1;
  localparam int TreeRows = 7;

  // Each signed coefficient is split as c[10:0] - 2048 c[11], and the negative
  // parts are added as inverted pixels. Their constant parts and the rounding
  // term are folded into one row: 2048 + 15 x 2^21 per tap, plus 512.
  localparam logic [Width-1:0] TreeConstant = Width'(Taps * ((1 << 11) + (15 << 21)) + 512);

  typedef struct packed {
    logic [10:0] x;
    logic        first;
    logic        tag;
    logic        factor4;
  } side_t;

  // Coefficient working copy
  logic                  coef_clk;
  logic [Taps-1:0][11:0] coef_2;
  logic [Taps-1:0][11:0] coef_4;

  fpe_clock_gate u_coef_gate (.clk(clk), .enable(zone_next_first | rst), .test_enable(scan_en), .gated_clk(coef_clk));

  always_ff @(posedge coef_clk) begin
    if (rst) begin
      coef_2 <= '0;
      coef_4 <= '0;
    end else begin
      coef_2 <= snap[zone_next_tag].row_coef_2;
      coef_4 <= snap[zone_next_tag].row_coef_4;
    end
  end

  // Window, stage 1
  logic                  valid_1;
  logic                  valid_2;
  logic                  valid_3;
  side_t                 side_1;
  side_t                 side_2;
  side_t                 side_3;
  logic [Taps-1:0][29:0] window;
  logic [Taps-1:0][11:0] coef;

  logic window_clk;

  fpe_clock_gate u_window_gate (.clk(clk), .enable(zone_valid | rst), .test_enable(scan_en), .gated_clk(window_clk));

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_1 <= 1'b0;
      valid_2 <= 1'b0;
      valid_3 <= 1'b0;
    end else begin
      valid_1 <= zone_valid;
      valid_2 <= valid_1;
      valid_3 <= valid_2;
    end
  end

  // Window entry 0 is pixel x - 4 and entry 5 is pixel x + 1.
  always_ff @(posedge window_clk) begin
    side_1 <= '{x: zone_x, first: zone_first, tag: zone_tag, factor4: zone_factor4};
    coef   <= zone_factor4 ? coef_4 : coef_2;
    if (zone_x == 11'd0) begin
      window <= {zone_data[59:30], {5{zone_data[29:0]}}};
    end else begin
      window <= {zone_data, window[5:2]};
    end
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
    side_2 <= side_1;
  end

  // Low sum, stage 2 to 3
  logic [2:0][14:0] high_a_3;
  logic [2:0][14:0] high_b_3;
  logic [2:0]       carry_3;
  logic [2:0][14:0] high_a_in;
  logic [2:0][14:0] high_b_in;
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
      high_a_in[channel] = sum[24:10];
      high_b_in[channel] = carry[24:10];
      carry_in[channel]  = low[10];
    end
  end

  logic low_clk;

  fpe_clock_gate u_low_gate (.clk(clk), .enable(valid_2 | rst), .test_enable(scan_en), .gated_clk(low_clk));

  always_ff @(posedge low_clk) begin
    high_a_3 <= high_a_in;
    high_b_3 <= high_b_in;
    carry_3  <= carry_in;
    side_3   <= side_2;
  end

  // High sum and clamp
  logic [29:0] value;

  always_comb begin
    for (int channel = 0; channel < 3; channel++) begin
      logic [14:0] high;
      high = high_a_3[channel] + high_b_3[channel] + 15'(carry_3[channel]);
      if (high[14]) begin
        value[10 * channel +: 10] = 10'd0;
      end else if (high[13:10] != 4'd0) begin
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
      row_valid <= 1'b0;
    end else begin
      row_valid <= valid_3;
    end
  end

  always_ff @(posedge out_clk) begin
    row_value   <= value;
    row_x       <= side_3.x;
    row_first   <= side_3.first;
    row_tag     <= side_3.tag;
    row_factor4 <= side_3.factor4;
  end

endmodule
