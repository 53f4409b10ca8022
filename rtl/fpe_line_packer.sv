// Packs the kept pixels of each frame into 128-bit words and 2,048-pixel
// packed lines, and keeps the lines in a two-line ring over four SRAMs for
// the compressor. Words pass through a push register and a write queue, which
// waits for the compressor to read the old word of a ring position and for an
// SRAM cycle without a compressor read. Lines are offered in order once their
// last word is written, and the compressor's reads go straight to the SRAM pins.

module fpe_line_packer
  import fpe_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         px_beat,
  input  logic [1:0]   px_keep,
  input  logic [59:0]  px_data,
  input  logic         px_first,
  input  logic         px_last,
  input  logic         px_tag,
  output logic         pack_space_ok,

  output logic         line_avail,
  output logic         line_slot,
  output logic [11:0]  line_pixels,
  output logic [12:0]  line_index,
  output logic         line_tag,
  output logic         line_frame_last,
  input  logic         line_take,
  input  logic         rd_en,
  input  logic         rd_slot,
  input  logic [8:0]   rd_word,
  output logic [127:0] rd_data,
  input  logic         line_done
);

  // The reserve below plus five words of lag, which a frame's first line can
  // build up while it trails the compressor's reads of the line before. A word
  // in the push register already counts against the queue.
  localparam int QUEUE_DEPTH = 26;
  localparam int QUEUE_BITS = 5;
  localparam int LINE_QUEUE_DEPTH = 4;

  // Words that can still reach the queue once pack_space_ok has fallen: a held
  // word, then 3 pixels in the accumulator, 2 in the input register and the
  // 64 promised to the front end, cut by at most two frame ends (69 / 4 + 2).
  localparam int SPACE_RESERVE = 21;

  typedef enum logic [1:0] {
    HOLD_EMPTY,
    HOLD_OPEN,
    HOLD_CLOSED
  } hold_state_t;

  typedef struct packed {
    logic [11:0] pixels;
    logic [12:0] index;
    logic        tag;
    logic        frame_last;
  } line_info_t;

  // Local reset
  logic reset_local;

  always_ff @(posedge clk) begin
    reset_local <= rst;
  end

  // Input register
  // The pixel count, the left pixel and the frame flags of a beat are formed
  // ahead of the register, to keep them off the packing decision.
  logic        beat_q;
  logic [1:0]  kept;
  logic        frame_first;
  logic        frame_last;
  logic [29:0] pixel0;
  logic [29:0] pixel1;
  logic        tag_q;
  logic        input_clk;

  fpe_clock_gate u_input_gate (
    .clk         (clk),
    .enable      (px_beat),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge clk) begin
    if (reset_local) begin
      beat_q <= 1'b0;
      kept <= 2'd0;
      frame_first <= 1'b0;
      frame_last <= 1'b0;
    end else begin
      beat_q <= px_beat;
      kept <= px_beat ? {1'b0, px_keep[0]} + {1'b0, px_keep[1]} : 2'd0;
      frame_first <= px_beat & px_first;
      frame_last <= px_beat & px_last;
    end
  end

  always_ff @(posedge input_clk) begin
    pixel0 <= px_keep[0] ? px_data[29:0] : px_data[59:30];
    pixel1 <= px_data[59:30];
    tag_q <= px_tag;
  end

  // Packing state
  logic [3:0][29:0] acc_data;
  logic [1:0]       acc_count;
  hold_state_t      hold_state;
  logic [119:0]     hold_data;
  line_info_t       hold_info;
  logic [11:0]      open_pixels;
  logic [12:0]      open_index;
  logic             open_tag;

  logic [3:0][29:0] acc_data_next;
  logic [1:0]       acc_count_next;
  hold_state_t      hold_state_next;
  logic [119:0]     hold_data_next;
  line_info_t       hold_info_next;
  logic [11:0]      open_pixels_next;
  logic [12:0]      open_index_next;
  logic             open_tag_next;

  logic             push;
  logic [119:0]     push_data;
  logic             push_last;
  line_info_t       push_info;

  // Every path pushes at most one word a cycle. A closed word that meets
  // another push waits one cycle in the hold register, and the hold register
  // is only ever full while the accumulator is empty.
  always_comb begin
    logic [4:0][29:0] lanes;
    logic [2:0]       total;
    logic             word_done;
    logic             line_empty;
    logic             line_almost;

    acc_data_next = acc_data;
    acc_count_next = acc_count;
    hold_state_next = hold_state;
    hold_data_next = hold_data;
    hold_info_next = hold_info;
    open_pixels_next = open_pixels;
    open_index_next = open_index;
    open_tag_next = open_tag;
    push = 1'b0;
    push_data = hold_data;
    push_last = 1'b0;
    push_info = hold_info;
    word_done = 1'b0;

    // The count compares follow open_pixels_next, taken from the register
    line_empty = open_pixels == 12'd0;
    line_almost = open_pixels == 12'(PACKED_LINE_PIXELS - 1);

    // Closed word from the last cycle
    if (hold_state == HOLD_CLOSED) begin
      push = 1'b1;
      push_last = 1'b1;
      hold_state_next = HOLD_EMPTY;
    end

    // Frame start closes the open line
    if (frame_first) begin
      if (hold_state == HOLD_OPEN) begin
        push = 1'b1;
        push_data = hold_data;
        push_last = 1'b1;
        push_info = '{open_pixels, open_index, open_tag, 1'b1};
        hold_state_next = HOLD_EMPTY;
      end else if (acc_count != 2'd0) begin
        push = 1'b1;
        push_data = acc_data;
        push_last = 1'b1;
        push_info = '{open_pixels, open_index, open_tag, 1'b1};
      end
      acc_count_next = 2'd0;
      open_pixels_next = 12'd0;
      open_index_next = 13'd0;
      line_empty = 1'b1;
      line_almost = 1'b0;
    end

    // A held full word learns that its line goes on
    if (kept != 2'd0 && hold_state == HOLD_OPEN && !frame_first) begin
      push = 1'b1;
      push_data = hold_data;
      hold_state_next = HOLD_EMPTY;
      if (open_pixels == 12'(PACKED_LINE_PIXELS)) begin
        push_last = 1'b1;
        push_info = '{open_pixels, open_index, open_tag, 1'b0};
        open_pixels_next = 12'd0;
        open_index_next = open_index + 13'd1;
        line_empty = 1'b1;
        line_almost = 1'b0;
      end
    end

    // Append this beat's pixels
    lanes = {30'd0, acc_data_next};
    lanes[acc_count_next] = pixel0;
    lanes[acc_count_next + 3'd1] = pixel1;
    total = {1'b0, acc_count_next} + {1'b0, kept};

    if (kept != 2'd0 && line_empty)
      open_tag_next = tag_q;

    if (kept != 2'd0) begin
      if (total < 3'd4) begin
        acc_data_next = lanes[3:0];
        acc_count_next = total[1:0];
        open_pixels_next = open_pixels_next + 12'(kept);
      end else if (total == 3'd4) begin
        word_done = 1'b1;
        acc_count_next = 2'd0;
        open_pixels_next = open_pixels_next + 12'(kept);
      end else begin
        // The spill pixel proves the full word is not the line's end
        push = 1'b1;
        push_data = lanes[3:0];
        acc_data_next[0] = lanes[4];
        acc_count_next = 2'd1;
        if (line_almost) begin
          push_last = 1'b1;
          push_info = '{12'(PACKED_LINE_PIXELS), open_index_next, open_tag_next, 1'b0};
          open_pixels_next = 12'd1;
          open_index_next = open_index_next + 13'd1;
        end else begin
          open_pixels_next = open_pixels_next + 12'd2;
        end
      end
    end

    // Frame end closes the line after this beat's pixels
    if (frame_last) begin
      if (word_done) begin
        push = 1'b1;
        push_data = lanes[3:0];
        push_last = 1'b1;
        push_info = '{open_pixels_next, open_index_next, open_tag_next, 1'b1};
      end else if (acc_count_next != 2'd0) begin
        if (push) begin
          hold_state_next = HOLD_CLOSED;
          hold_data_next = acc_data_next;
          hold_info_next = '{open_pixels_next, open_index_next, open_tag_next, 1'b1};
        end else begin
          push = 1'b1;
          push_data = acc_data_next;
          push_last = 1'b1;
          push_info = '{open_pixels_next, open_index_next, open_tag_next, 1'b1};
        end
      end else if (hold_state_next == HOLD_OPEN) begin
        push = 1'b1;
        push_data = hold_data;
        push_last = 1'b1;
        push_info = '{open_pixels_next, open_index_next, open_tag_next, 1'b1};
        hold_state_next = HOLD_EMPTY;
      end
      acc_count_next = 2'd0;
      open_pixels_next = 12'd0;
      open_index_next = 13'd0;
    end else if (word_done) begin
      hold_state_next = HOLD_OPEN;
      hold_data_next = lanes[3:0];
    end
  end

  always_ff @(posedge clk) begin
    if (reset_local) begin
      acc_count <= 2'd0;
      hold_state <= HOLD_EMPTY;
      open_pixels <= 12'd0;
      open_index <= 13'd0;
    end else begin
      acc_count <= acc_count_next;
      hold_state <= hold_state_next;
      open_pixels <= open_pixels_next;
      open_index <= open_index_next;
    end
  end

  // Accumulator and hold data
  logic pack_clk;

  fpe_clock_gate u_pack_gate (
    .clk         (clk),
    .enable      (beat_q),
    .test_enable (scan_en),
    .gated_clk   (pack_clk)
  );

  always_ff @(posedge pack_clk) begin
    acc_data <= acc_data_next;
    hold_data <= hold_data_next;
    hold_info <= hold_info_next;
    open_tag <= open_tag_next;
  end

  // Push register
  logic         push_valid;
  logic [119:0] push_word;
  logic         push_word_last;
  line_info_t   push_word_info;
  logic         push_clk;

  fpe_clock_gate u_push_gate (
    .clk         (clk),
    .enable      (push),
    .test_enable (scan_en),
    .gated_clk   (push_clk)
  );

  always_ff @(posedge clk) begin
    if (reset_local)
      push_valid <= 1'b0;
    else
      push_valid <= push;
  end

  always_ff @(posedge push_clk) begin
    push_word <= push_data;
    push_word_last <= push_last;
    push_word_info <= push_info;
  end

  // Write queue
  // Head and tail are one-hot, so an entry's enable is one gate from a flop
  // and the head entry is read through an AND-OR.
  logic [QUEUE_DEPTH-1:0][119:0] queue_data;
  logic [QUEUE_DEPTH-1:0]        queue_last;
  logic [QUEUE_DEPTH-1:0]        queue_head;
  logic [QUEUE_DEPTH-1:0]        queue_tail;
  logic [QUEUE_BITS-1:0]         queue_count;
  logic [QUEUE_BITS-1:0]         queue_level;
  logic [119:0]                  head_data;
  logic                          head_last;
  logic                          space_next;
  logic                          pop;

  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_queue
    logic         entry_clk;
    logic [119:0] entry_data;
    logic         entry_last;

    fpe_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (push_valid & queue_tail[i]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_data <= push_word;
      entry_last <= push_word_last;
    end

    assign queue_data[i] = entry_data;
    assign queue_last[i] = entry_last;
  end

  always_comb begin
    head_data = '0;
    head_last = 1'b0;
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      head_data = head_data | (queue_data[i] & {120{queue_head[i]}});
      head_last = head_last | (queue_last[i] & queue_head[i]);
    end
  end

  // The level counts the push register and the queue. Its three possible
  // next values are compared before push and pop are known.
  localparam int SPACE_LIMIT = QUEUE_DEPTH - SPACE_RESERVE;

  logic [QUEUE_BITS-1:0] count_next;
  logic [QUEUE_BITS-1:0] level_next;

  always_comb begin
    case ({push, pop})
      2'b10: begin
        level_next = queue_level + 1'b1;
        space_next = queue_level < QUEUE_BITS'(SPACE_LIMIT);
      end
      2'b01: begin
        level_next = queue_level - 1'b1;
        space_next = queue_level <= QUEUE_BITS'(SPACE_LIMIT + 1);
      end
      default: begin
        level_next = queue_level;
        space_next = queue_level <= QUEUE_BITS'(SPACE_LIMIT);
      end
    endcase
    case ({push_valid, pop})
      2'b10:   count_next = queue_count + 1'b1;
      2'b01:   count_next = queue_count - 1'b1;
      default: count_next = queue_count;
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset_local) begin
      queue_head <= QUEUE_DEPTH'(1);
      queue_tail <= QUEUE_DEPTH'(1);
      queue_count <= '0;
      queue_level <= '0;
      pack_space_ok <= 1'b1;
    end else begin
      if (push_valid)
        queue_tail <= {queue_tail[QUEUE_DEPTH-2:0], queue_tail[QUEUE_DEPTH-1]};
      if (pop)
        queue_head <= {queue_head[QUEUE_DEPTH-2:0], queue_head[QUEUE_DEPTH-1]};
      queue_count <= count_next;
      queue_level <= level_next;
      pack_space_ok <= space_next;
    end
  end

  // Line queue
  line_info_t [LINE_QUEUE_DEPTH-1:0] line_queue;
  logic [1:0]                        close_count;
  logic [1:0]                        take_count;
  logic [2:0]                        queued_lines;
  logic [2:0]                        ready_lines;
  logic [2:0]                        ready_lines_next;
  logic                              avail_next;
  logic                              line_written;

  for (genvar i = 0; i < LINE_QUEUE_DEPTH; i++) begin : g_line_queue
    logic       entry_clk;
    line_info_t entry_info;

    fpe_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (push_valid && push_word_last && close_count == 2'(i)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_info <= push_word_info;
    end

    assign line_queue[i] = entry_info;
  end

  assign ready_lines_next = ready_lines + 3'(line_written) - 3'(line_take);

  always_comb begin
    case ({line_written, line_take})
      2'b10:   avail_next = 1'b1;
      2'b01:   avail_next = ready_lines > 3'd1;
      default: avail_next = ready_lines != 3'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset_local) begin
      close_count <= 2'd0;
      take_count <= 2'd0;
      queued_lines <= 3'd0;
      ready_lines <= 3'd0;
      line_avail <= 1'b0;
    end else begin
      if (push_valid && push_word_last)
        close_count <= close_count + 2'd1;
      if (line_take)
        take_count <= take_count + 2'd1;
      queued_lines <= queued_lines + 3'(push_valid && push_word_last) - 3'(line_take);
      ready_lines <= ready_lines_next;
      line_avail <= avail_next;
    end
  end

  assign line_slot = take_count[0];
  assign line_pixels = line_queue[take_count].pixels;
  assign line_index = line_queue[take_count].index;
  assign line_tag = line_queue[take_count].tag;
  assign line_frame_last = line_queue[take_count].frame_last;

  // Compressor read progress
  logic [1:0]      done_count;
  logic [1:0][9:0] read_top;

  always_ff @(posedge clk) begin
    if (reset_local) begin
      done_count <= 2'd0;
      read_top <= '0;
    end else begin
      if (line_done)
        done_count <= done_count + 2'd1;
      for (int s = 0; s < 2; s++) begin
        if (line_done && done_count[0] == 1'(s))
          read_top[s] <= 10'd0;
        else if (rd_en && rd_slot == 1'(s))
          read_top[s] <= {1'b0, rd_word} + 10'd1;
      end
    end
  end

  // Ring position of the queue head
  // The free check is registered. It is worked out for the head word and for
  // the word after it, and the pop selects. A cycle late is safe, because the
  // compressor's reads and line ends only ever free more positions.
  logic [1:0] pop_line;
  logic [8:0] pop_word;
  logic [1:0] lines_ahead;
  logic [1:0] lines_ahead_next;
  logic       free_here;
  logic       free_after;
  logic       position_free;

  assign lines_ahead = pop_line - done_count;
  assign lines_ahead_next = lines_ahead + 2'd1;
  assign free_here = !lines_ahead[1] || (lines_ahead == 2'd2 && {1'b0, pop_word} < read_top[pop_line[0]]);

  always_comb begin
    if (head_last)
      free_after = !lines_ahead_next[1] || (lines_ahead_next == 2'd2 && read_top[~pop_line[0]] != 10'd0);
    else
      free_after = !lines_ahead[1] || (lines_ahead == 2'd2 && {1'b0, pop_word} + 10'd1 < read_top[pop_line[0]]);
  end

  // Write register
  logic         write_valid;
  logic [119:0] write_data;
  logic [1:0]   write_sram;
  logic [7:0]   write_addr;
  logic         write_last;
  logic         write_issue;
  logic [3:0]   read_hit;
  logic [3:0][1:0] write_wait;
  logic         write_clk;

  for (genvar m = 0; m < 4; m++) begin : g_read_hit
    assign read_hit[m] = rd_en && {rd_slot, rd_word[0]} == 2'(m);
  end

  assign write_issue = write_valid && !read_hit[write_sram] && write_wait[write_sram] == 2'd0;
  assign pop = queue_count != '0 && position_free && (!write_valid || write_issue);
  assign line_written = write_issue && write_last;

  fpe_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (pop),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_data <= head_data;
    write_sram <= {pop_line[0], pop_word[0]};
    write_addr <= pop_word[8:1];
    write_last <= head_last;
  end

  always_ff @(posedge clk) begin
    if (reset_local) begin
      write_valid <= 1'b0;
      pop_line <= 2'd0;
      pop_word <= 9'd0;
      position_free <= 1'b1;
      write_wait <= '0;
    end else begin
      write_valid <= pop || (write_valid && !write_issue);
      position_free <= pop ? free_after : free_here;
      if (pop) begin
        if (head_last) begin
          pop_line <= pop_line + 2'd1;
          pop_word <= 9'd0;
        end else begin
          pop_word <= pop_word + 9'd1;
        end
      end
      for (int m = 0; m < 4; m++) begin
        if (write_issue && write_sram == 2'(m))
          write_wait[m] <= 2'd3;
        else if (write_wait[m] != 2'd0)
          write_wait[m] <= write_wait[m] - 2'd1;
      end
    end
  end

  // Pack-buffer SRAMs
  logic [3:0][127:0] sram_rdata;

  for (genvar m = 0; m < 4; m++) begin : g_sram
    logic       write_here;
    logic [7:0] address;

    assign write_here = write_issue && write_sram == 2'(m);
    assign address = read_hit[m] ? rd_word[8:1] : write_addr;

    fpe_sram_256x128 u_sram (
      .clk   (clk),
      .ce    (read_hit[m] || write_here),
      .we    (write_here),
      .addr  (address),
      .wdata ({8'd0, write_data}),
      .rdata (sram_rdata[m])
    );
  end

  // Read data, registered in the cycle after the SRAM access
  logic         read_valid;
  logic [1:0]   read_sram;
  logic [119:0] read_data;
  logic         read_clk;

  always_ff @(posedge clk) begin
    if (reset_local)
      read_valid <= 1'b0;
    else
      read_valid <= rd_en;
  end

  always_ff @(posedge clk) begin
    read_sram <= {rd_slot, rd_word[0]};
  end

  fpe_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_valid),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= sram_rdata[read_sram][119:0];
  end

  assign rd_data = {8'd0, read_data};

  // Bounds
  always_ff @(posedge clk) begin
    if (!reset_local) begin
      write_queue_bound: assert (!push_valid || pop || queue_count != QUEUE_BITS'(QUEUE_DEPTH));
      write_level_bound: assert (!push || pop || queue_level != QUEUE_BITS'(QUEUE_DEPTH));
      line_queue_bound: assert (!(push_valid && push_word_last) || line_take || queued_lines != 3'(LINE_QUEUE_DEPTH));
      take_when_ready: assert (!line_take || ready_lines != 3'd0);
    end
  end

endmodule
