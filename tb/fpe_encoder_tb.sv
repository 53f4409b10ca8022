`timescale 1ns/1ps

module fpe_encoder_tb;

  localparam int SCENARIO_WORDS = 4096;
  localparam int EXPECTED_WORDS = 131072;
  localparam int EXPECTED_LINES = EXPECTED_WORDS / 3;
  localparam int SECTIONS_MAX = 64;
  localparam logic [63:0] END_OF_LINES = 64'hFFFF_FFFF_FFFF_FFFF;
  localparam logic [63:0] SEPARATOR = 64'hFFFF_FFFF_FFFF_FFFE;
  localparam logic [63:0] SIGNATURE_PRIME = 64'h0000_0100_0000_01B3;
  localparam int CORE_RESET_CYCLES = 20;
  localparam int REG_RESET_CYCLES = 3;

  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_CONTROL = 16'h0001;
  localparam logic [15:0] ADDR_STATUS = 16'h0002;
  localparam logic [15:0] ADDR_BUDGET = 16'h0003;
  localparam logic [15:0] ADDR_DENSITY = 16'h0005;

  typedef struct packed {
    logic        idle;
    logic        gap_setting;
    logic [31:0] cycles;
    logic [31:0] width;
    logic [31:0] lines;
    logic [11:0] gaze_x;
    logic [11:0] gaze_y;
    logic [3:0]  gaze_ring;
    logic [31:0] content;
    logic [31:0] seed;
    logic [1:0]  reset_kind;
    logic [31:0] reset_at;
  } stream_item_t;

  typedef struct packed {
    logic [11:0] gaze_x;
    logic [11:0] gaze_y;
    logic [3:0]  gaze_ring;
    logic [15:0] density;
    logic [31:0] budget;
    logic [31:0] kept;
  } frame_record_t;

  // Clocks
  real period_ns = 0.943;
  real core_high_ns = 0.471;
  real core_low_ns = 0.472;
  logic clk_core = 1'b0;
  logic clk_reg = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.943;
    core_high_ns = $floor(period_ns * 500.0) / 1000.0;
    core_low_ns = period_ns - core_high_ns;
    forever begin
      #(core_low_ns) clk_core = 1'b1;
      #(core_high_ns) clk_core = 1'b0;
    end
  end

  // The register clock starts at 1.3 ns so that its edges drift against clk_core.
  initial begin
    #1.3;
    forever begin
      clk_reg = 1'b1;
      #4.0 clk_reg = 1'b0;
      #4.0;
    end
  end

  // Device under test
  logic rst_core_n = 1'b0;
  logic rst_reg_n = 1'b0;
  logic [63:0] s_axis_tdata = '0;
  logic s_axis_tvalid = 1'b0;
  logic s_axis_tlast = 1'b0;
  logic s_axis_tuser = 1'b0;
  wire s_axis_tready;
  wire [63:0] enc_data;
  wire enc_valid;
  wire enc_last;
  logic enc_ready = 1'b1;
  logic [11:0] gaze_x = '0;
  logic [11:0] gaze_y = '0;
  logic [3:0] gaze_ring = '0;
  logic reg_req = 1'b0;
  logic reg_we = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  wire reg_ack;
  wire [31:0] reg_rdata;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [8:0] scan_in = '0;
  wire [8:0] scan_out;

  fpe_encoder dut (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .clk_reg(clk_reg),
    .rst_reg_n(rst_reg_n),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tuser(s_axis_tuser),
    .s_axis_tready(s_axis_tready),
    .enc_data(enc_data),
    .enc_valid(enc_valid),
    .enc_last(enc_last),
    .enc_ready(enc_ready),
    .gaze_x(gaze_x),
    .gaze_y(gaze_y),
    .gaze_ring(gaze_ring),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Error log
  int error_count = 0;
  string first_error = "";
  string test_name = "";
  logic workload = 1'b0;

  logic run_finished = 1'b0;

  function automatic void report_error(input string message);
    if (run_finished)
      return;
    error_count++;
    if (error_count == 1)
      first_error = message;
    if (error_count <= 40)
      $display("ERROR at %0.3f ns: %s", $realtime, message);
    else if (error_count == 41)
      $display("ERROR: further errors are counted but not printed");
  endfunction

  // Counters and figures
  longint cycle = 0;
  longint watchdog_cycles = 2_000_000;
  longint stall_cycles = 0;
  longint last_beat_cycle = 0;
  longint last_word_cycle = 0;
  longint ring15_interval_sum = 0;
  int ring15_intervals = 0;
  longint ring15_last_cycle = 0;
  logic previous_line_ring15 = 1'b0;

  task automatic finish_run();
    longint packed_line_cycles;

    if (workload) begin
      if (ring15_intervals == 0) begin
        report_error("workload: no interval between enc_last transfers of whole packed lines of all-fovea frames was seen");
      end else begin
        packed_line_cycles = (2 * ring15_interval_sum + ring15_intervals) / (2 * ring15_intervals);
        $display("FIGURE packed_line_cycles %0d", packed_line_cycles);
        if (packed_line_cycles > 1024)
          report_error($sformatf("workload: packed_line_cycles %0d is above 1024", packed_line_cycles));
      end
      $display("FIGURE input_stall_cycles %0d", stall_cycles);
      if (stall_cycles != 0)
        report_error($sformatf("workload: input_stall_cycles %0d is not 0", stall_cycles));
    end

    run_finished = 1'b1;
    $display("run %s: %0d clk_core cycles, %0d errors", test_name, cycle, error_count);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("FAIL: %0d errors, first: %s", error_count, first_error);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // Scenario and expectation
  logic [31:0] scenario [0:SCENARIO_WORDS-1];
  logic [63:0] expected_words [0:EXPECTED_WORDS-1];
  logic [63:0] expected_header [0:EXPECTED_LINES-1];
  logic [63:0] expected_count [0:EXPECTED_LINES-1];
  logic [63:0] expected_signature [0:EXPECTED_LINES-1];
  int expected_frame [0:EXPECTED_LINES-1];
  longint frame_words [0:EXPECTED_LINES-1];
  int frames_expected = 0;
  int section_first [0:SECTIONS_MAX];
  int section_count = 1;
  int expected_total = 0;
  logic [31:0] status_words [0:0];
  logic status_present = 1'b0;
  longint expected_word_total = 0;
  logic checks_armed = 1'b0;

  function automatic logic file_exists(input string name);
    int descriptor;

    descriptor = $fopen(name, "r");
    if (descriptor == 0)
      return 1'b0;
    $fclose(descriptor);
    return 1'b1;
  endfunction

  function automatic void load_case();
    string base;
    int position;
    int frame;
    logic [63:0] word;

    base = {"tests/cases/", test_name};
    for (int i = 0; i < SCENARIO_WORDS; i++)
      scenario[i] = 32'h0;
    for (int i = 0; i < EXPECTED_WORDS; i++)
      expected_words[i] = 64'h0;

    if (!file_exists({base, ".scn"}) || !file_exists({base, ".exp"})) begin
      report_error($sformatf("missing %s.scn or %s.exp", base, base));
      return;
    end
    $readmemh({base, ".scn"}, scenario);
    $readmemh({base, ".exp"}, expected_words);
    if (file_exists({base, ".sts"})) begin
      $readmemh({base, ".sts"}, status_words);
      status_present = 1'b1;
    end

    // Lines come in threes, and a zero where a header belongs means a truncated file.
    section_first[0] = 0;
    position = 0;
    frame = -1;
    forever begin
      if (position + 3 > EXPECTED_WORDS) begin
        report_error("expectation file has no end marker");
        break;
      end
      word = expected_words[position];
      if (word == END_OF_LINES)
        break;
      if (word == SEPARATOR) begin
        if (section_count == SECTIONS_MAX) begin
          report_error("expectation file has too many separators");
          break;
        end
        section_first[section_count] = expected_total;
        section_count++;
        frame = -1;
        position++;
        continue;
      end
      if (word == 64'h0) begin
        report_error("expectation file ends without its end marker");
        break;
      end
      if (word[63]) begin
        frame++;
        frame_words[frames_expected] = 0;
        frames_expected++;
      end
      if (frames_expected > 0)
        frame_words[frames_expected - 1] += expected_words[position + 1];
      expected_header[expected_total] = word;
      expected_count[expected_total] = expected_words[position + 1];
      expected_signature[expected_total] = expected_words[position + 2];
      expected_frame[expected_total] = frame < 0 ? 0 : frame;
      expected_word_total += expected_words[position + 1];
      expected_total++;
      position += 3;
    end
    section_first[section_count] = expected_total;
    $display("case %s: %0d expected lines in %0d sections, %0d words", test_name, expected_total,
             section_count, expected_word_total);
  endfunction

  function automatic int command_length(input logic [31:0] command);
    case (command)
      32'd1, 32'd2, 32'd5, 32'd6: return 3;
      32'd3: return 8;
      32'd4: return 2;
      default: return 1;
    endcase
  endfunction

  // The watchdog budget adds up every phase of the run as if nothing overlapped, then doubles it.
  function automatic void set_watchdog();
    longint input_cycles;
    longint extra_cycles;
    longint output_cycles;
    int pattern;
    int frame;
    int position;
    logic [31:0] command;

    input_cycles = 0;
    extra_cycles = 0;
    output_cycles = 0;
    pattern = 0;
    frame = 0;
    position = 0;
    while (position < SCENARIO_WORDS && scenario[position] != 32'd0) begin
      command = scenario[position];
      case (command)
        32'd1, 32'd2, 32'd6: extra_cycles += 200;
        32'd3: begin
          input_cycles += longint'(scenario[position + 1] / 2) * scenario[position + 2] + 100;
          if (frame < frames_expected)
            output_cycles += frame_words[frame] * 64 / (64 - pattern);
          frame++;
        end
        32'd4: extra_cycles += longint'(scenario[position + 1]);
        32'd5: begin
          if (scenario[position + 1] == 32'd0)
            pattern = 0;
          if (scenario[position + 1] == 32'd1 && scenario[position + 2] != 32'd0)
            input_cycles += input_cycles / longint'(scenario[position + 2]) + 1;
          if (scenario[position + 1] == 32'd2)
            pattern = scenario[position + 2] > 32'd63 ? 63 : int'(scenario[position + 2]);
          if (scenario[position + 1] == 32'd3)
            extra_cycles += longint'(scenario[position + 2]);
        end
        32'd7: extra_cycles += 100;
        default: ;
      endcase
      position += command_length(command);
    end
    watchdog_cycles = 2 * (input_cycles + output_cycles + extra_cycles) + 20_000;
    $display("watchdog at %0d clk_core cycles", watchdog_cycles);
  endfunction

  function automatic int expected_lines_before(input int section, input int frames);
    int lines;

    lines = 0;
    for (int i = section_first[section]; i < section_first[section + 1]; i++)
      if (expected_frame[i] < frames)
        lines++;
    return lines;
  endfunction

  // Content functions
  function automatic logic [31:0] content_hash(input logic [31:0] seed, input logic [31:0] x, input logic [31:0] y);
    logic [31:0] v;

    v = seed ^ (x * 32'h9E37_79B1) ^ (y * 32'h85EB_CA77);
    v = v ^ (v >> 15);
    v = v * 32'h2C1B_3C6D;
    v = v ^ (v >> 12);
    v = v * 32'h297A_2D39;
    v = v ^ (v >> 15);
    return v;
  endfunction

  function automatic logic [29:0] pixel(input logic [31:0] content, input logic [31:0] seed,
                                        input logic [31:0] x, input logic [31:0] y);
    logic [31:0] h;
    logic [31:0] red;
    logic [31:0] green;
    logic [31:0] blue;

    h = content_hash(seed, x, y);
    red = x + seed;
    green = 3 * y + (seed >> 10);
    blue = (x >> 1) + y + (seed >> 20);
    case (content)
      32'd0: return {3{seed[9:0]}};
      32'd1: return h[29:0];
      32'd2: return {red[9:0], green[9:0], blue[9:0]};
      default: begin
        red = red + h[2:0];
        green = green + h[12:10];
        blue = blue + h[22:20];
        return {red[9:0], green[9:0], blue[9:0]};
      end
    endcase
  endfunction

  // Kept pixels of a frame by the keep rule
  function automatic int kept_pixels(input int width, input int lines, input int center_x, input int center_y,
                                     input int ring_size, input logic [15:0] density);
    int zone_width;
    int total;
    int dx;
    int dy;
    int zone;
    int factor;

    zone_width = 128 * (ring_size + 1);
    total = 0;
    for (int y = 0; y < lines; y++) begin
      dy = y > center_y ? y - center_y : center_y - y;
      for (int x = 0; x < width; x++) begin
        dx = x > center_x ? x - center_x : center_x - x;
        zone = (dx > dy ? dx : dy) / zone_width;
        if (zone > 15)
          zone = 15;
        factor = density[zone] ? 4 : 2;
        if (zone == 0 || (x % factor == 0 && y % factor == 0))
          total++;
      end
    end
    return total;
  endfunction

  // Register mirror for the bench's own limits
  int mirror_frame_lines = 3840;
  int mirror_budget = 1024;
  logic [15:0] mirror_density = 16'h0;

  function automatic void mirror_reset();
    mirror_frame_lines = 3840;
    mirror_budget = 1024;
    mirror_density = 16'h0;
  endfunction

  // The whole write data is clamped, so 0x10005 written to CONTROL gives 3840.
  function automatic int clamp(input logic [31:0] value, input int low, input int high);
    if (value < 32'(low))
      return low;
    if (value > 32'(high))
      return high;
    return int'(value);
  endfunction

  function automatic void mirror_write(input logic [15:0] address, input logic [31:0] data);
    case (address)
      ADDR_CONTROL: mirror_frame_lines = clamp(data, 1, 3840);
      ADDR_BUDGET: mirror_budget = clamp(data, 257, 1024);
      ADDR_DENSITY: mirror_density = data[15:0] & 16'hFFFE;
      default: ;
    endcase
  endfunction

  // A read of the scenario is the reference, so the mirror follows it and says so.
  function automatic void mirror_read(input logic [15:0] address, input logic [31:0] data);
    int held;

    case (address)
      ADDR_CONTROL: held = mirror_frame_lines;
      ADDR_BUDGET: held = mirror_budget;
      ADDR_DENSITY: held = int'(mirror_density);
      default: return;
    endcase
    if (held != int'(data)) begin
      $display("note: register 0x%04h reads 0x%0h in the scenario, the bench's mirror held 0x%0h", address, data,
               held);
      if (address == ADDR_CONTROL)
        mirror_frame_lines = int'(data);
      else if (address == ADDR_BUDGET)
        mirror_budget = int'(data);
      else
        mirror_density = data[15:0];
    end
  endfunction

  // Stimulus state
  stream_item_t item = '0;
  logic item_active = 1'b0;
  int items_pushed = 0;
  int items_finished = 0;
  int beat_in_line = 0;
  int line_in_frame = 0;
  int beats_done = 0;
  int idle_left = 0;
  int gap_counter = 0;
  int input_gap_period = 0;
  logic reset_fired = 1'b0;
  int frames_started = 0;
  int frames_pushed = 0;
  int frames_dropped = 0;
  int frames_in_section = 0;
  int pattern_low = 0;
  int hold_left = 0;
  int pattern_phase = 0;

  // A back-pressure pattern waits for the lines of every frame before its own to leave.
  int pattern_values [$];
  int pattern_lines [$];
  int pattern_sections [$];

  // Queues hold plain vectors, since not every simulator takes a queue of structs.
  logic [$bits(stream_item_t)-1:0] stream_queue [$];

  // Reset sequencing
  int reset_request = 0;
  int resets_done = 0;
  logic abort_pending = 1'b0;
  logic request_at_core_reset = 1'b0;

  // Output checking state
  logic [$bits(frame_record_t)-1:0] frame_records [$];
  frame_record_t open_frame = '0;
  logic frame_open = 1'b0;
  int next_index = 0;
  int lines_in_frame = 0;
  int current_section = 0;
  int received_in_section = 0;
  int words_in_line = 0;
  logic [63:0] line_header = '0;
  logic [63:0] line_signature = '0;
  logic output_quiet = 1'b0;
  logic core_reset_previous = 1'b0;
  int release_edges = 0;
  logic input_hold_previous = 1'b0;
  logic [65:0] input_beat_previous = '0;
  logic output_hold_previous = 1'b0;
  logic [64:0] output_word_previous = '0;

  function automatic int packed_lines_of(input int kept);
    return (kept + 2047) / 2048;
  endfunction

  function automatic void close_frame();
    int packed_lines;

    packed_lines = packed_lines_of(int'(open_frame.kept));
    if (lines_in_frame != packed_lines)
      report_error($sformatf("frame with gaze (%0d, %0d) ring %0d sent %0d packed lines, %0d kept pixels make %0d",
                             open_frame.gaze_x, open_frame.gaze_y, open_frame.gaze_ring, lines_in_frame,
                             open_frame.kept, packed_lines));
    frame_open = 1'b0;
  endfunction

  function automatic void check_header(input logic [63:0] header, input int words);
    logic start;
    int index;
    int packed_lines;
    int pixels;
    int limit;
    logic whole_line;

    start = header[63];
    index = int'(header[62:50]);
    if (header[6:0] != 7'h0)
      report_error($sformatf("header %h: bits 6:0 are not zero", header));
    if (start != (index == 0))
      report_error($sformatf("header %h: frame start %0d with packed-line index %0d", header, start, index));

    if (start) begin
      if (frame_open)
        close_frame();
      if (frame_records.size() == 0) begin
        report_error($sformatf("header %h starts a frame that was never sent", header));
      end else begin
        open_frame = frame_record_t'(frame_records.pop_front());
        frame_open = 1'b1;
        next_index = 0;
        lines_in_frame = 0;
      end
    end
    if (!frame_open) begin
      if (!start)
        report_error($sformatf("header %h continues no open frame", header));
      previous_line_ring15 = 1'b0;
      return;
    end

    if (index != next_index)
      report_error($sformatf("header %h: packed-line index %0d, expected %0d", header, index, next_index));
    next_index = index + 1;
    lines_in_frame++;
    if (header[49:38] != open_frame.gaze_x || header[37:26] != open_frame.gaze_y ||
        header[25:22] != open_frame.gaze_ring)
      report_error($sformatf("header %h: gaze (%0d, %0d) ring %0d, the frame was sent with (%0d, %0d) ring %0d",
                             header, header[49:38], header[37:26], header[25:22], open_frame.gaze_x,
                             open_frame.gaze_y, open_frame.gaze_ring));
    if (header[21:7] != open_frame.density[15:1])
      report_error($sformatf("header %h: density 0x%04h, the frame was sent with 0x%04h", header,
                             {header[21:7], 1'b0}, open_frame.density));

    // Word limit of the line
    whole_line = 1'b0;
    packed_lines = packed_lines_of(int'(open_frame.kept));
    if (index >= packed_lines) begin
      report_error($sformatf("header %h: index %0d, but the frame has only %0d packed lines", header, index,
                             packed_lines));
    end else begin
      pixels = index == packed_lines - 1 ? int'(open_frame.kept) - 2048 * (packed_lines - 1) : 2048;
      whole_line = pixels == 2048;
      limit = 4 * ((pixels + 7) / 8);
      if (int'(open_frame.budget) < limit)
        limit = int'(open_frame.budget);
      if (words > limit)
        report_error($sformatf("packed line %0d (%0d pixels) is %0d words, its limit is %0d", index, pixels, words,
                               limit));
    end

    // Line interval of whole packed lines of all-fovea frames
    // A frame's short last line ends a run of intervals, because it leaves sooner than a whole line.
    if (open_frame.gaze_ring == 4'd15 && whole_line) begin
      if (previous_line_ring15) begin
        ring15_interval_sum += cycle - ring15_last_cycle;
        ring15_intervals++;
      end
      ring15_last_cycle = cycle;
      previous_line_ring15 = 1'b1;
    end else begin
      previous_line_ring15 = 1'b0;
    end
  endfunction

  function automatic void check_line(input logic [63:0] header, input int words, input logic [63:0] signature);
    int index;

    index = section_first[current_section] + received_in_section;
    if (current_section >= section_count || index >= section_first[current_section + 1]) begin
      report_error($sformatf("unexpected line %0d: header %h, %0d words, signature %h", index, header, words,
                             signature));
    end else if (header != expected_header[index] || 64'(words) != expected_count[index] ||
                 signature != expected_signature[index]) begin
      report_error($sformatf("line %0d: header %h expected %h, words %0d expected %0d, signature %h expected %h",
                             index, header, expected_header[index], words, expected_count[index], signature,
                             expected_signature[index]));
    end
    received_in_section++;
    check_header(header, words);
  endfunction

  function automatic void core_reset_arrived();
    $display("core reset at cycle %0d: %0d of %0d lines before it were received", cycle, received_in_section,
             section_first[current_section + 1] - section_first[current_section]);
    words_in_line = 0;
    frame_open = 1'b0;
    frame_records.delete();
    frames_in_section = 0;
    previous_line_ring15 = 1'b0;
    output_quiet = 1'b1;
    mirror_reset();
    if (current_section + 1 >= section_count)
      report_error("core reset, but the expectation has no separator for it");
    else
      current_section++;
    received_in_section = 0;
  endfunction

  function automatic void record_frame();
    frame_record_t record;
    int lines;
    int width;

    lines = int'(item.lines) < mirror_frame_lines ? int'(item.lines) : mirror_frame_lines;
    width = int'(item.width) < 3840 ? int'(item.width) : 3840;
    record.gaze_x = item.gaze_x;
    record.gaze_y = item.gaze_y;
    record.gaze_ring = item.gaze_ring;
    record.density = mirror_density;
    record.budget = mirror_budget;
    record.kept = kept_pixels(width, lines, int'(item.gaze_x), int'(item.gaze_y), int'(item.gaze_ring),
                              mirror_density);
    frame_records.push_back(record);
    frames_started++;
    frames_in_section++;
    output_quiet = 1'b0;
  endfunction

  function automatic void fire_reset();
    reset_request = int'(item.reset_kind);
    reset_fired = 1'b1;
  endfunction

  function automatic void finish_item();
    item_active = 1'b0;
    items_finished++;
  endfunction

  // Input stream
  task automatic input_edge();
    logic transfer;
    logic [31:0] x;
    logic [31:0] y;

    transfer = s_axis_tvalid && s_axis_tready;
    if (s_axis_tvalid && !s_axis_tready)
      stall_cycles++;

    if (transfer)
      last_beat_cycle = cycle;
    if (transfer && item_active && !item.idle) begin
      if (s_axis_tuser)
        record_frame();
      beats_done++;
      gap_counter++;
      beat_in_line++;
      if (beat_in_line == int'(item.width / 2)) begin
        beat_in_line = 0;
        line_in_frame++;
      end
      if (item.reset_kind != 2'd0 && !reset_fired && beats_done == int'(item.reset_at))
        fire_reset();
      if (line_in_frame == int'(item.lines)) begin
        if (item.reset_kind != 2'd0 && !reset_fired)
          fire_reset();
        finish_item();
      end
    end

    // A frame whose TUSER beat never went in is dropped after the core reset.
    if (abort_pending) begin
      abort_pending = 1'b0;
      if (item_active && !item.idle && beats_done == 0) begin
        s_axis_tvalid <= 1'b0;
        input_hold_previous = 1'b0;
        frames_dropped++;
        finish_item();
        return;
      end
    end

    if (s_axis_tvalid && !transfer)
      return;

    while (!item_active && stream_queue.size() > 0) begin
      item = stream_item_t'(stream_queue.pop_front());
      item_active = 1'b1;
      beats_done = 0;
      beat_in_line = 0;
      line_in_frame = 0;
      reset_fired = 1'b0;
      idle_left = int'(item.cycles);
      if (item.idle && idle_left == 0)
        finish_item();
      if (item.gap_setting) begin
        input_gap_period = int'(item.cycles);
        gap_counter = 0;
        finish_item();
      end
      if (item_active && !item.idle && (item.width < 2 || item.lines == 0)) begin
        report_error($sformatf("frame of %0d x %0d pixels cannot be sent", item.width, item.lines));
        frames_dropped++;
        finish_item();
      end
    end

    if (!item_active) begin
      s_axis_tvalid <= 1'b0;
    end else if (item.idle) begin
      s_axis_tvalid <= 1'b0;
      idle_left--;
      if (idle_left == 0)
        finish_item();
    end else if (input_gap_period > 0 && gap_counter >= input_gap_period) begin
      s_axis_tvalid <= 1'b0;
      gap_counter = 0;
    end else begin
      x = 32'(2 * beat_in_line);
      y = 32'(line_in_frame);
      s_axis_tvalid <= 1'b1;
      s_axis_tdata <= {4'h0, pixel(item.content, item.seed, x + 1, y), pixel(item.content, item.seed, x, y)};
      s_axis_tlast <= beat_in_line == int'(item.width / 2) - 1;
      s_axis_tuser <= beats_done == 0;
      if (beats_done == 0) begin
        gaze_x <= item.gaze_x;
        gaze_y <= item.gaze_y;
        gaze_ring <= item.gaze_ring;
        if (item.reset_kind != 2'd0 && item.reset_at == 0 && !reset_fired)
          fire_reset();
      end
    end
  endtask

  // Output lines
  function automatic void output_edge(input logic core_reset_seen);
    if (!(enc_valid && enc_ready) || core_reset_seen)
      return;
    last_word_cycle = cycle;
    if (words_in_line == 0) begin
      line_header = enc_data;
      line_signature = 64'h0;
    end
    line_signature = line_signature * SIGNATURE_PRIME + enc_data;
    words_in_line++;
    if (enc_last) begin
      check_line(line_header, words_in_line, line_signature);
      words_in_line = 0;
    end
  endfunction

  // Core clock checks and streams
  always @(posedge clk_core) begin
    logic core_reset_seen;
    logic [65:0] input_beat;
    logic [64:0] output_word;

    cycle++;
    core_reset_seen = !rst_core_n;

    if (checks_armed) begin
      if ($isunknown(s_axis_tready) || $isunknown(enc_valid) || $isunknown(enc_last) || $isunknown(reg_ack))
        report_error($sformatf("unknown control output: s_axis_tready %b enc_valid %b enc_last %b reg_ack %b",
                               s_axis_tready, enc_valid, enc_last, reg_ack));
      if (enc_valid && $isunknown(enc_data))
        report_error($sformatf("enc_data %h has unknown bits while enc_valid is high", enc_data));

      if (core_reset_seen && !core_reset_previous)
        core_reset_arrived();
      if (core_reset_seen) begin
        if (s_axis_tready)
          report_error("s_axis_tready is high while rst_core_n is low");
        if (enc_valid)
          report_error("enc_valid is high while rst_core_n is low");
      end else if (output_quiet && enc_valid) begin
        report_error($sformatf("enc_valid with word %h after a core reset, before any new frame", enc_data));
      end

      // Valid and ready rules of both streams
      input_beat = {s_axis_tlast, s_axis_tuser, s_axis_tdata};
      output_word = {enc_last, enc_data};
      if (!core_reset_seen && !core_reset_previous) begin
        if (input_hold_previous && (!s_axis_tvalid || input_beat != input_beat_previous))
          report_error("s_axis beat changed or was withdrawn before it transferred");
        if (output_hold_previous && !enc_valid)
          report_error($sformatf("enc_valid fell before word %h transferred", output_word_previous[63:0]));
        else if (output_hold_previous && output_word != output_word_previous)
          report_error($sformatf("enc word changed from %h last %b to %h last %b before it transferred",
                                 output_word_previous[63:0], output_word_previous[64], enc_data, enc_last));
      end
      input_hold_previous = s_axis_tvalid && !s_axis_tready;
      input_beat_previous = input_beat;
      output_hold_previous = enc_valid && !enc_ready;
      output_word_previous = output_word;

      output_edge(core_reset_seen);
    end

    // The release passes a synchronizer of at least two flops before it reaches the ready and valid gating, so
    // both stay low through the second edge after rst_core_n rises.
    if (!core_reset_seen && core_reset_previous)
      release_edges = 2;
    if (release_edges > 0) begin
      if (s_axis_tready)
        report_error($sformatf("s_axis_tready is high at clk_core edge %0d after rst_core_n rose", 3 - release_edges));
      if (enc_valid)
        report_error($sformatf("enc_valid is high at clk_core edge %0d after rst_core_n rose", 3 - release_edges));
      release_edges--;
    end
    core_reset_previous = core_reset_seen;

    input_edge();

    // Output back-pressure
    while (pattern_values.size() > 0 &&
           (pattern_sections[0] != current_section || received_in_section >= pattern_lines[0])) begin
      pattern_low = pattern_values.pop_front();
      void'(pattern_lines.pop_front());
      void'(pattern_sections.pop_front());
    end
    if (hold_left > 0) begin
      enc_ready <= 1'b0;
      hold_left--;
    end else if (pattern_low > 0) begin
      enc_ready <= ((pattern_phase * 37 + 11) % 64) >= pattern_low;
    end else begin
      enc_ready <= 1'b1;
    end
    pattern_phase = (pattern_phase + 1) % 64;

    if (cycle >= watchdog_cycles) begin
      report_error($sformatf("watchdog: %0d cycles, section %0d, %0d of %0d lines received, %0d of %0d stream items sent%s",
                             cycle, current_section, received_in_section,
                             section_first[current_section + 1] - section_first[current_section], items_finished,
                             items_pushed, $sformatf(", last beat at cycle %0d, last word at cycle %0d",
                                                     last_beat_cycle, last_word_cycle)));
      finish_run();
    end
  end

  // Register port rules
  logic reg_req_previous = 1'b0;
  logic reg_ack_previous = 1'b0;
  logic [31:0] reg_rdata_previous = '0;
  logic reg_reset_previous = 1'b0;
  logic core_reset_previous_reg = 1'b0;

  always @(posedge clk_reg) begin
    logic ack_rise;
    logic ack_fall;
    logic reg_reset_seen;

    reg_reset_seen = !rst_reg_n;
    if (checks_armed) begin
      ack_rise = reg_ack && !reg_ack_previous;
      ack_fall = !reg_ack && reg_ack_previous;
      if ($isunknown(reg_ack))
        report_error("reg_ack is unknown");
      if (ack_rise && !reg_req_previous)
        report_error("reg_ack rose while reg_req was low");
      if (ack_fall && reg_req_previous && !reg_reset_seen && !reg_reset_previous)
        report_error("reg_ack fell while reg_req was still high");
      if (reg_ack && reg_ack_previous && reg_rdata != reg_rdata_previous)
        report_error($sformatf("reg_rdata changed from %h to %h while reg_ack was high", reg_rdata_previous,
                               reg_rdata));
      if (reg_ack && reg_reset_seen && reg_reset_previous)
        report_error("reg_ack is high during a register-port reset");
      if (ack_rise && (!rst_core_n || core_reset_previous_reg) && !request_at_core_reset)
        report_error("reg_ack rose during a core reset with no request before it");
    end
    reg_req_previous = reg_req;
    reg_ack_previous = reg_ack;
    reg_rdata_previous = reg_rdata;
    reg_reset_previous = reg_reset_seen;
    core_reset_previous_reg = !rst_core_n;
  end

  // Register access, four-phase
  realtime reg_free_time = -1.0;

  task automatic register_access(input logic write, input logic [15:0] address, input logic [31:0] data,
                                 input logic check, input logic [31:0] expected);
    logic [31:0] value;

    // Inputs change 1 ns after the edge, so every simulator orders them after the sampling flops.
    if ($realtime != reg_free_time)
      @(posedge clk_reg);
    #1.0;
    reg_req <= 1'b1;
    reg_we <= write;
    reg_addr <= address;
    reg_wdata <= write ? data : $urandom;

    do
      @(posedge clk_reg);
    while (!reg_ack);
    value = reg_rdata;
    if ($isunknown(value))
      report_error($sformatf("reg_rdata %h has unknown bits with reg_ack", value));
    if (write && value != 32'h0)
      report_error($sformatf("write to 0x%04h: reg_rdata is %h with reg_ack, not zero", address, value));
    if (!write && check && value != expected)
      report_error($sformatf("read of 0x%04h: %h, expected %h", address, value, expected));

    // Address and data may change once the request is withdrawn.
    #1.0;
    reg_req <= 1'b0;
    reg_we <= 1'($urandom);
    reg_addr <= 16'($urandom);
    reg_wdata <= $urandom;
    do
      @(posedge clk_reg);
    while (reg_ack);
    reg_free_time = $realtime;

    if (write)
      mirror_write(address, data);
    else if (check)
      mirror_read(address, expected);
  endtask

  // Reset pulses
  initial begin
    forever begin
      wait (reset_request != 0);
      if (reset_request == 1) begin
        #0.3;
        request_at_core_reset = reg_req;
        rst_core_n = 1'b0;
        repeat (CORE_RESET_CYCLES) @(posedge clk_core);
        #0.3;
        rst_core_n = 1'b1;
        abort_pending = 1'b1;
      end else begin
        // A read of ID is left in flight so that the reset withdraws it.
        @(posedge clk_reg);
        #1.0;
        reg_req <= 1'b1;
        reg_we <= 1'b0;
        reg_addr <= ADDR_ID;
        repeat (2) @(posedge clk_reg);
        #2.0;
        rst_reg_n = 1'b0;
        reg_req = 1'b0;
        repeat (REG_RESET_CYCLES) @(posedge clk_reg);
        #2.0;
        rst_reg_n = 1'b1;
      end
      reset_request = 0;
      resets_done++;
    end
  end

  // Scenario
  initial begin
    int position;
    int target;
    logic [31:0] command;
    logic [31:0] argument [0:6];
    logic [1:0] armed_kind;
    logic [31:0] armed_at;
    stream_item_t next_item;

    if ($value$plusargs("test=%s", test_name)) begin
      workload = test_name == "workload";
      load_case();
    end else begin
      report_error("no +test=NAME given");
    end
    if (error_count != 0) begin
      finish_run();
      forever @(posedge clk_core);
    end
    set_watchdog();

    fork
      begin
        repeat (CORE_RESET_CYCLES) @(posedge clk_core);
        #0.3 rst_core_n = 1'b1;
      end
      begin
        repeat (REG_RESET_CYCLES) @(posedge clk_reg);
        #1.0 rst_reg_n = 1'b1;
      end
    join
    repeat (4) @(posedge clk_core);
    checks_armed = 1'b1;

    armed_kind = 2'd0;
    armed_at = 32'd0;
    position = 0;
    forever begin
      if (position >= SCENARIO_WORDS) begin
        report_error("scenario has no end command");
        break;
      end
      command = scenario[position];
      if (command == 32'd0)
        break;
      for (int i = 0; i < 7; i++)
        argument[i] = position + 1 + i < SCENARIO_WORDS ? scenario[position + 1 + i] : 32'h0;
      position += command_length(command);

      case (command)
        32'd1: register_access(1'b1, argument[0][15:0], argument[1], 1'b0, 32'h0);
        32'd2: register_access(1'b0, argument[0][15:0], 32'h0, 1'b1, argument[1]);

        32'd3: begin
          next_item = '0;
          next_item.width = argument[0];
          next_item.lines = argument[1];
          next_item.gaze_x = argument[2][11:0];
          next_item.gaze_y = argument[3][11:0];
          next_item.gaze_ring = argument[4][3:0];
          next_item.content = argument[5];
          next_item.seed = argument[6];
          next_item.reset_kind = armed_kind;
          next_item.reset_at = armed_at;
          armed_kind = 2'd0;
          stream_queue.push_back(next_item);
          items_pushed++;
          frames_pushed++;

          // A frame followed by another frame is queued without waiting, so that one-beat frames can follow
          // each other on consecutive cycles.
          if (next_item.reset_kind != 2'd0) begin
            target = resets_done + 1;
            wait (resets_done >= target);
          end else if (scenario[position] != 32'd3) begin
            wait (frames_started + frames_dropped >= frames_pushed);
          end
        end

        32'd4: begin
          next_item = '0;
          next_item.idle = 1'b1;
          next_item.cycles = argument[0];
          stream_queue.push_back(next_item);
          items_pushed++;
          target = items_pushed;
          wait (items_finished >= target);
        end

        // Input gaps start with the next frame's beats, a pattern with its words, a hold at once.
        32'd5: begin
          if (argument[0] == 32'd0 || argument[0] == 32'd1) begin
            next_item = '0;
            next_item.gap_setting = 1'b1;
            next_item.cycles = argument[0] == 32'd0 ? 32'd0 : argument[1];
            stream_queue.push_back(next_item);
            items_pushed++;
          end
          if (argument[0] == 32'd0 || argument[0] == 32'd2) begin
            pattern_values.push_back(argument[0] == 32'd0 ? 0 : int'(argument[1]));
            pattern_lines.push_back(expected_lines_before(current_section, frames_in_section));
            pattern_sections.push_back(current_section);
          end
          if (argument[0] == 32'd0)
            hold_left = 0;
          if (argument[0] == 32'd3)
            hold_left = int'(argument[1]);
          if (argument[0] > 32'd3)
            report_error($sformatf("unknown stimulus mode %0d", argument[0]));
        end

        32'd6: begin
          if (argument[0] > 32'd1)
            report_error($sformatf("unknown reset kind %0d", argument[0]));
          armed_kind = argument[0] == 32'd0 ? 2'd1 : 2'd2;
          armed_at = argument[1];
        end

        32'd7: begin
          wait (items_finished == items_pushed);
          target = expected_lines_before(current_section, frames_in_section);
          wait (received_in_section >= target);
        end

        default: begin
          report_error($sformatf("unknown scenario command %h at word %0d", command, position - 1));
          break;
        end
      endcase
    end

    // Drain, then look for stray words
    wait (items_finished == items_pushed);
    if (current_section != section_count - 1)
      report_error($sformatf("%0d core resets were sent, the expectation has %0d separators", current_section,
                             section_count - 1));
    wait (received_in_section >= section_first[current_section + 1] - section_first[current_section]);
    repeat (2000) @(posedge clk_core);
    if (words_in_line != 0)
      report_error($sformatf("a line of %0d words has no enc_last at the end of the run", words_in_line));
    if (frame_open)
      close_frame();
    if (frame_records.size() != 0)
      report_error($sformatf("%0d frames sent after the last core reset produced no packed line",
                             frame_records.size()));

    if (status_present)
      register_access(1'b0, ADDR_STATUS, 32'h0, 1'b1, status_words[0]);
    finish_run();
  end

endmodule
