// Block latency from the pack-buffer read address to the enc_ port

module fpe_latency_check #(
  parameter int LIMIT = 11
) (
  input  logic            clk,
  input  logic            rst,
  input  logic [1:0]      odd_enable,
  input  logic [1:0]      odd_write,
  input  logic [1:0][7:0] odd_address,
  input  logic            merge_valid,
  input  logic            merge_send,
  input  logic [63:0]     enc_data,
  input  logic            enc_valid,
  input  logic            enc_last,
  input  logic            enc_ready
);

  typedef struct {
    longint cycle;
    longint line;
    int     block;
    logic   reported;
  } block_t;

  typedef enum {
    FIELD_STEP,
    FIELD_WIDTH,
    FIELD_DIFFERENCE,
    FIELD_DONE
  } field_t;

  // Blocks read, and blocks sent
  block_t read_blocks[$];
  block_t sent_blocks[$];

  // Counters
  longint cycle = 0;
  longint ready_low = -1;
  longint read_line = -1;
  longint output_line = 0;
  int     worst = -1;
  longint checked = 0;
  longint held = 0;
  longint cut = 0;

  // Stream parser
  int         word_in_line = 0;
  field_t     field = FIELD_STEP;
  int         field_bits = 4;
  logic [3:0] field_value = '0;
  int         channel = 0;

  function automatic void start_line();
    word_in_line = 0;
    field = FIELD_STEP;
    field_bits = 4;
    channel = 0;
  endfunction

  // A block that starts inside a word already holding code and ends inside it
  // leaves the rest of the word as fill, and the next block starts a new word.
  // A step of zero ends the line's blocks.
  function automatic int blocks_ending(input logic [63:0] word);
    int ends;
    int block_start;
    logic block_done;

    ends = 0;
    block_start = -1;
    for (int offset = 0; offset < 64; offset++) begin
      if (field == FIELD_DONE)
        break;
      if (field == FIELD_STEP && field_bits == 4)
        block_start = offset;
      field_value = {field_value[2:0], word[63 - offset]};
      field_bits--;
      block_done = 1'b0;
      if (field_bits == 0) begin
        case (field)
          FIELD_STEP: begin
            if (field_value == 4'd0) begin
              field = FIELD_DONE;
            end else begin
              field = FIELD_WIDTH;
              field_bits = 4;
              channel = 0;
            end
          end
          FIELD_WIDTH: begin
            if (field_value == 4'd0) begin
              block_done = channel == 2;
              channel++;
              field_bits = 4;
            end else begin
              field = FIELD_DIFFERENCE;
              field_bits = 8 * int'(field_value);
            end
          end
          default: begin
            block_done = channel == 2;
            channel++;
            field = FIELD_WIDTH;
            field_bits = 4;
          end
        endcase
      end
      if (block_done) begin
        ends++;
        field = FIELD_STEP;
        field_bits = 4;
        if (block_start > 0 && offset < 63)
          break;
      end
    end
    return ends;
  endfunction

  // The specification counts latency with enc_ready high from the read
  // address to the transfer. A block with enc_ready low anywhere in that
  // window waited on the link by design and is not checked.
  function automatic logic counted(input block_t block);
    return ready_low < block.cycle;
  endfunction

  // At the deadline edge the block's last word has not been transferred, so
  // it leaves LIMIT + 1 cycles or more after its read address.
  function automatic logic late(input block_t block);
    return !block.reported && counted(block) && cycle - block.cycle >= longint'(LIMIT);
  endfunction

  function automatic void report_late(input block_t block);
    $error("LATENCY over %0d cycles: block %0d of line %0d, last read address at cycle %0d, not out by cycle %0d",
           LIMIT, block.block, block.line, block.cycle, cycle);
  endfunction

  always @(posedge clk) begin
    block_t block;
    int ends;
    int latency;

    cycle++;
    if (rst) begin
      read_blocks.delete();
      sent_blocks.delete();
      read_line = -1;
      output_line = 0;
      start_line();
    end else begin
      if (!enc_ready)
        ready_low = cycle;

      // Merge, cut blocks dropped
      if (merge_valid) begin
        if (read_blocks.size() == 0) begin
          $error("LATENCY a block reached the merge at cycle %0d with no read of its last word", cycle);
        end else begin
          block = read_blocks.pop_front();
          if (merge_send)
            sent_blocks.push_back(block);
          else
            cut++;
        end
      end

      // Last read address
      // Block k of a line is words 2k and 2k + 1, and the odd words sit in the
      // second SRAM of the line's slot at address k.
      for (int slot = 0; slot < 2; slot++) begin
        if (odd_enable[slot] && !odd_write[slot]) begin
          if (odd_address[slot] == 8'd0)
            read_line++;
          read_blocks.push_back('{cycle, read_line, int'(odd_address[slot]), 1'b0});
        end
      end

      // Words on the port
      if (enc_valid && enc_ready) begin
        ends = word_in_line == 0 ? 0 : blocks_ending(enc_data);
        for (int i = 0; i < ends; i++) begin
          if (sent_blocks.size() == 0 || sent_blocks[0].line != output_line) begin
            $error("LATENCY a block of line %0d ends in the word at cycle %0d, but no sent block of that line is pending",
                   output_line, cycle);
            break;
          end
          block = sent_blocks.pop_front();
          latency = int'(cycle - block.cycle);
          if (counted(block)) begin
            checked++;
            if (latency > worst)
              worst = latency;
          end else begin
            held++;
          end
        end

        word_in_line++;
        if (enc_last) begin
          if (sent_blocks.size() != 0 && sent_blocks[0].line == output_line)
            $error("LATENCY line %0d ended at cycle %0d before its block %0d", output_line, cycle,
                   sent_blocks[0].block);
          output_line++;
          start_line();
        end
      end

      // Deadline of the oldest blocks
      // A block that never leaves fails here too.
      if (sent_blocks.size() != 0 && late(sent_blocks[0])) begin
        report_late(sent_blocks[0]);
        sent_blocks[0].reported = 1'b1;
      end
      if (read_blocks.size() != 0 && late(read_blocks[0])) begin
        report_late(read_blocks[0]);
        read_blocks[0].reported = 1'b1;
      end
    end
  end

  // An error in a final block does not change a Verilator run's exit status,
  // so the runner also looks for it in the log.
  final begin
    $display("LATENCY worst %0d cycles over %0d blocks, %0d under back-pressure not checked, %0d cut", worst,
             checked, held, cut);
    if (checked == 0)
      $error("LATENCY no block was checked");
  end

endmodule

bind fpe_encoder fpe_latency_check u_latency_check (
  .clk         (clk_core),
  .rst         (rst),
  .odd_enable  ({u_line_packer.g_sram[3].u_sram.ce, u_line_packer.g_sram[1].u_sram.ce}),
  .odd_write   ({u_line_packer.g_sram[3].u_sram.we, u_line_packer.g_sram[1].u_sram.we}),
  .odd_address ({u_line_packer.g_sram[3].u_sram.addr, u_line_packer.g_sram[1].u_sram.addr}),
  .merge_valid (pack_valid),
  .merge_send  (pack_send),
  .enc_data    (enc_data),
  .enc_valid   (enc_valid),
  .enc_last    (enc_last),
  .enc_ready   (enc_ready)
);
