// Unit testbench of the back end: compressor, rate controller and bit packer
`timescale 1ns/1ps

module back_end_tb
  import fpe_pkg::*;
#(
  parameter int NUM_QUANTIZERS = 4
);

  localparam int MAX_LINES = 128;
  localparam int MAX_WORDS = 65536;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic scan_en = 1'b0;

  always #0.4715 clk = ~clk;

  // Vectors
  logic [31:0]  meta [MAX_LINES*16];
  logic [127:0] data [MAX_LINES*512];
  logic [63:0]  expected [MAX_WORDS];
  string        vectors;
  int           lines;
  int           ready_mode;
  int           seed;

  function automatic int field_of(int line, int index);
    return int'(meta[line*16 + index]);
  endfunction

  // Device under test
  settings_t [1:0] snap;
  logic        line_avail;
  logic        line_slot;
  logic [11:0] line_pixels;
  logic [12:0] line_index;
  logic        line_tag;
  logic        line_frame_last;
  logic        line_take;
  logic        rd_en;
  logic        rd_slot;
  logic [8:0]  rd_word;
  logic [127:0] rd_data;
  logic        line_done;
  logic        frame_done;
  logic        frame_done_tag;
  logic        status_overrun_set;
  logic        status_guard_set;
  logic [63:0] enc_data;
  logic        enc_valid_q;
  logic        enc_last;
  logic        enc_ready;

  logic        start_line;
  logic        start_tag;
  logic [12:0] start_index;
  logic        start_frame_last;
  logic [7:0]  start_blocks;
  logic        choose;
  logic [NUM_QUANTIZERS-1:0][8:0]   code_length;
  logic [NUM_QUANTIZERS-1:0][4:0]   width_sum;
  logic [NUM_QUANTIZERS-1:0][8:0]   code_fits;
  logic        fit_any;
  logic [4:0]  fit_limit;
  logic [NUM_QUANTIZERS-1:0][255:0] code;
  logic [NUM_QUANTIZERS-1:0]        choice;
  logic        pack_valid;
  logic        pack_first;
  logic        pack_send;
  logic        pack_end;
  logic        pack_last_block;
  logic [255:0] pack_code;
  logic [4:0][6:0] pack_position;
  logic [2:0]  pack_words;
  logic        pack_push_end;
  logic [2:0]  pack_count;
  logic [4:0]  queue_words;

  fpe_block_compressor #(.NUM_QUANTIZERS(NUM_QUANTIZERS)) u_compressor (
    .clk, .rst, .scan_en, .snap,
    .line_avail, .line_slot, .line_pixels, .line_index, .line_tag, .line_frame_last,
    .line_take, .rd_en, .rd_slot, .rd_word, .rd_data, .line_done,
    .start_line, .start_tag, .start_index, .start_frame_last, .start_blocks,
    .choose, .code_length, .width_sum, .code_fits, .code, .choice, .fit_any, .fit_limit,
    .queue_words, .pack_valid, .pack_count
  );

  fpe_rate_controller #(.NUM_QUANTIZERS(NUM_QUANTIZERS)) u_rate_controller (
    .clk, .rst, .scan_en, .snap,
    .start_line, .start_tag, .start_blocks,
    .choose, .code_length, .width_sum, .code_fits, .code, .choice, .fit_any, .fit_limit,
    .pack_valid, .pack_first, .pack_send, .pack_end, .pack_last_block,
    .pack_code, .pack_position, .pack_words, .pack_push_end, .pack_count,
    .status_overrun_set, .status_guard_set
  );

  fpe_bit_packer u_bit_packer (
    .clk, .rst, .scan_en, .snap,
    .start_line, .start_tag, .start_index, .start_frame_last,
    .pack_valid, .pack_first, .pack_send, .pack_end, .pack_last_block,
    .pack_code, .pack_position, .pack_words, .pack_push_end, .pack_count,
    .queue_words, .frame_done, .frame_done_tag,
    .enc_data, .enc_valid_q, .enc_last, .enc_ready
  );

  // Error counters
  int errors_data;
  int errors_protocol;
  int errors_timing;
  int errors_frame;
  int words_checked;
  int lines_checked;
  longint cycle;

  always_ff @(posedge clk) cycle <= cycle + 1;

  // Pack buffer model: lines in order, slot = line number mod 2
  int  next_line;
  int  slot_line [2];
  int  frames_done [2];
  int  snap_frame [2];
  bit  slot_busy [2];

  function automatic settings_t settings_of(int line);
    settings_t s;
    s = '0;
    s.gaze_x = 12'(field_of(line, 6));
    s.gaze_y = 12'(field_of(line, 7));
    s.gaze_ring = 4'(field_of(line, 8));
    s.density = 15'(field_of(line, 9) >> 1);
    s.budget = 11'(field_of(line, 4));
    for (int i = 0; i < 5; i++) s.steps[i] = 4'(field_of(line, 5) >> (4*i));
    return s;
  endfunction

  // A frame's lines may start once the frame two before it is done, as the
  // input port holds a TUSER beat until its snapshot is free.
  always_comb begin
    int frame;
    frame = (next_line < lines) ? field_of(next_line, 3) : 0;
    line_avail = !rst && next_line < lines && !slot_busy[next_line % 2]
                 && (frames_done[frame % 2] >= (frame / 2)) && snap_frame[frame % 2] == frame;
    line_slot = 1'(next_line % 2);
    line_pixels = (next_line < lines) ? 12'(field_of(next_line, 0)) : '0;
    line_index = (next_line < lines) ? 13'(field_of(next_line, 1)) : '0;
    line_frame_last = (next_line < lines) ? 1'(field_of(next_line, 2)) : 1'b0;
    line_tag = 1'(frame % 2);
  end

  // Snapshots: a frame's settings go in when its tag is free
  always_ff @(posedge clk) begin
    if (rst) begin
      snap <= '0;
      snap_frame <= '{-1, -1};
    end else if (next_line < lines) begin
      int frame;
      frame = field_of(next_line, 3);
      if (snap_frame[frame % 2] != frame && frames_done[frame % 2] >= frame / 2) begin
        snap[frame % 2] <= settings_of(next_line);
        snap_frame[frame % 2] <= frame;
      end
    end
  end

  // Line take, reads and line done
  int  read_line;
  int  read_take_cycle;
  int  read_blocks;
  logic [1:0]   pipe_en;
  logic [1:0][127:0] pipe_word;
  longint previous_take_cycle;
  int     previous_blocks;
  bit     avail_at_boundary;

  always_ff @(posedge clk) begin
    if (rst) begin
      next_line <= 0;
      slot_busy <= '{0, 0};
      frames_done <= '{0, 0};
      previous_take_cycle <= -1;
    end else begin
      if (line_take) begin
        if (!line_avail) begin
          $display("ERROR line_take without line_avail at cycle %0d", cycle);
          errors_protocol++;
        end
        slot_line[next_line % 2] <= next_line;
        slot_busy[next_line % 2] <= 1'b1;
        read_line <= next_line;
        read_blocks <= (field_of(next_line, 0) + 7) / 8;
        // Back to back: a line starts exactly when the line before has had
        // four cycles a block, if it was available by then.
        if (ready_mode == 0 && previous_take_cycle >= 0 && avail_at_boundary
            && cycle != previous_take_cycle + 4 * previous_blocks) begin
          $display("ERROR line %0d taken at cycle %0d, expected %0d", next_line, cycle,
                   previous_take_cycle + 4 * previous_blocks);
          errors_timing++;
        end
        previous_take_cycle <= cycle;
        previous_blocks <= (field_of(next_line, 0) + 7) / 8;
        next_line <= next_line + 1;
      end
      if (line_done)
        slot_busy[read_line % 2] <= 1'b0;
      if (frame_done)
        frames_done[frame_done_tag] <= frames_done[frame_done_tag] + 1;
    end
  end

  always_ff @(posedge clk) begin
    avail_at_boundary <= (previous_take_cycle >= 0 && cycle + 1 == previous_take_cycle + 4 * previous_blocks) ? line_avail
                       : avail_at_boundary;
  end

  // Read port: word on rd_data two cycles after the address, random otherwise
  always_ff @(posedge clk) begin
    pipe_en <= {pipe_en[0], rd_en};
    if (rd_en) begin
      // The first read of a line comes with its line_take
      int line;
      int blocks;
      line = line_take ? next_line : read_line;
      blocks = line_take ? (field_of(next_line, 0) + 7) / 8 : read_blocks;
      if (rd_slot != 1'(line % 2) || int'(rd_word) >= 2 * blocks) begin
        $display("ERROR read of slot %0d word %0d outside line %0d at cycle %0d", rd_slot, rd_word, line, cycle);
        errors_protocol++;
      end
      pipe_word[0] <= data[line * 512 + int'(rd_word)];
    end else begin
      pipe_word[0] <= {$urandom, $urandom, $urandom, $urandom};
    end
    rd_data <= pipe_word[0];
  end

  // Block reads every four cycles when the output is never held
  longint last_first_read;
  always_ff @(posedge clk) begin
    if (rd_en && !rd_word[0]) begin
      if (ready_mode == 0 && rd_word != 0 && cycle != last_first_read + 4) begin
        $display("ERROR block read at cycle %0d, previous at %0d", cycle, last_first_read);
        errors_timing++;
      end
      last_first_read <= cycle;
    end
  end

  // enc_ready patterns
  int low_left;
  always_ff @(posedge clk) begin
    case (ready_mode)
      0: enc_ready <= 1'b1;
      1: enc_ready <= ($urandom % 100) >= 35;
      3: enc_ready <= ((cycle * 37 + 11) % 64) >= 4;
      default: begin
        if (low_left > 0) begin
          enc_ready <= 1'b0;
          low_left <= low_left - 1;
        end else begin
          enc_ready <= 1'b1;
          if ($urandom % 1000 == 0)
            low_left <= 500 + $urandom % 3000;
        end
      end
    endcase
  end

  // Output checks
  int line_number;
  int line_word;
  int expected_index;
  logic [63:0] held_data;
  logic        held_last;
  bit          held;
  int          overruns;

  always_ff @(posedge clk) begin
    if (!rst) begin
      if (status_overrun_set)
        overruns <= overruns + 1;
      if (status_guard_set) begin
        $display("ERROR status_guard_set in the base revision");
        errors_protocol++;
      end
      if (held && (!enc_valid_q || enc_data != held_data || enc_last != held_last)) begin
        $display("ERROR enc_ word changed before its transfer at cycle %0d", cycle);
        errors_protocol++;
      end
      held <= enc_valid_q && !enc_ready;
      held_data <= enc_data;
      held_last <= enc_last;
      if (enc_valid_q && enc_ready) begin
        if (line_number >= lines) begin
          $display("ERROR extra word %h at cycle %0d", enc_data, cycle);
          errors_data++;
        end else begin
          int count;
          logic [63:0] want;
          count = field_of(line_number, 10);
          want = expected[field_of(line_number, 11) + line_word];
          words_checked <= words_checked + 1;
          if (enc_data != want || enc_last != (line_word == count - 1)) begin
            if (errors_data < 20)
              $display("ERROR line %0d word %0d: got %h last %0d, expected %h last %0d (cycle %0d)",
                       line_number, line_word, enc_data, enc_last, want, line_word == count - 1, cycle);
            errors_data++;
          end
          if (enc_last || line_word == count - 1) begin
            line_number <= line_number + 1;
            line_word <= 0;
            lines_checked <= lines_checked + 1;
          end else begin
            line_word <= line_word + 1;
          end
        end
      end
    end
  end

  initial begin
    int cut_lines;
    int frames_total;
    if (!$value$plusargs("vectors=%s", vectors)) $fatal(1, "no +vectors");
    if (!$value$plusargs("lines=%d", lines)) $fatal(1, "no +lines");
    if (!$value$plusargs("ready=%d", ready_mode)) ready_mode = 0;
    if (!$value$plusargs("cut=%d", cut_lines)) cut_lines = 0;
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    $readmemh({vectors, ".meta.hex"}, meta);
    $readmemh({vectors, ".data.hex"}, data);
    $readmemh({vectors, ".exp.hex"}, expected);
    errors_data = 0;
    errors_protocol = 0;
    errors_timing = 0;
    errors_frame = 0;
    words_checked = 0;
    lines_checked = 0;
    overruns = 0;
    line_number = 0;
    line_word = 0;
    held = 0;
    low_left = 0;
    cycle = 0;
    last_first_read = 0;
    enc_ready = 1'b0;
    repeat (5) @(posedge clk);
    rst <= 1'b0;
    fork
      wait (line_number >= lines);
      repeat (lines * 1024 * 8 + 20000) @(posedge clk);
    join_any
    repeat (40) @(posedge clk);
    frames_total = field_of(lines - 1, 3) + 1;
    if (frames_done[0] + frames_done[1] != frames_total) begin
      $display("ERROR %0d frame_done pulses for %0d frames", frames_done[0] + frames_done[1], frames_total);
      errors_frame++;
    end
    if (overruns != cut_lines) begin
      $display("ERROR %0d OVERRUN pulses for %0d cut lines", overruns, cut_lines);
      errors_frame++;
    end
    if (lines_checked != lines) begin
      $display("ERROR %0d of %0d lines received", lines_checked, lines);
      errors_data++;
    end
    $display("RESULT %s lines %0d/%0d words %0d data_errors %0d protocol_errors %0d timing_errors %0d frame_errors %0d cycles %0d",
             vectors, lines_checked, lines, words_checked, errors_data, errors_protocol, errors_timing, errors_frame, cycle);
    if (errors_data + errors_protocol + errors_timing + errors_frame == 0)
      $display("PASS");
    else
      $display("FAIL");
    $finish;
  end

endmodule
