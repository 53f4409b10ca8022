// Three line stores of row-pass values and the column window of each beat.
// Line y goes to store y mod 3, four values a word, two SRAMs a store (words 0
// to 255 and 256 to 479). Every SRAM access is made by the beat in stage B, in
// beat order: the first beat of a word reads that word from the stores of the
// lines above, the fourth writes the finished word, so a read always sees every
// earlier write. The last word of a line is never read from SRAM. It is kept in
// a tail register per store, which keeps short lines and line ends off the SRAMs
// and holds each SRAM to one read and one write in any four cycles.
module fpe_line_store (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,

  input  logic             row_valid,
  input  logic [29:0]      row_value,
  input  logic [10:0]      row_x,
  input  logic             row_first,
  input  logic             row_tag,
  input  logic             row_factor4,

  output logic             tap_next_first,
  output logic             tap_next_tag,
  output logic             tap_valid,
  output logic [3:0][29:0] tap_value,
  output logic             tap_factor4
);

  // Local reset
  logic reset_local;

  always_ff @(posedge clk) begin
    reset_local <= rst;
  end

  typedef struct packed {
    logic [8:0]  word;
    logic [1:0]  lane;
    logic [1:0]  store;
    logic [1:0]  level;
    logic        first;
    logic        tag;
    logic        factor4;
    logic [29:0] value;
  } beat_t;

  function automatic logic [1:0] store_after(input logic [1:0] store);
    return (store == 2'd2) ? 2'd0 : store + 2'd1;
  endfunction

  function automatic logic [1:0] store_before(input logic [1:0] store);
    return (store == 2'd0) ? 2'd2 : store - 2'd1;
  endfunction

  // Stage A, line tracking
  logic        line_start_a;
  logic [1:0]  store_a;
  logic [1:0]  level_a;
  logic [1:0]  store_q;
  logic [1:0]  level_q;
  logic [8:0]  last_word;
  logic [2:0][8:0] tail_word;

  assign line_start_a = row_x == 11'd0;

  always_comb begin
    store_a = store_q;
    level_a = level_q;
    if (row_first) begin
      store_a = 2'd0;
      level_a = 2'd0;
    end else if (line_start_a) begin
      store_a = store_after(store_q);
      level_a = (level_q == 2'd3) ? 2'd3 : level_q + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_local) begin
      store_q   <= 2'd0;
      level_q   <= 2'd0;
      last_word <= '0;
      tail_word <= '0;
    end else if (row_valid) begin
      store_q   <= store_a;
      level_q   <= level_a;
      last_word <= row_x[10:2];
      if (line_start_a) begin
        tail_word[store_before(store_a)] <= last_word;
      end
    end
  end

  // Write word assembly
  logic [3:0][29:0] write_word;

  for (genvar lane = 0; lane < 4; lane++) begin : g_write_lane
    logic lane_clk;

    fpe_clock_gate u_gate (
      .clk        (clk),
      .enable     ((row_valid & (row_x[1:0] == lane)) | reset_local),
      .test_enable(scan_en),
      .gated_clk  (lane_clk)
    );

    always_ff @(posedge lane_clk) begin
      write_word[lane] <= row_value;
    end
  end

  // Stage pipeline
  logic  valid_b;
  logic  valid_c;
  logic  valid_d;
  beat_t beat_b;
  beat_t beat_c;
  beat_t beat_d;
  logic [2:0] hit_c;
  logic [2:0] hit_d;
  logic [2:0] read_c;
  logic [2:0] hit_b;
  logic [2:0] read_b;

  always_ff @(posedge clk) begin
    if (reset_local) begin
      valid_b <= 1'b0;
      valid_c <= 1'b0;
      valid_d <= 1'b0;
      read_c  <= '0;
    end else begin
      valid_b <= row_valid;
      valid_c <= valid_b;
      valid_d <= valid_c;
      read_c  <= read_b;
    end
  end

  logic beat_b_clk;
  logic beat_c_clk;
  logic beat_d_clk;

  fpe_clock_gate u_beat_b_gate (.clk(clk), .enable(row_valid | reset_local), .test_enable(scan_en), .gated_clk(beat_b_clk));
  fpe_clock_gate u_beat_c_gate (.clk(clk), .enable(valid_b | reset_local),   .test_enable(scan_en), .gated_clk(beat_c_clk));
  fpe_clock_gate u_beat_d_gate (.clk(clk), .enable(valid_c | reset_local),   .test_enable(scan_en), .gated_clk(beat_d_clk));

  always_ff @(posedge beat_b_clk) begin
    beat_b <= '{word: row_x[10:2], lane: row_x[1:0], store: store_a, level: level_a,
                first: row_first, tag: row_tag, factor4: row_factor4, value: row_value};
  end

  always_ff @(posedge beat_c_clk) begin
    beat_c <= beat_b;
    hit_c  <= hit_b;
  end

  always_ff @(posedge beat_d_clk) begin
    beat_d <= beat_c;
    hit_d  <= hit_c;
  end

  // Stage B, SRAM access
  logic [2:0] write_b;
  logic [2:0] needed_b;

  // The store before the current one holds line y - 1, the one after it y - 2.
  always_comb begin
    for (int store = 0; store < 3; store++) begin
      if (2'(store) == store_before(beat_b.store)) begin
        needed_b[store] = beat_b.level >= 2'd1;
      end else if (2'(store) == store_after(beat_b.store)) begin
        needed_b[store] = beat_b.level >= 2'd2;
      end else begin
        needed_b[store] = beat_b.level == 2'd3;
      end
      hit_b[store]   = tail_word[store] == beat_b.word;
      read_b[store]  = valid_b & (beat_b.lane == 2'd0) & needed_b[store] & ~hit_b[store];
      write_b[store] = valid_b & (beat_b.lane == 2'd3) & (beat_b.store == 2'(store));
    end
  end

  logic [2:0][1:0][127:0] read_data;

  for (genvar store = 0; store < 3; store++) begin : g_store
    for (genvar half = 0; half < 2; half++) begin : g_half
      logic select;

      assign select = beat_b.word[8] == half[0];

      fpe_sram_256x128 u_sram (
        .clk  (clk),
        .ce   ((read_b[store] | write_b[store]) & select),
        .we   (write_b[store] & select),
        .addr (beat_b.word[7:0]),
        .wdata({8'd0, write_word}),
        .rdata(read_data[store][half])
      );
    end
  end

  // Stage C, read data registers
  logic [2:0][3:0][29:0] read_word;

  for (genvar store = 0; store < 3; store++) begin : g_read_register
    logic read_clk;

    fpe_clock_gate u_gate (.clk(clk), .enable(read_c[store] | reset_local), .test_enable(scan_en), .gated_clk(read_clk));

    always_ff @(posedge read_clk) begin
      read_word[store] <= beat_c.word[8] ? read_data[store][1][119:0] : read_data[store][0][119:0];
    end
  end

  // Stage D, tail registers
  // A line in one of a frame's first three lines writes every value into its
  // tail register, since nothing in the frame reads that store yet. Later lines
  // write only in the tail word, in the same cycle as they read the value of
  // line y - 3 that it replaces.
  logic [2:0][3:0][29:0] tail;

  for (genvar store = 0; store < 3; store++) begin : g_tail_store
    for (genvar lane = 0; lane < 4; lane++) begin : g_tail_lane
      logic tail_write;
      logic tail_clk;

      assign tail_write = valid_d & (beat_d.store == 2'(store)) & (beat_d.lane == lane)
                          & ((beat_d.level != 2'd3) | hit_d[store]);

      fpe_clock_gate u_gate (.clk(clk), .enable(tail_write | reset_local), .test_enable(scan_en), .gated_clk(tail_clk));

      always_ff @(posedge tail_clk) begin
        tail[store][lane] <= beat_d.value;
      end
    end
  end

  // Column window selects, stage C
  // Each window line takes the stored line of its distance, or the nearest one
  // that the frame has, or the beat's own value on the frame's first line. The
  // choice is made here and registered one-hot, so stage D is a plain AND-OR.
  logic [2:0][2:0] take_tail_c;
  logic [2:0][2:0] take_read_c;
  logic [2:0]      take_value_c;
  logic [2:0][2:0] take_tail_d;
  logic [2:0][2:0] take_read_d;
  logic [2:0]      take_value_d;
  logic [3:0]      lane_d;

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      logic [1:0] back;
      logic [1:0] source;
      back = (beat_c.level < 2'(3 - k)) ? beat_c.level : 2'(3 - k);
      if (back == 2'd1) begin
        source = store_before(beat_c.store);
      end else if (back == 2'd2) begin
        source = store_after(beat_c.store);
      end else begin
        source = beat_c.store;
      end
      take_value_c[k] = back == 2'd0;
      for (int store = 0; store < 3; store++) begin
        take_tail_c[k][store] = (back != 2'd0) && (source == 2'(store)) && hit_c[store];
        take_read_c[k][store] = (back != 2'd0) && (source == 2'(store)) && !hit_c[store];
      end
    end
  end

  always_ff @(posedge beat_d_clk) begin
    take_tail_d  <= take_tail_c;
    take_read_d  <= take_read_c;
    take_value_d <= take_value_c;
    lane_d       <= 4'b0001 << beat_c.lane;
  end

  // Column window
  logic [2:0][29:0] tail_lane;
  logic [2:0][29:0] read_lane;
  logic [2:0][29:0] window_line;

  always_comb begin
    for (int store = 0; store < 3; store++) begin
      tail_lane[store] = '0;
      read_lane[store] = '0;
      for (int lane = 0; lane < 4; lane++) begin
        tail_lane[store] = tail_lane[store] | (tail[store][lane] & {30{lane_d[lane]}});
        read_lane[store] = read_lane[store] | (read_word[store][lane] & {30{lane_d[lane]}});
      end
    end
    for (int k = 0; k < 3; k++) begin
      window_line[k] = beat_d.value & {30{take_value_d[k]}};
      for (int store = 0; store < 3; store++) begin
        window_line[k] = window_line[k] | (tail_lane[store] & {30{take_tail_d[k][store]}})
                         | (read_lane[store] & {30{take_read_d[k][store]}});
      end
    end
  end

  assign tap_next_first = valid_c & beat_c.first;
  assign tap_next_tag   = beat_c.tag;

  assign tap_valid    = valid_d;
  assign tap_factor4  = beat_d.factor4;
  assign tap_value[3]   = beat_d.value;
  assign tap_value[2:0] = window_line;

  // Checks
  logic [2:0][1:0] sram_read;
  logic [2:0][1:0] sram_write;

  always_comb begin
    for (int store = 0; store < 3; store++) begin
      for (int half = 0; half < 2; half++) begin
        sram_read[store][half]  = read_b[store] & (beat_b.word[8] == half[0]);
        sram_write[store][half] = write_b[store] & (beat_b.word[8] == half[0]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_local) begin
      assert ((sram_read & ($past(sram_read, 1) | $past(sram_read, 2) | $past(sram_read, 3))) == '0);
      assert ((sram_write & ($past(sram_write, 1) | $past(sram_write, 2) | $past(sram_write, 3))) == '0);
      if (valid_b) begin
        assert (beat_b.word <= 9'd480);
      end
    end
  end

endmodule
