// Ring, filter factor and keep flags of every beat.
// The distance of a pixel from the gaze is kept as a ring index and a remainder
// below W, so the ring of each beat follows from the previous beat's by a step
// of two pixels, and the ring of each line from the previous line's by one.
// Only the starting point of a frame (gaze over W) needs a division, a 5-bit one
// spread over two stages, because W is a multiple of 128.
module fpe_zone_map
  import fpe_pkg::*;
(
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,

  input  logic                beat_valid,
  input  logic [59:0]         beat_data,
  input  logic [10:0]         beat_x,
  input  logic [11:0]         beat_y,
  input  logic                beat_first,
  input  logic                beat_last,
  input  logic                beat_tag,

  input  logic [11:0]         snap_gaze_x,
  input  logic [11:0]         snap_gaze_y,
  input  logic [3:0]          snap_gaze_ring,
  input  settings_t [1:0]     snap,

  output logic                zone_next_first,
  output logic                zone_next_tag,
  output logic                zone_valid,
  output logic [59:0]         zone_data,
  output logic [10:0]         zone_x,
  output logic                zone_first,
  output logic                zone_last,
  output logic                zone_tag,
  output logic                zone_factor4,
  output logic                zone_fovea,
  output logic [1:0]          zone_keep
);

  // Local reset
  logic reset_local;

  always_ff @(posedge clk) begin
    reset_local <= rst;
  end

  // Beat pipeline
  typedef struct packed {
    logic [59:0] data;
    logic [10:0] x;
    logic [11:0] y;
    logic        first;
    logic        last;
    logic        tag;
  } beat_t;

  logic  valid_1;
  logic  valid_2;
  logic  valid_3;
  logic  valid_4;
  beat_t beat_0;
  beat_t beat_1;
  beat_t beat_2;
  beat_t beat_3;
  beat_t beat_4;

  assign beat_0 = '{data: beat_data, x: beat_x, y: beat_y, first: beat_first, last: beat_last, tag: beat_tag};

  logic beat_1_clk;
  logic beat_2_clk;
  logic beat_3_clk;
  logic beat_4_clk;

  fpe_clock_gate u_beat_1_gate (.clk(clk), .enable(beat_valid | reset_local), .test_enable(scan_en), .gated_clk(beat_1_clk));
  fpe_clock_gate u_beat_2_gate (.clk(clk), .enable(valid_1 | reset_local),    .test_enable(scan_en), .gated_clk(beat_2_clk));
  fpe_clock_gate u_beat_3_gate (.clk(clk), .enable(valid_2 | reset_local),    .test_enable(scan_en), .gated_clk(beat_3_clk));
  fpe_clock_gate u_beat_4_gate (.clk(clk), .enable(valid_3 | reset_local),    .test_enable(scan_en), .gated_clk(beat_4_clk));

  always_ff @(posedge clk) begin
    if (reset_local) begin
      valid_1 <= 1'b0;
      valid_2 <= 1'b0;
      valid_3 <= 1'b0;
      valid_4 <= 1'b0;
    end else begin
      valid_1 <= beat_valid;
      valid_2 <= valid_1;
      valid_3 <= valid_2;
      valid_4 <= valid_3;
    end
  end

  always_ff @(posedge beat_1_clk) beat_1 <= beat_0;
  always_ff @(posedge beat_2_clk) beat_2 <= beat_1;
  always_ff @(posedge beat_3_clk) beat_3 <= beat_2;
  always_ff @(posedge beat_4_clk) beat_4 <= beat_3;

  // Gaze working copy, stage 1
  // The gaze comes from the input port with the frame's first beat. These are
  // the values the register file copies into snap[], which holds them only a
  // cycle later.
  logic        gaze_load;
  logic        gaze_clk;
  logic [11:0] gaze_x_1;
  logic [11:0] gaze_y_1;
  logic [4:0]  divisor_1;

  assign gaze_load = beat_valid & beat_first;

  fpe_clock_gate u_gaze_gate (.clk(clk), .enable(gaze_load | reset_local), .test_enable(scan_en), .gated_clk(gaze_clk));

  always_ff @(posedge gaze_clk) begin
    if (reset_local) begin
      gaze_x_1  <= '0;
      gaze_y_1  <= '0;
      divisor_1 <= 5'd1;
    end else begin
      gaze_x_1  <= snap_gaze_x;
      gaze_y_1  <= snap_gaze_y;
      divisor_1 <= {1'b0, snap_gaze_ring} + 5'd1;
    end
  end

  // Restoring division of gaze[11:7] by ring + 1, three quotient bits here and
  // two in stage 2.
  function automatic logic [4:0] divide_step(input logic [3:0] remainder, input logic dividend_bit,
                                             input logic [4:0] divisor, output logic quotient_bit);
    logic [4:0] shifted;
    shifted = {remainder, dividend_bit};
    quotient_bit = shifted >= divisor;
    return quotient_bit ? shifted - divisor : shifted;
  endfunction

  logic [3:0] x_remainder_a;
  logic [3:0] y_remainder_a;
  logic [2:0] x_quotient_a;
  logic [2:0] y_quotient_a;

  always_comb begin
    logic [4:0] x_rem;
    logic [4:0] y_rem;
    x_rem = 5'd0;
    y_rem = 5'd0;
    for (int i = 4; i >= 2; i--) begin
      x_rem = divide_step(x_rem[3:0], gaze_x_1[7 + i], divisor_1, x_quotient_a[i - 2]);
      y_rem = divide_step(y_rem[3:0], gaze_y_1[7 + i], divisor_1, y_quotient_a[i - 2]);
    end
    x_remainder_a = x_rem[3:0];
    y_remainder_a = y_rem[3:0];
  end

  // Position of the beat against the gaze
  logic [11:0] pixel_x_1;
  logic        step_down_x_1;
  logic        step_hold_x_1;
  logic        left_of_gaze_1;
  logic        step_down_y_1;

  assign pixel_x_1      = {beat_1.x, 1'b0};
  assign step_down_x_1  = pixel_x_1 <= gaze_x_1;
  assign step_hold_x_1  = {1'b0, pixel_x_1} == {1'b0, gaze_x_1} + 13'd1;
  assign left_of_gaze_1 = pixel_x_1 < gaze_x_1;
  assign step_down_y_1  = beat_1.y <= gaze_y_1;

  // Stage 2
  logic        frame_load_2;
  logic        frame_2_clk;
  logic [3:0]  x_remainder_2;
  logic [3:0]  y_remainder_2;
  logic [2:0]  x_quotient_2;
  logic [2:0]  y_quotient_2;
  logic [8:0]  x_low_2;
  logic [8:0]  y_low_2;
  logic [4:0]  divisor_2;
  logic        step_down_x_2;
  logic        step_hold_x_2;
  logic        left_of_gaze_2;
  logic        step_down_y_2;

  assign frame_load_2 = valid_1 & beat_1.first;

  fpe_clock_gate u_frame_2_gate (.clk(clk), .enable(frame_load_2 | reset_local), .test_enable(scan_en), .gated_clk(frame_2_clk));

  always_ff @(posedge frame_2_clk) begin
    x_remainder_2 <= x_remainder_a;
    y_remainder_2 <= y_remainder_a;
    x_quotient_2  <= x_quotient_a;
    y_quotient_2  <= y_quotient_a;
    x_low_2       <= gaze_x_1[8:0];
    y_low_2       <= gaze_y_1[8:0];
    divisor_2     <= divisor_1;
  end

  always_ff @(posedge beat_2_clk) begin
    step_down_x_2  <= step_down_x_1;
    step_hold_x_2  <= step_hold_x_1;
    left_of_gaze_2 <= left_of_gaze_1;
    step_down_y_2  <= step_down_y_1;
  end

  logic [4:0]  x_ring_b;
  logic [4:0]  y_ring_b;
  logic [10:0] x_rest_b;
  logic [10:0] y_rest_b;

  always_comb begin
    logic [4:0] x_rem;
    logic [4:0] y_rem;
    x_rem = {1'b0, x_remainder_2};
    y_rem = {1'b0, y_remainder_2};
    x_ring_b[4:2] = x_quotient_2;
    y_ring_b[4:2] = y_quotient_2;
    for (int i = 1; i >= 0; i--) begin
      x_rem = divide_step(x_rem[3:0], x_low_2[7 + i], divisor_2, x_ring_b[i]);
      y_rem = divide_step(y_rem[3:0], y_low_2[7 + i], divisor_2, y_ring_b[i]);
    end
    x_rest_b = {x_rem[3:0], x_low_2[6:0]};
    y_rest_b = {y_rem[3:0], y_low_2[6:0]};
  end

  // Stage 3, frame start values
  logic        frame_load_3;
  logic        frame_3_clk;
  logic [4:0]  x_ring_start;
  logic [10:0] x_rest_start;
  logic [4:0]  y_ring_start;
  logic [10:0] y_rest_start;
  logic [11:0] width_3;
  logic        step_down_x_3;
  logic        step_hold_x_3;
  logic        left_of_gaze_3;
  logic        step_down_y_3;

  assign frame_load_3 = valid_2 & beat_2.first;

  fpe_clock_gate u_frame_3_gate (.clk(clk), .enable(frame_load_3 | reset_local), .test_enable(scan_en), .gated_clk(frame_3_clk));

  always_ff @(posedge frame_3_clk) begin
    x_ring_start <= x_ring_b;
    x_rest_start <= x_rest_b;
    y_ring_start <= y_ring_b;
    y_rest_start <= y_rest_b;
    width_3      <= {divisor_2, 7'd0};
  end

  always_ff @(posedge beat_3_clk) begin
    step_down_x_3  <= step_down_x_2;
    step_hold_x_3  <= step_hold_x_2;
    left_of_gaze_3 <= left_of_gaze_2;
    step_down_y_3  <= step_down_y_2;
  end

  // Ring stepping
  logic [4:0]  x_ring;
  logic [10:0] x_rest;
  logic [4:0]  y_ring;
  logic [10:0] y_rest;
  logic [4:0]  x_ring_next;
  logic [10:0] x_rest_next;
  logic [4:0]  y_ring_next;
  logic [10:0] y_rest_next;

  always_comb begin
    logic [11:0] rest_up;
    rest_up     = {1'b0, x_rest} + 12'd2;
    x_ring_next = x_ring;
    x_rest_next = x_rest;
    if (beat_3.x == 11'd0) begin
      x_ring_next = x_ring_start;
      x_rest_next = x_rest_start;
    end else if (step_down_x_3) begin
      if (x_rest >= 11'd2) begin
        x_rest_next = x_rest - 11'd2;
      end else begin
        x_ring_next = x_ring - 5'd1;
        x_rest_next = 11'(x_rest + width_3 - 12'd2);
      end
    end else if (!step_hold_x_3) begin
      if (rest_up >= width_3) begin
        x_ring_next = x_ring + 5'd1;
        x_rest_next = 11'(rest_up - width_3);
      end else begin
        x_rest_next = rest_up[10:0];
      end
    end
  end

  always_comb begin
    logic [11:0] rest_up;
    rest_up     = {1'b0, y_rest} + 12'd1;
    y_ring_next = y_ring;
    y_rest_next = y_rest;
    if (beat_3.first) begin
      y_ring_next = y_ring_start;
      y_rest_next = y_rest_start;
    end else if (beat_3.x == 11'd0) begin
      if (step_down_y_3) begin
        if (y_rest != 11'd0) begin
          y_rest_next = y_rest - 11'd1;
        end else begin
          y_ring_next = y_ring - 5'd1;
          y_rest_next = 11'(width_3 - 12'd1);
        end
      end else if (rest_up == width_3) begin
        y_ring_next = y_ring + 5'd1;
        y_rest_next = '0;
      end else begin
        y_rest_next = rest_up[10:0];
      end
    end
  end

  always_ff @(posedge beat_4_clk) begin
    x_ring <= x_ring_next;
    x_rest <= x_rest_next;
    y_ring <= y_ring_next;
    y_rest <= y_rest_next;
  end

  // Stage 4 working copies
  logic        frame_load_4;
  logic        frame_4_clk;
  logic [11:0] width_4;
  logic [15:0] density_4;
  logic        left_of_gaze_4;

  assign frame_load_4 = valid_3 & beat_3.first;

  fpe_clock_gate u_frame_4_gate (.clk(clk), .enable(frame_load_4 | reset_local), .test_enable(scan_en), .gated_clk(frame_4_clk));

  always_ff @(posedge frame_4_clk) begin
    if (reset_local) begin
      width_4   <= '0;
      density_4 <= '0;
    end else begin
      width_4   <= width_3;
      density_4 <= {snap[beat_3.tag].density, 1'b0};
    end
  end

  always_ff @(posedge beat_4_clk) begin
    left_of_gaze_4 <= left_of_gaze_3;
  end

  // Ring, factor and keep flags
  logic [4:0] ring_far;
  logic [3:0] ring;
  logic       fovea_left;
  logic       fovea_right;
  logic       factor4;
  logic       on_grid;
  logic       in_line;

  assign ring_far = (x_ring > y_ring) ? x_ring : y_ring;
  assign ring     = ring_far[4] ? 4'd15 : ring_far[3:0];

  assign fovea_left = ring_far == 5'd0;

  // The right pixel is one closer to the gaze left of it, one farther right of it.
  always_comb begin
    if (left_of_gaze_4) begin
      fovea_right = (y_ring == 5'd0) & ((x_ring == 5'd0) | ((x_ring == 5'd1) & (x_rest == 11'd0)));
    end else begin
      fovea_right = fovea_left & ({1'b0, x_rest} != width_4 - 12'd1);
    end
  end

  assign factor4 = ~fovea_left & density_4[ring];
  assign on_grid = factor4 ? (~beat_4.x[0] & (beat_4.y[1:0] == 2'd0)) : ~beat_4.y[0];
  assign in_line = beat_4.x[10:7] != 4'b1111;

  // A frame's first beat is announced a cycle ahead, so the row pass can load
  // its coefficients before the beat arrives.
  assign zone_next_first = valid_4 & beat_4.first;
  assign zone_next_tag   = beat_4.tag;

  logic out_clk;

  fpe_clock_gate u_out_gate (.clk(clk), .enable(valid_4 | reset_local), .test_enable(scan_en), .gated_clk(out_clk));

  always_ff @(posedge clk) begin
    if (reset_local) begin
      zone_valid <= 1'b0;
    end else begin
      zone_valid <= valid_4;
    end
  end

  always_ff @(posedge out_clk) begin
    zone_data    <= beat_4.data;
    zone_x       <= beat_4.x;
    zone_first   <= beat_4.first;
    zone_last    <= beat_4.last;
    zone_tag     <= beat_4.tag;
    zone_factor4 <= factor4;
    zone_fovea   <= fovea_left & in_line;
    zone_keep    <= {fovea_right & in_line, (fovea_left | on_grid) & in_line};
  end

endmodule
