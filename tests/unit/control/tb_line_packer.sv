// Unit testbench of fpe_line_packer against a behavioural compressor read side

`timescale 1ns / 1ps

module tb_line_packer;

  // Test selection
  string test_name;
  string break_name;
  int    seed;
  int    frontend_latency;

  // Clock and reset
  logic clk = 1'b0;
  logic rst = 1'b1;

  always #0.5 clk = ~clk;

  // Drivers act just after the rising edge and checkers on the falling edge,
  // so neither races the flops of the design.
  task automatic step();
    @(posedge clk);
    #0.1;
  endtask

  // Device under test
  logic         px_beat = 1'b0;
  logic [1:0]   px_keep = '0;
  logic [59:0]  px_data = '0;
  logic         px_first = 1'b0;
  logic         px_last = 1'b0;
  logic         px_tag = 1'b0;
  logic         pack_space_ok;
  logic         line_avail;
  logic         line_slot;
  logic [11:0]  line_pixels;
  logic [12:0]  line_index;
  logic         line_tag;
  logic         line_frame_last;
  logic         line_take = 1'b0;
  logic         rd_en = 1'b0;
  logic         rd_slot = 1'b0;
  logic [8:0]   rd_word = '0;
  logic [127:0] rd_data;
  logic         line_done = 1'b0;

  fpe_line_packer u_dut (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (1'b0),
    .px_beat         (px_beat),
    .px_keep         (px_keep),
    .px_data         (px_data),
    .px_first        (px_first),
    .px_last         (px_last),
    .px_tag          (px_tag),
    .pack_space_ok   (pack_space_ok),
    .line_avail      (line_avail),
    .line_slot       (line_slot),
    .line_pixels     (line_pixels),
    .line_index      (line_index),
    .line_tag        (line_tag),
    .line_frame_last (line_frame_last),
    .line_take       (line_take),
    .rd_en           (rd_en),
    .rd_slot         (rd_slot),
    .rd_word         (rd_word),
    .rd_data         (rd_data),
    .line_done       (line_done)
  );

  // Error counting
  int errors = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 10)
      $display("ERROR %0t: %s", $time, message);
  endfunction

  // Stimulus and expected lines
  typedef struct {
    logic [1:0]  keep;
    logic [59:0] data;
    logic        first;
    logic        last;
    logic        tag;
  } beat_t;

  typedef struct {
    int          frame;
    int          pixels;
    int          index;
    logic        tag;
    logic        frame_last;
    logic [29:0] pixel[$];
  } line_t;

  beat_t beats[$];
  line_t expected[$];
  int    frame_of_beat[$];
  int    frame_count = 0;

  // Pixels of the frame being built
  logic [29:0] frame_pixels[$];

  function automatic void cut_frame(int frame, logic tag);
    int total = frame_pixels.size();
    int lines = (total + 2047) / 2048;
    for (int k = 0; k < lines; k++) begin
      line_t line;
      line.frame = frame;
      line.index = k;
      line.tag = tag;
      line.frame_last = (k == lines - 1);
      line.pixels = (k == lines - 1) ? total - 2048 * k : 2048;
      for (int i = 0; i < line.pixels; i++)
        line.pixel.push_back(frame_pixels[2048 * k + i]);
      expected.push_back(line);
    end
    frame_pixels.delete();
  endfunction

  // Keep patterns: 0 all pixels, 1 periphery-like, 2 sparse
  function automatic logic [1:0] pick_keep(int style);
    int r = $urandom_range(99);
    case (style)
      0: return 2'b11;
      1: return (r < 50) ? 2'b11 : (r < 70) ? 2'b01 : (r < 85) ? 2'b10 : 2'b00;
      default: return (r < 10) ? 2'b11 : (r < 40) ? 2'b01 : (r < 50) ? 2'b10 : 2'b00;
    endcase
  endfunction

  // End kinds: 0 px_last, 1 early end by the next px_first, 2 px_last on a beat keeping nothing
  function automatic void add_frame(int beat_count, int style, int end_kind);
    logic tag = frame_count[0];
    for (int b = 0; b < beat_count; b++) begin
      beat_t beat;
      beat.first = (b == 0);
      beat.last = (b == beat_count - 1) && end_kind != 1;
      beat.tag = tag;
      beat.data = {$urandom, $urandom};
      beat.keep = pick_keep(style);
      if (b == 0)
        beat.keep[0] = 1'b1;
      if (beat.last && end_kind == 2 && b != 0)
        beat.keep = 2'b00;
      if (beat.keep[0])
        frame_pixels.push_back(beat.data[29:0]);
      if (beat.keep[1])
        frame_pixels.push_back(beat.data[59:30]);
      beats.push_back(beat);
      frame_of_beat.push_back(frame_count);
    end
    cut_frame(frame_count, tag);
    frame_count++;
  endfunction

  // Front end: tready registered from pack_space_ok, fixed pipeline latency
  logic  tready_q = 1'b0;
  int    beat_pointer = 0;
  int    frames_started = 0;
  int    frames_done = 0;
  int    stall_cycles = 0;
  bit    source_on = 1'b0;
  int    source_gap = 0;
  bit    ignore_space = 1'b0;
  beat_t pipe_beat[$];
  bit    pipe_valid[$];

  logic space_seen = 1'b0;

  always begin
    bit    offer;
    bit    transfer;
    beat_t beat;

    step();
    tready_q = ignore_space ? 1'b1 : space_seen;
    space_seen = pack_space_ok;

    offer = source_on && beat_pointer < beats.size() && source_gap == 0;
    if (offer && beats[beat_pointer].first && frames_started - frames_done >= 2)
      offer = 1'b0;
    transfer = offer && tready_q;
    if (source_on && beat_pointer < beats.size() && !transfer)
      stall_cycles++;
    if (transfer) begin
      beat = beats[beat_pointer];
      if (beat.first)
        frames_started++;
      beat_pointer++;
    end
    pipe_beat.push_back(beat);
    pipe_valid.push_back(transfer);

    if (pipe_valid.size() > frontend_latency) begin
      px_beat = pipe_valid[0];
      px_keep = pipe_beat[0].keep;
      px_data = pipe_beat[0].data;
      px_first = pipe_beat[0].first;
      px_last = pipe_beat[0].last;
      px_tag = pipe_beat[0].tag;
      void'(pipe_valid.pop_front());
      void'(pipe_beat.pop_front());
    end else begin
      px_beat = 1'b0;
    end
  end

  // Compressor read side
  int  take_delay_max = 0;
  int  block_stall_percent = 0;
  int  block_stall_max = 0;
  int  lines_taken = 0;
  int  lines_checked = 0;
  bit  reader_on = 1'b1;

  typedef struct {
    bit valid;
    int line;
    int word;
  } read_t;

  read_t read_now;
  read_t read_stage1;
  read_t read_stage2;

  initial begin : compressor
    int next_read_time;
    int now;
    now = 0;
    @(negedge rst);
    forever begin
      line_t line;
      int    line_number;
      int    blocks;
      int    delay;

      // Wait for a line and take it
      step();
      while (!line_avail || !reader_on)
        step();
      delay = (take_delay_max == 0) ? 0 : $urandom_range(take_delay_max);
      repeat (delay)
        step();
      line_number = lines_taken;
      if (line_number >= expected.size()) begin
        fail("line offered beyond the expected lines");
        break;
      end
      line = expected[line_number];
      if (break_name == "field")
        line.index = line.index + 1;
      if (line_slot !== line_number[0] || line_pixels !== 12'(line.pixels) || line_index !== 13'(line.index) || line_tag !== line.tag || line_frame_last !== line.frame_last)
        fail($sformatf("line %0d fields: slot %0d pixels %0d index %0d tag %0d last %0d, expected pixels %0d index %0d tag %0d last %0d", line_number, line_slot, line_pixels, line_index, line_tag, line_frame_last, line.pixels, line.index, line.tag, line.frame_last));
      line_take = 1'b1;
      lines_taken++;

      // Two words a block, four cycles a block
      blocks = (line.pixels + 7) / 8;
      for (int m = 0; m < blocks; m++) begin
        if (m != 0 && block_stall_percent != 0 && $urandom_range(99) < block_stall_percent)
          repeat ($urandom_range(block_stall_max))
            step();
        rd_en = 1'b1;
        rd_slot = line_number[0];
        rd_word = 9'(2 * m);
        read_now = '{1'b1, line_number, 2 * m};
        if (break_name == "sram_rule" && m == 1)
          rd_word = 9'(1);
        step();
        line_take = 1'b0;
        rd_en = 1'b0;
        read_now.valid = 1'b0;
        step();
        rd_en = 1'b1;
        rd_word = 9'(2 * m + 1);
        read_now = '{1'b1, line_number, 2 * m + 1};
        if (m == blocks - 1)
          line_done = 1'b1;
        step();
        rd_en = 1'b0;
        read_now.valid = 1'b0;
        line_done = 1'b0;
        if (m == blocks - 1 && line.frame_last)
          frames_done++;
        if (m != blocks - 1)
          step();
      end
    end
  end

  // Read data check, two cycles after the address
  always @(negedge clk) begin
    if (read_stage2.valid) begin
      line_t line;
      line = expected[read_stage2.line];
      for (int i = 0; i < 4; i++) begin
        int p;
        logic [29:0] want;
        p = 4 * read_stage2.word + i;
        if (p < line.pixels) begin
          want = line.pixel[p];
          if (break_name == "pixel" && read_stage2.line == 1 && p == 5)
            want = ~want;
          if (rd_data[30*i +: 30] !== want)
            fail($sformatf("line %0d pixel %0d: read %h, expected %h", read_stage2.line, p, rd_data[30*i +: 30], want));
        end
      end
      if (rd_data[127:120] !== 8'd0)
        fail("rd_data bits 127:120 not zero");
      if (read_stage2.word == 2 * ((line.pixels + 7) / 8) - 1)
        lines_checked++;
    end
    read_stage2 = read_stage1;
    read_stage1 = read_now;
  end

  // Queue statistics
  int queue_peak = 0;
  int space_low_cycles = 0;

  always @(negedge clk) begin
    if (!rst && u_dut.queue_level > queue_peak)
      queue_peak = u_dut.queue_level;
    if (!rst && !pack_space_ok)
      space_low_cycles++;
  end

  // SRAM port rules and ring order
  logic [3:0] read_history[4];
  logic [3:0] write_history[4];
  bit         unread[2][512];

  initial begin
    for (int h = 0; h < 4; h++) begin
      read_history[h] = '0;
      write_history[h] = '0;
    end
  end

  always @(negedge clk) begin
    logic [3:0] reads;
    logic [3:0] writes;
    logic [3:0] requested;
    reads[0] = u_dut.g_sram[0].u_sram.ce & ~u_dut.g_sram[0].u_sram.we;
    reads[1] = u_dut.g_sram[1].u_sram.ce & ~u_dut.g_sram[1].u_sram.we;
    reads[2] = u_dut.g_sram[2].u_sram.ce & ~u_dut.g_sram[2].u_sram.we;
    reads[3] = u_dut.g_sram[3].u_sram.ce & ~u_dut.g_sram[3].u_sram.we;
    writes[0] = u_dut.g_sram[0].u_sram.ce & u_dut.g_sram[0].u_sram.we;
    writes[1] = u_dut.g_sram[1].u_sram.ce & u_dut.g_sram[1].u_sram.we;
    writes[2] = u_dut.g_sram[2].u_sram.ce & u_dut.g_sram[2].u_sram.we;
    writes[3] = u_dut.g_sram[3].u_sram.ce & u_dut.g_sram[3].u_sram.we;
    for (int m = 0; m < 4; m++)
      requested[m] = rd_en && rd_slot == m[1] && rd_word[0] == m[0];
    if (!rst) begin
      for (int m = 0; m < 4; m++) begin
        int read_sum;
        int write_sum;
        read_sum = reads[m];
        write_sum = writes[m];
        for (int h = 0; h < 3; h++) begin
          read_sum += read_history[h][m];
          write_sum += write_history[h][m];
        end
        if (read_sum > 1)
          fail($sformatf("SRAM %0d read twice in four cycles", m));
        if (write_sum > 1)
          fail($sformatf("SRAM %0d written twice in four cycles", m));
        if (requested[m] && !reads[m])
          fail($sformatf("SRAM %0d not read on a compressor read cycle", m));
      end

      // Ring: a write may only replace a word that the compressor has read
      for (int m = 0; m < 4; m++) begin
        int s;
        s = m / 2;
        if (requested[m])
          unread[s][2 * int'(rd_word[8:1]) + m % 2] = 1'b0;
        if (writes[m]) begin
          int w;
          w = 2 * int'(g_addr(m)) + m % 2;
          if (unread[s][w])
            fail($sformatf("slot %0d word %0d overwritten before it was read", s, w));
          unread[s][w] = 1'b1;
        end
      end
    end
    for (int h = 3; h > 0; h--) begin
      read_history[h] = read_history[h - 1];
      write_history[h] = write_history[h - 1];
    end
    read_history[0] = reads;
    write_history[0] = writes;
  end

  function automatic logic [7:0] g_addr(int m);
    case (m)
      0: return u_dut.g_sram[0].u_sram.addr;
      1: return u_dut.g_sram[1].u_sram.addr;
      2: return u_dut.g_sram[2].u_sram.addr;
      default: return u_dut.g_sram[3].u_sram.addr;
    endcase
  endfunction

  // Scenarios
  task automatic build_mixed();
    add_frame(1, 0, 0);
    add_frame(2048, 0, 0);
    add_frame(1500, 1, 1);
    add_frame(3000, 0, 2);
    add_frame(1, 1, 1);
    add_frame(5, 2, 0);
    add_frame(1024, 0, 1);
    add_frame(4096, 1, 0);
    add_frame(2, 0, 2);
    add_frame(2049, 0, 0);
    for (int f = 0; f < 16; f++)
      add_frame($urandom_range(1, 2600), $urandom_range(2), $urandom_range(2));
    add_frame(300, 0, 0);
  endtask

  task automatic build_throughput();
    add_frame(3 * 1024, 0, 0);
    add_frame(2 * 1024 + 37, 0, 0);
    add_frame(3 * 1024, 0, 1);
    add_frame(2 * 1024 + 600, 0, 0);
    add_frame(2 * 1024 + 1, 0, 1);
    add_frame(3 * 1024, 0, 0);
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "mixed";
    if (!$value$plusargs("break=%s", break_name))
      break_name = "none";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("latency=%d", frontend_latency))
      frontend_latency = 31;
    void'($urandom(seed));

    case (test_name)
      "mixed": begin
        build_mixed();
        take_delay_max = 6;
        block_stall_percent = 5;
        block_stall_max = 6;
      end
      "stall": begin
        build_mixed();
        take_delay_max = 40;
        block_stall_percent = 30;
        block_stall_max = 200;
      end
      "throughput": begin
        build_throughput();
      end
      default: begin
        $display("FAIL unknown test %s", test_name);
        $finish;
      end
    endcase
    if (break_name == "slow_reader")
      take_delay_max = 30;
    if (break_name == "space")
      ignore_space = 1'b1;
    if (break_name == "ring")
      force u_dut.position_free = 1'b1;
    if (break_name == "write_rule")
      force u_dut.write_wait = '0;
    if (break_name == "port")
      force u_dut.read_hit = 4'b0000;

    repeat (5)
      step();
    rst = 1'b0;
    repeat (3)
      step();
    source_on = 1'b1;

    // Run until every expected line has been read
    fork
      begin
        while (lines_checked < expected.size())
          step();
      end
      begin
        repeat (3000000)
          step();
        fail($sformatf("timeout: %0d of %0d lines read", lines_checked, expected.size()));
      end
    join_any
    disable fork;
    repeat (20)
      step();

    if (test_name == "throughput" && stall_cycles != 0)
      fail($sformatf("input stalled for %0d cycles", stall_cycles));
    if (u_dut.queue_count != 0 || line_avail)
      fail("packer not empty at the end");

    $display("%s: %0d frames, %0d lines, %0d beats, %0d input stall cycles, queue peak %0d, pack_space_ok low %0d cycles, %0d errors",
             test_name, frame_count, lines_checked, beats.size(), stall_cycles, queue_peak, space_low_cycles, errors);
    if (errors == 0)
      $display("PASS %s", test_name);
    else
      $display("FAIL %s", test_name);
    $finish;
  end

endmodule
