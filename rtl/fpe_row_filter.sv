// Six-tap row pass, one 30-bit value per beat.
// A window register holds pixels x - 4 to x + 1 of the beat at x = 2b, filled
// with copies of pixel 0 at the start of a line. Each product is taken as five
// radix-4 digit rows of 0, c, 2c or 3c, and a channel's rows and the rounding
// constant form one carry-save tree. The tree takes two stages and the low
// ten bits of the sum, the upper bits are added in a third stage and clamped
// in the output register.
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
  localparam int Digits = 5;
  localparam int Width = 25;
  localparam int Rows = Taps * Digits + 1;
  localparam int TreeRows = 7;
  localparam int HighBits = Width - 10;
  localparam int Blocks = (HighBits + 4) / 5;

  // A digit row is a 14-bit two's complement multiple with its sign bit
  // inverted, which adds 2^13 per row. The constant row takes that back,
  // 2^13 x (1 + 4 + 16 + 64 + 256) per tap, and adds 512 for rounding.
  localparam logic [Width-1:0] TreeConstant = Width'(512 - Taps * 341 * (1 << 13));

  typedef struct packed {
    logic [10:0] x;
    logic        first;
    logic        tag;
    logic        factor4;
  } side_t;

  // Local reset
  logic reset_local;

  always_ff @(posedge clk) begin
    reset_local <= rst;
  end

  // Coefficient working copy, loaded before each frame's first beat
  logic                  coef_clk;
  logic [Taps-1:0][11:0] coef_2;
  logic [Taps-1:0][11:0] coef_4;

  fpe_clock_gate u_coef_gate (.clk(clk), .enable(zone_next_first), .test_enable(scan_en), .gated_clk(coef_clk));

  always_ff @(posedge coef_clk) begin
    coef_2 <= snap[zone_next_tag].row_coef_2;
    coef_4 <= snap[zone_next_tag].row_coef_4;
  end

  // Valid pipeline
  logic valid_1;
  logic valid_2;
  logic valid_3;
  logic valid_4;

  always_ff @(posedge clk) begin
    if (reset_local) begin
      valid_1   <= 1'b0;
      valid_2   <= 1'b0;
      valid_3   <= 1'b0;
      valid_4   <= 1'b0;
      row_valid <= 1'b0;
    end else begin
      valid_1   <= zone_valid;
      valid_2   <= valid_1;
      valid_3   <= valid_2;
      valid_4   <= valid_3;
      row_valid <= valid_4;
    end
  end

  // Window and coefficients, stage 1
  side_t                 side_1;
  logic [Taps-1:0][29:0] window;
  logic [Taps-1:0][11:0] coef;
  logic [Taps-1:0][13:0] coef_triple;
  logic [Taps-1:0][11:0] coef_now;
  logic [Taps-1:0][13:0] triple_2;
  logic [Taps-1:0][13:0] triple_4;
  logic                  window_clk;

  assign coef_now = zone_factor4 ? coef_4 : coef_2;

  // Both sets are static over a frame, so their triples are formed here and
  // only selected per beat.
  always_comb begin
    for (int tap = 0; tap < Taps; tap++) begin
      triple_2[tap] = {{2{coef_2[tap][11]}}, coef_2[tap]} + {coef_2[tap][11], coef_2[tap], 1'b0};
      triple_4[tap] = {{2{coef_4[tap][11]}}, coef_4[tap]} + {coef_4[tap][11], coef_4[tap], 1'b0};
    end
  end

  fpe_clock_gate u_window_gate (.clk(clk), .enable(zone_valid | reset_local), .test_enable(scan_en), .gated_clk(window_clk));

  // Window entry 0 is pixel x - 4 and entry 5 is pixel x + 1.
  always_ff @(posedge window_clk) begin
    side_1      <= '{x: zone_x, first: zone_first, tag: zone_tag, factor4: zone_factor4};
    coef        <= coef_now;
    coef_triple <= zone_factor4 ? triple_4 : triple_2;
    if (zone_x == 11'd0) begin
      window <= {zone_data[59:30], {5{zone_data[29:0]}}};
    end else begin
      window <= {zone_data, window[5:2]};
    end
  end

  // Carry-save plan, worked out at elaboration. Each step adds the three rows
  // that are ready first, with the latest of them on the second XOR of the
  // sum, so fast carries and slow sums overlap. The last live row then moves
  // into the freed slot. Times are in tenths of an XOR, 0.8 XOR for a carry.
  typedef logic [Rows-1:0][2:0][7:0] plan_t;

  function automatic plan_t make_plan(input int count_in, input int target);
    plan_t plan;
    int    ready [Rows];
    int    count;
    int    pick;
    int    a;
    int    b;
    int    c;
    bit    taken [Rows];
    plan  = '0;
    count = count_in;
    for (int s = 0; s < Rows; s++) begin
      ready[s] = 0;
    end
    for (int step = 0; step < Rows; step++) begin
      if (count > target) begin
        for (int s = 0; s < Rows; s++) begin
          taken[s] = 1'b0;
        end
        for (int k = 0; k < 3; k++) begin
          pick = -1;
          for (int s = 0; s < count; s++) begin
            if (!taken[s] && (pick < 0 || ready[s] < ready[pick])) begin
              pick = s;
            end
          end
          taken[pick]   = 1'b1;
          plan[step][k] = 8'(pick);
        end
        a        = int'(plan[step][0]);
        b        = int'(plan[step][1]);
        c        = int'(plan[step][2]);
        ready[a] = ((ready[b] + 10 > ready[c]) ? ready[b] + 10 : ready[c]) + 10;
        ready[b] = ready[c] + 8;
        ready[c] = ready[count - 1];
        count--;
      end
    end
    return plan;
  endfunction

  // Carry-save reduction of count rows to target rows along a plan
  function automatic logic [Rows-1:0][Width-1:0] reduce(input logic [Rows-1:0][Width-1:0] rows_in,
                                                         input plan_t plan, input int count_in,
                                                         input int target);
    logic [Rows-1:0][Width-1:0] rows;
    logic [Width-1:0]           sum;
    logic [Width-1:0]           carry;
    int                         count;
    int                         a;
    int                         b;
    int                         c;
    rows  = rows_in;
    count = count_in;
    for (int step = 0; step < Rows; step++) begin
      if (count > target) begin
        a     = int'(plan[step][0]);
        b     = int'(plan[step][1]);
        c     = int'(plan[step][2]);
        sum   = (rows[a] ^ rows[b]) ^ rows[c];
        carry = ((rows[a] & rows[b]) | (rows[a] & rows[c]) | (rows[b] & rows[c])) << 1;
        rows[a] = sum;
        rows[b] = carry;
        rows[c] = rows[count - 1];
        rows[count - 1] = '0;
        count--;
      end
    end
    return rows;
  endfunction

  localparam plan_t TreePlan = make_plan(Rows, TreeRows);
  localparam plan_t RowsPlan = make_plan(TreeRows, 2);

  // Digit rows and the first tree steps, stage 1 to 2
  side_t                               side_2;
  logic [2:0][TreeRows-1:0][Width-1:0] tree;
  logic [2:0][TreeRows-1:0][Width-1:0] tree_2;

  always_comb begin
    for (int channel = 0; channel < 3; channel++) begin
      logic [Rows-1:0][Width-1:0] rows;
      rows = '0;
      for (int tap = 0; tap < Taps; tap++) begin
        logic [9:0]       pixel;
        logic [3:0][13:0] multiple;
        pixel       = window[tap][10 * channel +: 10];
        multiple[0] = 14'h2000;
        multiple[1] = {~coef[tap][11], {2{coef[tap][11]}}, coef[tap][10:0]};
        multiple[2] = {~coef[tap][11], coef[tap][11], coef[tap][10:0], 1'b0};
        multiple[3] = {~coef_triple[tap][13], coef_triple[tap][12:0]};
        for (int digit = 0; digit < Digits; digit++) begin
          rows[Digits * tap + digit] = Width'(multiple[pixel[2 * digit +: 2]]) << (2 * digit);
        end
      end
      rows[Rows - 1] = TreeConstant;
      rows = reduce(rows, TreePlan, Rows, TreeRows);
      tree[channel] = rows[TreeRows-1:0];
    end
  end

  logic tree_clk;

  fpe_clock_gate u_tree_gate (.clk(clk), .enable(valid_1 | reset_local), .test_enable(scan_en), .gated_clk(tree_clk));

  always_ff @(posedge tree_clk) begin
    tree_2 <= tree;
    side_2 <= side_1;
  end

  // Rest of the tree and the low ten bits, stage 2 to 3
  side_t                 side_3;
  logic [2:0][HighBits-1:0] sum_3;
  logic [2:0][HighBits-1:0] carry_3;
  logic [2:0]               low_3;
  logic [2:0][HighBits-1:0] sum_in;
  logic [2:0][HighBits-1:0] carry_in;
  logic [2:0]               low_in;

  always_comb begin
    for (int channel = 0; channel < 3; channel++) begin
      logic [Rows-1:0][Width-1:0] rows;
      logic [10:0]                low;
      rows = '0;
      rows[TreeRows-1:0] = tree_2[channel];
      rows = reduce(rows, RowsPlan, TreeRows, 2);
      low  = {1'b0, rows[0][9:0]} + {1'b0, rows[1][9:0]};
      sum_in[channel]   = rows[0][Width-1:10];
      carry_in[channel] = rows[1][Width-1:10];
      low_in[channel]   = low[10];
    end
  end

  logic rows_clk;

  fpe_clock_gate u_rows_gate (.clk(clk), .enable(valid_2 | reset_local), .test_enable(scan_en), .gated_clk(rows_clk));

  always_ff @(posedge rows_clk) begin
    sum_3   <= sum_in;
    carry_3 <= carry_in;
    low_3   <= low_in;
    side_3  <= side_2;
  end

  // Final add, stage 3 to 4
  // Bits 24:10 of the two rows and the carry out of the low ten bits, added
  // as a carry-select in 5-bit blocks, so that even a ripple mapping of each
  // block leaves a short carry path.
  function automatic logic [HighBits-1:0] add_high(input logic [HighBits-1:0] a, input logic [HighBits-1:0] b,
                                                   input logic carry_in);
    logic [Blocks*5-1:0] a_wide;
    logic [Blocks*5-1:0] b_wide;
    logic [Blocks*5-1:0] sum;
    logic [5:0]          sum_0;
    logic [5:0]          sum_1;
    logic                carry;
    a_wide = (Blocks*5)'(a);
    b_wide = (Blocks*5)'(b);
    carry  = carry_in;
    for (int block = 0; block < Blocks; block++) begin
      sum_0 = {1'b0, a_wide[5 * block +: 5]} + {1'b0, b_wide[5 * block +: 5]};
      sum_1 = {1'b0, a_wide[5 * block +: 5]} + {1'b0, b_wide[5 * block +: 5]} + 6'd1;
      sum[5 * block +: 5] = carry ? sum_1[4:0] : sum_0[4:0];
      carry = carry ? sum_1[5] : sum_0[5];
    end
    return sum[HighBits-1:0];
  endfunction

  side_t                    side_4;
  logic [2:0][HighBits-1:0] high_4;
  logic [2:0][HighBits-1:0] high_in;

  always_comb begin
    for (int channel = 0; channel < 3; channel++) begin
      high_in[channel] = add_high(sum_3[channel], carry_3[channel], low_3[channel]);
    end
  end

  logic add_clk;

  fpe_clock_gate u_add_gate (.clk(clk), .enable(valid_3 | reset_local), .test_enable(scan_en), .gated_clk(add_clk));

  always_ff @(posedge add_clk) begin
    high_4 <= high_in;
    side_4 <= side_3;
  end

  // Clamp and output
  logic [29:0] value;

  always_comb begin
    for (int channel = 0; channel < 3; channel++) begin
      logic [HighBits-1:0] high;
      high = high_4[channel];
      if (high[HighBits-1]) begin
        value[10 * channel +: 10] = 10'd0;
      end else if (high[HighBits-2:10] != '0) begin
        value[10 * channel +: 10] = 10'd1023;
      end else begin
        value[10 * channel +: 10] = high[9:0];
      end
    end
  end

  logic out_clk;

  fpe_clock_gate u_out_gate (.clk(clk), .enable(valid_4 | reset_local), .test_enable(scan_en), .gated_clk(out_clk));

  always_ff @(posedge out_clk) begin
    row_value   <= value;
    row_x       <= side_4.x;
    row_first   <= side_4.first;
    row_tag     <= side_4.tag;
    row_factor4 <= side_4.factor4;
  end

endmodule
