// Unit testbench of the front end, from the s_axis_ and gaze_ pins to px_
module fpe_front_end_tb;
  import fpe_pkg::*;

  localparam int LatencyLimit = 24;

  // Clock and reset
  logic clk = 1'b0;
  logic rst = 1'b1;
  logic scan_en = 1'b0;

  always #1 clk = ~clk;

  // Vector files
  string case_dir;
  int    beat_count;
  int    frame_count;
  int    window_count;
  int    pixel_count;

  logic [63:0] stim_data [$];
  logic        stim_last [$];
  logic        stim_user [$];
  int          stim_gap [$];
  logic        stim_emit [$];
  logic [11:0] stim_gaze_x [$];
  logic [11:0] stim_gaze_y [$];
  logic [3:0]  stim_gaze_ring [$];

  settings_t   frame_settings [$];
  int          frame_done_delay [$];
  logic        frame_closed_by_last [$];
  int          frame_pixels [$];
  int          frame_first_pixel [$];
  logic [29:0] expected_pixel [$];

  int window_start [$];
  int window_length [$];

  task automatic read_vectors();
    int    file;
    int    code;
    string kind;
    logic [63:0] data;
    int    last;
    int    user;
    int    gap;
    int    emit;
    int    gaze_x;
    int    gaze_y;
    int    gaze_ring;
    int    lines;
    int    density;
    int    coef [20];
    int    delay;
    int    closed;
    int    pixels;
    int    start;
    int    length;
    logic [29:0] value;

    file = $fopen({case_dir, "/stimulus.txt"}, "r");
    if (file == 0) $fatal(1, "cannot open %s/stimulus.txt", case_dir);
    while (!$feof(file)) begin
      code = $fscanf(file, "%s", kind);
      if (code != 1) break;
      if (kind == "B") begin
        code = $fscanf(file, "%h %d %d %d %d %d %d %d", data, last, user, gap, emit, gaze_x, gaze_y, gaze_ring);
        stim_data.push_back(data);
        stim_last.push_back(last[0]);
        stim_user.push_back(user[0]);
        stim_gap.push_back(gap);
        stim_emit.push_back(emit[0]);
        stim_gaze_x.push_back(gaze_x[11:0]);
        stim_gaze_y.push_back(gaze_y[11:0]);
        stim_gaze_ring.push_back(gaze_ring[3:0]);
      end else if (kind == "S") begin
        settings_t settings;
        code = $fscanf(file, "%d %d", lines, density);
        for (int i = 0; i < 20; i++) code = $fscanf(file, "%d", coef[i]);
        code = $fscanf(file, "%d %d %d", delay, closed, pixels);
        settings = '0;
        settings.frame_lines = lines[11:0];
        settings.density = density[15:1];
        for (int i = 0; i < 6; i++) settings.row_coef_2[i] = coef[i][11:0];
        for (int i = 0; i < 6; i++) settings.row_coef_4[i] = coef[6 + i][11:0];
        for (int i = 0; i < 4; i++) settings.col_coef_2[i] = coef[12 + i][11:0];
        for (int i = 0; i < 4; i++) settings.col_coef_4[i] = coef[16 + i][11:0];
        frame_settings.push_back(settings);
        frame_done_delay.push_back(delay);
        frame_closed_by_last.push_back(closed[0]);
        frame_first_pixel.push_back(expected_pixel.size());
        frame_pixels.push_back(pixels);
      end else if (kind == "V") begin
        code = $fscanf(file, "%h", value);
        expected_pixel.push_back(value);
      end else if (kind == "P") begin
        code = $fscanf(file, "%d %d", start, length);
        window_start.push_back(start);
        window_length.push_back(length);
      end else begin
        $fatal(1, "unknown record %s", kind);
      end
    end
    $fclose(file);
    beat_count   = stim_data.size();
    frame_count  = frame_settings.size();
    window_count = window_start.size();
    pixel_count  = expected_pixel.size();
    if (beat_count == 0 || frame_count == 0) $fatal(1, "empty vectors in %s", case_dir);
    gap_left = stim_gap[0];
  endtask

  // Front end
  logic        tready_q;
  logic        s_axis_tready;
  logic [63:0] s_axis_tdata = '0;
  logic        s_axis_tvalid = 1'b0;
  logic        s_axis_tlast = 1'b0;
  logic        s_axis_tuser = 1'b0;
  logic [11:0] gaze_x = '0;
  logic [11:0] gaze_y = '0;
  logic [3:0]  gaze_ring = '0;
  logic        pack_space_ok = 1'b1;
  logic [11:0] live_frame_lines;
  logic        frame_done = 1'b0;
  logic        frame_done_tag = 1'b0;
  settings_t [1:0] snap = '0;

  logic        snap_take;
  logic        snap_tag;
  logic [11:0] snap_gaze_x;
  logic [11:0] snap_gaze_y;
  logic [3:0]  snap_gaze_ring;

  logic        beat_valid;
  logic [59:0] beat_data;
  logic [10:0] beat_x;
  logic [11:0] beat_y;
  logic        beat_first;
  logic        beat_last;
  logic        beat_tag;

  logic        zone_next_first;
  logic        zone_next_tag;
  logic        zone_valid;
  logic [59:0] zone_data;
  logic [10:0] zone_x;
  logic        zone_first;
  logic        zone_last;
  logic        zone_tag;
  logic        zone_factor4;
  logic        zone_fovea;
  logic [1:0]  zone_keep;

  logic        row_valid;
  logic [29:0] row_value;
  logic [10:0] row_x;
  logic        row_first;
  logic        row_tag;
  logic        row_factor4;

  logic             tap_next_first;
  logic             tap_next_tag;
  logic             tap_valid;
  logic [3:0][29:0] tap_value;
  logic             tap_factor4;

  logic        column_valid;
  logic [29:0] column_value;

  logic        px_beat;
  logic [1:0]  px_keep;
  logic [59:0] px_data;
  logic        px_first;
  logic        px_last;
  logic        px_tag;

  assign s_axis_tready = tready_q & ~rst;

  fpe_input_port u_input_port (
    .clk, .rst, .scan_en,
    .s_axis_tdata, .s_axis_tvalid, .s_axis_tlast, .s_axis_tuser, .tready_q,
    .gaze_x, .gaze_y, .gaze_ring,
    .pack_space_ok, .live_frame_lines, .frame_done, .frame_done_tag,
    .snap_take, .snap_tag, .snap_gaze_x, .snap_gaze_y, .snap_gaze_ring,
    .beat_valid, .beat_data, .beat_x, .beat_y, .beat_first, .beat_last, .beat_tag
  );

  fpe_zone_map u_zone_map (
    .clk, .rst, .scan_en,
    .beat_valid, .beat_data, .beat_x, .beat_y, .beat_first, .beat_last, .beat_tag,
    .snap_gaze_x, .snap_gaze_y, .snap_gaze_ring, .snap,
    .zone_next_first, .zone_next_tag,
    .zone_valid, .zone_data, .zone_x, .zone_first, .zone_last, .zone_tag,
    .zone_factor4, .zone_fovea, .zone_keep
  );

  fpe_row_filter u_row_filter (
    .clk, .rst, .scan_en, .snap,
    .zone_next_first, .zone_next_tag,
    .zone_valid, .zone_data, .zone_x, .zone_first, .zone_tag, .zone_factor4,
    .row_valid, .row_value, .row_x, .row_first, .row_tag, .row_factor4
  );

  fpe_line_store u_line_store (
    .clk, .rst, .scan_en,
    .row_valid, .row_value, .row_x, .row_first, .row_tag, .row_factor4,
    .tap_next_first, .tap_next_tag, .tap_valid, .tap_value, .tap_factor4
  );

  fpe_column_filter u_column_filter (
    .clk, .rst, .scan_en, .snap,
    .tap_next_first, .tap_next_tag, .tap_valid, .tap_value, .tap_factor4,
    .column_valid, .column_value
  );

  fpe_fovea_delay u_fovea_delay (
    .clk, .rst, .scan_en,
    .zone_valid, .zone_data, .zone_first, .zone_last, .zone_tag, .zone_fovea, .zone_keep,
    .column_valid, .column_value,
    .px_beat, .px_keep, .px_data, .px_first, .px_last, .px_tag
  );

  // Error count
  int errors = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 20) $display("ERROR %0t: %s", $time, message);
  endfunction

  // Cycle count and pack_space_ok windows
  int cycle = 0;

  always @(posedge clk) begin
    logic ok;
    cycle <= cycle + 1;
    ok = 1'b1;
    for (int i = 0; i < window_count; i++) begin
      if (cycle + 1 >= window_start[i] && cycle + 1 < window_start[i] + window_length[i]) ok = 1'b0;
    end
    pack_space_ok <= ok;
  end

  // AXI source and gaze pins
  int   next_beat = 0;
  int   gap_left = 0;
  int   stall_cycles = 0;
  int   accept_time [$];
  int   accept_wait [$];
  int   wait_cycles = 0;

  function automatic logic [11:0] noise12();
    return 12'($urandom);
  endfunction

  always @(posedge clk) begin
    if (!rst) begin
      if (s_axis_tvalid && !s_axis_tready) stall_cycles <= stall_cycles + 1;
      if (u_input_port.port_wait) wait_cycles <= wait_cycles + 1;
    end
  end

  task automatic offer(int index);
    s_axis_tvalid <= 1'b1;
    s_axis_tdata  <= stim_data[index];
    s_axis_tlast  <= stim_last[index];
    s_axis_tuser  <= stim_user[index];
    if (stim_user[index]) begin
      gaze_x    <= stim_gaze_x[index];
      gaze_y    <= stim_gaze_y[index];
      gaze_ring <= stim_gaze_ring[index];
    end else begin
      gaze_x    <= noise12();
      gaze_y    <= noise12();
      gaze_ring <= 4'($urandom);
    end
  endtask

  task automatic idle();
    s_axis_tvalid <= 1'b0;
    s_axis_tdata  <= {$urandom, $urandom};
    s_axis_tlast  <= 1'($urandom);
    s_axis_tuser  <= 1'($urandom);
    gaze_x        <= noise12();
    gaze_y        <= noise12();
    gaze_ring     <= 4'($urandom);
  endtask

  always @(posedge clk) begin
    if (!rst) begin
      int index;
      index = next_beat;
      if (s_axis_tvalid && s_axis_tready) begin
        if (stim_emit[index]) begin
          accept_time.push_back(cycle);
          accept_wait.push_back(wait_cycles);
        end
        index++;
        next_beat <= index;
        gap_left = (index < beat_count) ? stim_gap[index] : 0;
      end else if (gap_left > 0 && !s_axis_tvalid) begin
        gap_left--;
      end
      if (index < beat_count && gap_left == 0) begin
        offer(index);
      end else if (!(s_axis_tvalid && !s_axis_tready)) begin
        idle();
      end
    end
  end

  // Register file snapshots
  int frames_taken = 0;

  assign live_frame_lines = frames_taken < frame_count ? frame_settings[frames_taken].frame_lines : 12'd1;

  always @(posedge clk) begin
    if (!rst) begin
      if (snap_take) begin
        settings_t settings;
        int frame;
        frame = frames_taken - 1;
        settings = frame_settings[frame];
        settings.gaze_x = snap_gaze_x;
        settings.gaze_y = snap_gaze_y;
        settings.gaze_ring = snap_gaze_ring;
        snap[snap_tag] <= settings;
        if (snap_tag != frame[0]) fail($sformatf("frame %0d took snapshot bank %0d", frame, snap_tag));
      end
      if (u_input_port.take) frames_taken <= frames_taken + 1;
    end
  end

  // Gaze capture check, against the gaze offered with the frame's TUSER beat
  int tuser_index [$];

  initial begin
    wait (beat_count > 0);
    for (int i = 0; i < beat_count; i++) begin
      if (stim_user[i]) tuser_index.push_back(i);
    end
  end

  always @(posedge clk) begin
    if (!rst && snap_take) begin
      int frame;
      int index;
      frame = frames_taken - 1;
      index = tuser_index[frame];
      if (snap_gaze_x != stim_gaze_x[index] || snap_gaze_y != stim_gaze_y[index]
          || snap_gaze_ring != stim_gaze_ring[index]) begin
        fail($sformatf("frame %0d gaze %0d,%0d,%0d expected %0d,%0d,%0d", frame, snap_gaze_x, snap_gaze_y,
                       snap_gaze_ring, stim_gaze_x[index], stim_gaze_y[index], stim_gaze_ring[index]));
      end
    end
  end

  // Compressor model: a frame's snapshot is freed some time after its end
  // reaches px_
  int done_timer [2] = '{-1, -1};

  always @(posedge clk) begin
    frame_done <= 1'b0;
    if (!rst) begin
      for (int tag = 0; tag < 2; tag++) begin
        if (done_timer[tag] == 0) begin
          frame_done     <= 1'b1;
          frame_done_tag <= tag[0];
          done_timer[tag] = -1;
          break;
        end
      end
      for (int tag = 0; tag < 2; tag++) begin
        if (done_timer[tag] > 0) done_timer[tag]--;
      end
    end
  end

  // Ready must fall within two cycles of pack_space_ok
  logic pack_space_ok_d = 1'b1;

  always @(posedge clk) begin
    pack_space_ok_d <= pack_space_ok;
    if (!rst && !pack_space_ok_d && tready_q) fail("tready_q high a cycle after pack_space_ok low");
  end

  // px_ checker
  int frame_seen = -1;
  int pixel_seen = 0;
  int pixel_next = 0;
  int px_beats = 0;
  int latency_max = 0;
  int latency_max_waiting = 0;
  logic frame_open = 1'b0;

  function automatic void close_frame(int frame, logic by_last);
    if (pixel_seen != frame_pixels[frame]) begin
      fail($sformatf("frame %0d ended with %0d pixels, expected %0d", frame, pixel_seen, frame_pixels[frame]));
    end
    if (by_last != frame_closed_by_last[frame]) begin
      fail($sformatf("frame %0d px_last %0d, expected %0d", frame, by_last, frame_closed_by_last[frame]));
    end
    done_timer[frame % 2] = frame_done_delay[frame];
  endfunction

  function automatic void check_pixel(logic [29:0] value, int x_side);
    if (pixel_seen >= frame_pixels[frame_seen]) begin
      fail($sformatf("frame %0d extra pixel %h", frame_seen, value));
    end else if (value !== expected_pixel[pixel_next]) begin
      fail($sformatf("frame %0d pixel %0d (%s) is %h, expected %h", frame_seen, pixel_seen,
                     x_side ? "right" : "left", value, expected_pixel[pixel_next]));
    end
    pixel_seen++;
    pixel_next++;
  endfunction

  always @(posedge clk) begin
    if (!rst && px_beat) begin
      int latency;
      px_beats++;
      if (accept_time.size() == 0) begin
        fail("px beat without an accepted beat");
      end else begin
        latency = cycle - accept_time.pop_front();
        if (accept_wait.pop_front() == wait_cycles) begin
          if (latency > latency_max) latency_max = latency;
          if (latency > LatencyLimit) fail($sformatf("latency %0d cycles", latency));
        end else if (latency > latency_max_waiting) begin
          latency_max_waiting = latency;
        end
      end

      if (px_first) begin
        if (frame_open) close_frame(frame_seen, 1'b0);
        frame_seen++;
        frame_open = 1'b1;
        pixel_seen = 0;
        if (frame_seen >= frame_count) begin
          fail("more frames than expected");
          frame_seen = frame_count - 1;
        end
        pixel_next = frame_first_pixel[frame_seen];
      end else if (!frame_open) begin
        fail("px beat outside a frame");
      end

      if (px_tag != frame_seen[0]) fail($sformatf("frame %0d px_tag %0d", frame_seen, px_tag));
      if (px_keep[0]) check_pixel(px_data[29:0], 0);
      if (px_keep[1]) check_pixel(px_data[59:30], 1);

      if (px_last) begin
        close_frame(frame_seen, 1'b1);
        frame_open = 1'b0;
      end
    end
  end

  // Run
  initial begin
    int drain;
    if (!$value$plusargs("case=%s", case_dir)) $fatal(1, "no +case=");
    read_vectors();
    repeat (4) @(posedge clk);
    rst <= 1'b0;

    drain = 0;
    while (drain < 200) begin
      @(posedge clk);
      if (next_beat >= beat_count) drain++;
      if (cycle > 50 * beat_count + 100000) begin
        fail("timeout");
        break;
      end
    end

    if (frame_open && frame_seen == frame_count - 1 && !frame_closed_by_last[frame_seen]) begin
      close_frame(frame_seen, 1'b0);
    end else if (frame_open) begin
      fail($sformatf("frame %0d still open at the end", frame_seen));
    end
    if (frame_seen != frame_count - 1) fail($sformatf("saw %0d frames, expected %0d", frame_seen + 1, frame_count));
    if (pixel_next != pixel_count) fail($sformatf("checked %0d pixels, expected %0d", pixel_next, pixel_count));
    if (accept_time.size() != 0) fail($sformatf("%0d accepted beats never reached px", accept_time.size()));

    $display("RESULT case=%s beats=%0d frames=%0d pixels=%0d px_beats=%0d cycles=%0d stall_cycles=%0d wait_cycles=%0d latency_max=%0d latency_max_bank_wait=%0d errors=%0d",
             case_dir, beat_count, frame_count, pixel_next, px_beats, cycle, stall_cycles, wait_cycles,
             latency_max, latency_max_waiting, errors);
    if (errors == 0) $display("PASS %s", case_dir);
    else $display("FAIL %s", case_dir);
    $finish;
  end

endmodule
