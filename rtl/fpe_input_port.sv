// Pixel input port of the front end.
// The s_axis and gaze pins land in port registers, and a one-beat skid register
// catches the beat that can still arrive after tready_q falls, so no ready
// passes through the block combinationally. Released beats are numbered by line
// and beat, dropped outside a frame, and a TUSER beat takes its frame snapshot
// once the older frame that used the same snapshot bank has been coded.
// Register writes wait from the TUSER transfer until then, so the snapshot
// holds the settings of the transfer even when the beat waits for its bank.
module fpe_input_port (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic [63:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  input  logic        s_axis_tlast,
  input  logic        s_axis_tuser,
  output logic        tready_q,

  input  logic [11:0] gaze_x,
  input  logic [11:0] gaze_y,
  input  logic [3:0]  gaze_ring,

  input  logic        pack_space_ok,
  input  logic [11:0] live_frame_lines,
  input  logic        frame_done,
  input  logic        frame_done_tag,

  output logic        snap_take,
  output logic        snap_tag,
  output logic        settings_hold,
  output logic [11:0] snap_gaze_x,
  output logic [11:0] snap_gaze_y,
  output logic [3:0]  snap_gaze_ring,

  output logic        beat_valid,
  output logic [59:0] beat_data,
  output logic [10:0] beat_x,
  output logic [11:0] beat_y,
  output logic        beat_first,
  output logic        beat_last,
  output logic        beat_tag
);

  localparam int GazeBits = 28;
  localparam logic [10:0] BeatLimit = 11'd1920;

  // Gaze pin registers
  logic [GazeBits-1:0] gaze_pin;

  always_ff @(posedge clk) begin
    gaze_pin <= {gaze_ring, gaze_y, gaze_x};
  end

  // Port register and skid register
  logic                port_valid;
  logic [59:0]         port_data;
  logic                port_tlast;
  logic                port_tuser;
  logic                port_fresh;
  logic [GazeBits-1:0] port_gaze;

  logic                skid_valid;
  logic [59:0]         skid_data;
  logic                skid_tlast;
  logic                skid_tuser;
  logic                skid_fresh;
  logic [GazeBits-1:0] skid_gaze;

  logic [1:0] bank_busy;
  logic       next_tag;

  logic transfer;
  logic port_wait;
  logic port_release;
  logic port_free;
  logic skid_load;
  logic take;

  logic [GazeBits-1:0] port_gaze_now;
  logic [GazeBits-1:0] skid_gaze_now;

  assign transfer     = s_axis_tvalid & tready_q;
  assign port_wait    = port_valid & port_tuser & bank_busy[next_tag];
  assign port_release = port_valid & ~port_wait;
  assign port_free    = ~port_valid | port_release;
  assign skid_load    = ~port_free & transfer;
  assign take         = port_release & port_tuser;

  // A beat's gaze sits in gaze_pin during its first cycle in either register.
  assign port_gaze_now = port_fresh ? gaze_pin : port_gaze;
  assign skid_gaze_now = skid_fresh ? gaze_pin : skid_gaze;

  logic port_clk;
  logic port_gaze_clk;
  logic skid_clk;
  logic skid_gaze_clk;

  fpe_clock_gate u_port_gate (
    .clk        (clk),
    .enable     (port_free | rst),
    .test_enable(scan_en),
    .gated_clk  (port_clk)
  );

  fpe_clock_gate u_port_gaze_gate (
    .clk        (clk),
    .enable     ((port_free & skid_valid) | port_fresh | rst),
    .test_enable(scan_en),
    .gated_clk  (port_gaze_clk)
  );

  fpe_clock_gate u_skid_gate (
    .clk        (clk),
    .enable     (skid_load | rst),
    .test_enable(scan_en),
    .gated_clk  (skid_clk)
  );

  fpe_clock_gate u_skid_gaze_gate (
    .clk        (clk),
    .enable     (skid_fresh | rst),
    .test_enable(scan_en),
    .gated_clk  (skid_gaze_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      port_valid <= 1'b0;
      port_fresh <= 1'b0;
      skid_valid <= 1'b0;
      skid_fresh <= 1'b0;
    end else begin
      if (port_free) begin
        port_valid <= skid_valid | transfer;
      end
      port_fresh <= port_free & ~skid_valid & transfer;

      if (skid_load) begin
        skid_valid <= 1'b1;
      end else if (port_free) begin
        skid_valid <= 1'b0;
      end
      skid_fresh <= skid_load;
    end
  end

  always_ff @(posedge port_clk) begin
    if (skid_valid) begin
      port_data  <= skid_data;
      port_tlast <= skid_tlast;
      port_tuser <= skid_tuser;
    end else begin
      port_data  <= s_axis_tdata[59:0];
      port_tlast <= s_axis_tlast;
      port_tuser <= s_axis_tuser;
    end
  end

  always_ff @(posedge port_gaze_clk) begin
    if (port_free & skid_valid) begin
      port_gaze <= skid_gaze_now;
    end else begin
      port_gaze <= gaze_pin;
    end
  end

  always_ff @(posedge skid_clk) begin
    skid_data  <= s_axis_tdata[59:0];
    skid_tlast <= s_axis_tlast;
    skid_tuser <= s_axis_tuser;
  end

  always_ff @(posedge skid_gaze_clk) begin
    skid_gaze <= gaze_pin;
  end

  // Snapshot banks
  logic [1:0] bank_busy_next;

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      bank_busy_next[bank] = bank_busy[bank];
      if (frame_done && frame_done_tag == bank[0]) begin
        bank_busy_next[bank] = 1'b0;
      end
      if (take && next_tag == bank[0]) begin
        bank_busy_next[bank] = 1'b1;
      end
    end
  end

  // Ready
  // The skid register must be empty whenever tready_q is high, and a TUSER beat
  // still waiting for its bank next cycle closes the port as well.
  logic skid_valid_next;

  assign skid_valid_next = skid_load | (skid_valid & ~port_free);

  always_ff @(posedge clk) begin
    if (rst) begin
      bank_busy <= 2'b00;
      next_tag  <= 1'b0;
      tready_q  <= 1'b0;
    end else begin
      bank_busy <= bank_busy_next;
      if (take) begin
        next_tag <= ~next_tag;
      end
      tready_q <= pack_space_ok & ~skid_valid_next & ~(port_wait & bank_busy_next[next_tag]);
    end
  end

  // Line and frame tracking
  logic        in_frame;
  logic [10:0] x_count;
  logic [11:0] y_count;
  logic [11:0] last_line;
  logic        frame_tag;

  logic [11:0] new_last_line;
  logic        on_last_line;
  logic        in_line;
  logic        emit;
  logic        emit_last;

  assign new_last_line = live_frame_lines - 12'd1;
  assign on_last_line  = y_count == last_line;
  assign in_line       = x_count != BeatLimit;

  always_comb begin
    if (port_tuser) begin
      emit      = 1'b1;
      emit_last = port_tlast & (new_last_line == 12'd0);
    end else begin
      emit      = in_frame & (in_line | (port_tlast & on_last_line));
      emit_last = port_tlast & on_last_line;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      in_frame  <= 1'b0;
      x_count   <= '0;
      y_count   <= '0;
      last_line <= '0;
      frame_tag <= 1'b0;
    end else if (port_release) begin
      if (port_tuser) begin
        in_frame  <= ~emit_last;
        x_count   <= port_tlast ? 11'd0 : 11'd1;
        y_count   <= port_tlast ? 12'd1 : 12'd0;
        last_line <= new_last_line;
        frame_tag <= next_tag;
      end else if (in_frame) begin
        if (port_tlast) begin
          x_count <= '0;
          y_count <= y_count + 12'd1;
          if (on_last_line) begin
            in_frame <= 1'b0;
          end
        end else if (in_line) begin
          x_count <= x_count + 11'd1;
        end
      end
    end
  end

  // Beat and snapshot outputs
  logic beat_clk;

  fpe_clock_gate u_beat_gate (
    .clk        (clk),
    .enable     (port_release | rst),
    .test_enable(scan_en),
    .gated_clk  (beat_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid    <= 1'b0;
      snap_take     <= 1'b0;
      settings_hold <= 1'b0;
    end else begin
      beat_valid    <= port_release & emit;
      snap_take     <= take;
      settings_hold <= (transfer & s_axis_tuser) | (port_valid & port_tuser & ~port_release) |
                       (skid_valid & skid_tuser) | take;
    end
  end

  always_ff @(posedge beat_clk) begin
    beat_data  <= port_data;
    beat_first <= port_tuser;
    beat_last  <= emit_last;
    if (port_tuser) begin
      beat_x   <= '0;
      beat_y   <= '0;
      beat_tag <= next_tag;
    end else begin
      beat_x   <= x_count;
      beat_y   <= y_count;
      beat_tag <= frame_tag;
    end
    snap_tag                                   <= next_tag;
    {snap_gaze_ring, snap_gaze_y, snap_gaze_x} <= port_gaze_now;
  end

  // Checks
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(skid_load && skid_valid));
      assert (!(tready_q && skid_valid));
    end
  end

endmodule
