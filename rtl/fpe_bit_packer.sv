// Merges each chosen block code into the packed-line word stream and sends
// the words on the enc_ port. Complete words leave at the merge that completes
// them. A line's header enters the merge window with its first block. When
// the last block is cut, the partial word is sent filled with zeros, or a
// word of zeros follows when the last word was already complete, and either
// carries enc_last.

module fpe_bit_packer
  import fpe_pkg::*;
#(
  parameter int QUEUE_DEPTH = 16
) (
  input  logic                                  clk,
  input  logic                                  rst,
  input  logic                                  scan_en,

  input  settings_t [1:0]                       snap,

  input  logic                                  start_line,
  input  logic                                  start_tag,
  input  logic [12:0]                           start_index,
  input  logic                                  start_frame_last,

  input  logic                                  pack_valid,
  input  logic                                  pack_first,
  input  logic                                  pack_send,
  input  logic                                  pack_end,
  input  logic                                  pack_last_block,
  input  logic [255:0]                          pack_code,
  input  logic [4:0][6:0]                       pack_position,
  input  logic [2:0]                            pack_words,
  input  logic                                  pack_push_end,
  input  logic [2:0]                            pack_count,

  output logic [4:0]                            queue_words,
  output logic                                  frame_done,
  output logic                                  frame_done_tag,

  output logic [63:0]                           enc_data,
  output logic                                  enc_valid_q,
  output logic                                  enc_last,
  input  logic                                  enc_ready
);

  localparam int POINTER_BITS = $clog2(QUEUE_DEPTH);
  localparam int COUNT_BITS = POINTER_BITS + 1;

  // Line fields and header working copy
  logic        line_tag;
  logic [12:0] line_index;
  logic        line_frame_last;
  logic        header_load;
  logic        gated_clk_header;
  logic [63:0] header;

  always_ff @(posedge clk) begin
    if (start_line) begin
      line_tag <= start_tag;
      line_index <= start_index;
      line_frame_last <= start_frame_last;
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      header_load <= 1'b0;
    else
      header_load <= start_line;
  end

  fpe_clock_gate u_gate_header (
    .clk         (clk),
    .enable      (header_load | rst),
    .test_enable (scan_en),
    .gated_clk   (gated_clk_header)
  );

  always_ff @(posedge gated_clk_header) begin
    header <= {line_index == 13'd0, line_index,
               snap[line_tag].gaze_x, snap[line_tag].gaze_y, snap[line_tag].gaze_ring,
               snap[line_tag].density, 7'b0};
  end

  // Merge: the accumulator word, then the left-aligned code from its start
  // position on. The code goes through a logarithmic shifter whose selects
  // come from the copy of the position that belongs to each output word.
  logic [63:0]       accumulator;
  logic [63:0]       word_in;
  logic [7:0][319:0] shift_stage;
  logic [4:0][63:0]  merged;
  logic [2:0]        merged_count;
  logic [4:0]        merged_last;

  always_comb begin
    word_in = pack_first ? header : accumulator;
    shift_stage[0] = {pack_code, 64'b0};
    for (int s = 0; s < 7; s++) begin
      for (int b = 0; b < 320; b++) begin
        logic moved;
        moved = 1'b0;
        if (b + (1 << s) < 320)
          moved = shift_stage[s][b + (1 << s)];
        shift_stage[s+1][b] = pack_position[4 - b/64][s] ? moved : shift_stage[s][b];
      end
    end
    for (int i = 0; i < 5; i++) begin
      merged[i] = shift_stage[7][319 - 64*i -: 64];
    end
    merged[0] |= word_in;
    if (!pack_send) begin
      merged[0] = word_in;
      merged[1] = '0;
    end
    merged_count = pack_valid ? pack_count : 3'd0;
    for (int i = 0; i < 5; i++) begin
      merged_last[i] = pack_end && (3'(i) == merged_count - 3'd1);
    end
  end

  always_ff @(posedge clk) begin
    if (pack_valid && pack_send && !pack_end)
      accumulator <= pack_push_end ? '0 : merged[pack_words];
  end

  // Output queue, the pin register and its skid register
  logic [QUEUE_DEPTH-1:0][63:0] queue_data;
  logic [QUEUE_DEPTH-1:0]       queue_last;
  logic [QUEUE_DEPTH-1:0]       head;
  logic [POINTER_BITS-1:0]      tail;
  logic [COUNT_BITS-1:0]        count;
  logic [63:0]                  skid_data;
  logic                         skid_last;
  logic                         skid_valid;

  // Latency marks, the oldest block ending in each word
  logic [31:0]      cycle;
  logic [31:0]      ready_since;
  logic [31:0]      block_time;
  logic             accumulator_mark;
  logic [31:0]      accumulator_time;
  logic             word_in_mark;
  logic [4:0]       merged_mark;
  logic [4:0][31:0] merged_time;
  logic [QUEUE_DEPTH-1:0]       queue_mark;
  logic [QUEUE_DEPTH-1:0][31:0] queue_time;
  logic             offer_mark;
  logic [31:0]      offer_time;
  logic             skid_mark;
  logic [31:0]      skid_time;
  logic             output_mark;
  logic [31:0]      output_time;

  logic        offer_valid;
  logic [63:0] offer_data;
  logic        offer_last;
  logic        offer_take;
  logic        bypass;
  logic        pop;
  logic [2:0]  push_count;
  logic [COUNT_BITS-1:0] count_next;
  logic        skid_valid_next;
  logic        output_valid_next;
  logic        output_free;

  // The head is one-hot, so reading the queue is an AND-OR per bit
  logic [63:0] head_data;
  logic        head_last;
  logic        head_mark;
  logic [31:0] head_time;

  always_comb begin
    head_data = '0;
    head_last = 1'b0;
    head_mark = 1'b0;
    head_time = '0;
    for (int e = 0; e < QUEUE_DEPTH; e++) begin
      head_data |= head[e] ? queue_data[e] : '0;
      head_last |= head[e] && queue_last[e];
      head_mark |= head[e] && queue_mark[e];
      head_time |= head[e] ? queue_time[e] : '0;
    end
  end

  always_comb begin
    offer_valid = (count != '0) || (merged_count != 3'd0);
    offer_data = (count != '0) ? head_data : merged[0];
    offer_last = (count != '0) ? head_last : merged_last[0];
    offer_take = offer_valid && !skid_valid;
    bypass = offer_take && (count == '0);
    pop = offer_take && (count != '0);
    push_count = merged_count - {2'b0, bypass};
    count_next = count + COUNT_BITS'(push_count) - COUNT_BITS'(pop);
  end

  // Queue entries, each behind its own clock gate
  for (genvar e = 0; e < QUEUE_DEPTH; e++) begin : g_entry
    logic [POINTER_BITS-1:0] offset;
    logic [2:0]              source;
    logic                    write;
    logic                    gated_clk_entry;
    logic [63:0]             entry_data;
    logic                    entry_last;
    logic                    entry_mark;
    logic [31:0]             entry_time;

    always_comb begin
      offset = POINTER_BITS'(e) - tail;
      source = 3'(offset) + {2'b0, bypass};
      write = ({1'b0, offset} < COUNT_BITS'(push_count));
    end

    fpe_clock_gate u_gate_entry (
      .clk         (clk),
      .enable      (write | rst),
      .test_enable (scan_en),
      .gated_clk   (gated_clk_entry)
    );

    always_ff @(posedge gated_clk_entry) begin
      entry_data <= merged[source];
      entry_last <= merged_last[source];
      entry_mark <= merged_mark[source];
      entry_time <= merged_time[source];
    end

    assign queue_data[e] = entry_data;
    assign queue_last[e] = entry_last;
    assign queue_mark[e] = entry_mark;
    assign queue_time[e] = entry_time;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      head <= QUEUE_DEPTH'(1);
      tail <= '0;
      count <= '0;
      queue_words <= '0;
    end else begin
      if (pop)
        head <= {head[QUEUE_DEPTH-2:0], head[QUEUE_DEPTH-1]};
      tail <= tail + POINTER_BITS'(push_count);
      count <= count_next;
      queue_words <= 5'(count_next) + 5'(skid_valid_next) + 5'(output_valid_next);
    end
  end

  // The pin register holds while enc_ready is low; everything behind the skid
  // register sees only registered state.
  always_comb begin
    output_free = !enc_valid_q || enc_ready;
    skid_valid_next = skid_valid ? !output_free : (offer_take && !output_free);
    output_valid_next = output_free ? (skid_valid || offer_take) : enc_valid_q;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      enc_valid_q <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      skid_valid <= skid_valid_next;
      enc_valid_q <= output_valid_next;
    end
  end

  // enc_last is a control pin, so it has a known value from reset on
  always_ff @(posedge clk) begin
    if (rst) begin
      enc_last <= 1'b0;
    end else if (output_free && skid_valid) begin
      enc_last <= skid_last;
    end else if (output_free && offer_take) begin
      enc_last <= offer_last;
    end
  end

  always_ff @(posedge clk) begin
    if (output_free && skid_valid) begin
      enc_data <= skid_data;
    end else if (output_free && offer_take) begin
      enc_data <= offer_data;
    end
    if (!skid_valid && offer_take && !output_free) begin
      skid_data <= offer_data;
      skid_last <= offer_last;
    end
  end

  // Latency of every block, from the read address of its last word to the
  // transfer of the word holding its last code bit. It is checked for blocks
  // during whose whole life enc_ready stayed high. A life starts with the
  // issue decision, the cycle before the first word's read, because a word
  // held on the pins in that cycle already delays the block. Words carry the
  // oldest block ending in them, a filled word two.

  always_comb begin
    block_time = cycle - 32'd5;
    word_in_mark = !pack_first && accumulator_mark;
    for (int i = 0; i < 5; i++) begin
      merged_mark[i] = 1'b0;
      merged_time[i] = block_time;
    end
    merged_mark[0] = word_in_mark;
    merged_time[0] = accumulator_time;
    if (pack_send) begin
      if (pack_words == 3'd0 && !word_in_mark) begin
        merged_mark[0] = 1'b1;
        merged_time[0] = block_time;
      end
      for (int i = 1; i < 5; i++) begin
        merged_mark[i] = (3'(i) == pack_words);
      end
    end
    offer_mark = (count != '0) ? head_mark : merged_mark[0];
    offer_time = (count != '0) ? head_time : merged_time[0];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cycle <= '0;
      ready_since <= '0;
      accumulator_mark <= 1'b0;
    end else begin
      cycle <= cycle + 32'd1;
      if (!enc_ready)
        ready_since <= cycle + 32'd1;
      if (pack_valid && pack_send && !pack_end) begin
        accumulator_mark <= merged_mark[pack_words] && !pack_push_end;
        accumulator_time <= merged_time[pack_words];
      end
      if (output_free && skid_valid) begin
        output_mark <= skid_mark;
        output_time <= skid_time;
      end else if (output_free && offer_take) begin
        output_mark <= offer_mark;
        output_time <= offer_time;
      end
      if (!skid_valid && offer_take && !output_free) begin
        skid_mark <= offer_mark;
        skid_time <= offer_time;
      end
      if (enc_valid_q && enc_ready && output_mark && ready_since + 32'd3 <= output_time)
        assert (cycle - output_time <= 32'd11);
      assert (count_next <= COUNT_BITS'(QUEUE_DEPTH));
    end
  end

  // Frame done when its last packed line has passed the merge
  always_ff @(posedge clk) begin
    if (rst) begin
      frame_done <= 1'b0;
      frame_done_tag <= 1'b0;
    end else begin
      frame_done <= pack_valid && pack_last_block && line_frame_last;
      frame_done_tag <= line_tag;
    end
  end

endmodule
