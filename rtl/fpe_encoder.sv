// Foveated downsample-and-pack link encoder, one eye
module fpe_encoder
  import fpe_pkg::*;
#(
  parameter int NUM_QUANTIZERS = 2
) (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        clk_reg,
  input  logic        rst_reg_n,

  input  logic [63:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  input  logic        s_axis_tlast,
  input  logic        s_axis_tuser,
  output logic        s_axis_tready,

  output logic [63:0] enc_data,
  output logic        enc_valid,
  output logic        enc_last,
  input  logic        enc_ready,

  input  logic [11:0] gaze_x,
  input  logic [11:0] gaze_y,
  input  logic [3:0]  gaze_ring,

  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [8:0]  scan_in,
  output logic [8:0]  scan_out
);

  // Resets
  logic rst_core_sync_n;
  logic rst_reg_sync_n;
  logic rst;
  logic rst_reg;

  fpe_reset_sync u_rst_core_sync (
    .clk(clk_core),
    .rst_in_n(rst_core_n),
    .scan_mode(scan_mode),
    .rst_out_n(rst_core_sync_n)
  );

  fpe_reset_sync u_rst_reg_sync (
    .clk(clk_reg),
    .rst_in_n(rst_reg_n),
    .scan_mode(scan_mode),
    .rst_out_n(rst_reg_sync_n)
  );

  assign rst = ~rst_core_sync_n;
  assign rst_reg = ~rst_reg_sync_n;

  // Chains are stitched by the flow after placement
  assign scan_out = '0;

  // Registers
  logic        acc_valid;
  logic        acc_we;
  logic [15:0] acc_addr;
  logic [31:0] acc_wdata;
  logic [31:0] acc_rdata;

  settings_t       live;
  settings_t [1:0] snap;
  logic [11:0]     live_frame_lines;

  logic        snap_take;
  logic        snap_tag;
  logic        settings_hold;
  logic [11:0] snap_gaze_x;
  logic [11:0] snap_gaze_y;
  logic [3:0]  snap_gaze_ring;

  logic status_overrun_set;
  logic status_guard_set;

  fpe_reg_port u_reg_port (
    .clk_reg(clk_reg),
    .rst_reg(rst_reg),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .clk(clk_core),
    .rst(rst),
    .scan_en(scan_en),
    .write_hold(settings_hold),
    .acc_valid(acc_valid),
    .acc_we(acc_we),
    .acc_addr(acc_addr),
    .acc_wdata(acc_wdata),
    .acc_rdata(acc_rdata)
  );

  fpe_reg_file #(
    .NUM_QUANTIZERS(NUM_QUANTIZERS)
  ) u_reg_file (
    .clk(clk_core),
    .rst(rst),
    .scan_en(scan_en),
    .acc_valid(acc_valid),
    .acc_we(acc_we),
    .acc_addr(acc_addr),
    .acc_wdata(acc_wdata),
    .acc_rdata(acc_rdata),
    .live(live),
    .snap(snap),
    .live_frame_lines(live_frame_lines),
    .snap_take(snap_take),
    .snap_tag(snap_tag),
    .snap_gaze_x(snap_gaze_x),
    .snap_gaze_y(snap_gaze_y),
    .snap_gaze_ring(snap_gaze_ring),
    .status_overrun_set(status_overrun_set),
    .status_guard_set(status_guard_set)
  );

  // Input port
  logic        tready_q;
  logic        pack_space_ok;
  logic        frame_done;
  logic        frame_done_tag;

  logic        beat_valid;
  logic [59:0] beat_data;
  logic [10:0] beat_x;
  logic [11:0] beat_y;
  logic        beat_first;
  logic        beat_last;
  logic        beat_tag;

  fpe_input_port u_input_port (
    .clk(clk_core),
    .rst(rst),
    .scan_en(scan_en),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tuser(s_axis_tuser),
    .tready_q(tready_q),
    .gaze_x(gaze_x),
    .gaze_y(gaze_y),
    .gaze_ring(gaze_ring),
    .pack_space_ok(pack_space_ok),
    .live_frame_lines(live_frame_lines),
    .frame_done(frame_done),
    .frame_done_tag(frame_done_tag),
    .snap_take(snap_take),
    .snap_tag(snap_tag),
    .settings_hold(settings_hold),
    .snap_gaze_x(snap_gaze_x),
    .snap_gaze_y(snap_gaze_y),
    .snap_gaze_ring(snap_gaze_ring),
    .beat_valid(beat_valid),
    .beat_data(beat_data),
    .beat_x(beat_x),
    .beat_y(beat_y),
    .beat_first(beat_first),
    .beat_last(beat_last),
    .beat_tag(beat_tag)
  );

  // No beat transfers in the cycle in which the core reset arrives
  assign s_axis_tready = tready_q & rst_core_sync_n;

  // Zone map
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

  fpe_zone_map u_zone_map (
    .clk(clk_core),
    .rst(rst),
    .scan_en(scan_en),
    .beat_valid(beat_valid),
    .beat_data(beat_data),
    .beat_x(beat_x),
    .beat_y(beat_y),
    .beat_first(beat_first),
    .beat_last(beat_last),
    .beat_tag(beat_tag),
    .snap_gaze_x(snap_gaze_x),
    .snap_gaze_y(snap_gaze_y),
    .snap_gaze_ring(snap_gaze_ring),
    .snap(snap),
    .zone_next_first(zone_next_first),
    .zone_next_tag(zone_next_tag),
    .zone_valid(zone_valid),
    .zone_data(zone_data),
    .zone_x(zone_x),
    .zone_first(zone_first),
    .zone_last(zone_last),
    .zone_tag(zone_tag),
    .zone_factor4(zone_factor4),
    .zone_fovea(zone_fovea),
    .zone_keep(zone_keep)
  );

  // Row pass
  logic        row_valid;
  logic [29:0] row_value;
  logic [10:0] row_x;
  logic        row_first;
  logic        row_tag;
  logic        row_factor4;

  fpe_row_filter u_row_filter (
    .clk(clk_core),
    .rst(rst),
    .scan_en(scan_en),
    .snap(snap),
    .zone_next_first(zone_next_first),
    .zone_next_tag(zone_next_tag),
    .zone_valid(zone_valid),
    .zone_data(zone_data),
    .zone_x(zone_x),
    .zone_first(zone_first),
    .zone_tag(zone_tag),
    .zone_factor4(zone_factor4),
    .row_valid(row_valid),
    .row_value(row_value),
    .row_x(row_x),
    .row_first(row_first),
    .row_tag(row_tag),
    .row_factor4(row_factor4)
  );

  // Line stores
  logic             tap_next_first;
  logic             tap_next_tag;
  logic             tap_valid;
  logic [3:0][29:0] tap_value;
  logic             tap_factor4;

  fpe_line_store u_line_store (
    .clk(clk_core),
    .rst(rst),
    .scan_en(scan_en),
    .row_valid(row_valid),
    .row_value(row_value),
    .row_x(row_x),
    .row_first(row_first),
    .row_tag(row_tag),
    .row_factor4(row_factor4),
    .tap_next_first(tap_next_first),
    .tap_next_tag(tap_next_tag),
    .tap_valid(tap_valid),
    .tap_value(tap_value),
    .tap_factor4(tap_factor4)
  );

  // Column pass
  logic        column_valid;
  logic [29:0] column_value;

  fpe_column_filter u_column_filter (
    .clk(clk_core),
    .rst(rst),
    .scan_en(scan_en),
    .snap(snap),
    .tap_next_first(tap_next_first),
    .tap_next_tag(tap_next_tag),
    .tap_valid(tap_valid),
    .tap_value(tap_value),
    .tap_factor4(tap_factor4),
    .column_valid(column_valid),
    .column_value(column_value)
  );

  // Fovea delay
  logic        px_beat;
  logic [1:0]  px_keep;
  logic [59:0] px_data;
  logic        px_first;
  logic        px_last;
  logic        px_tag;

  fpe_fovea_delay u_fovea_delay (
    .clk(clk_core),
    .rst(rst),
    .scan_en(scan_en),
    .zone_valid(zone_valid),
    .zone_data(zone_data),
    .zone_first(zone_first),
    .zone_last(zone_last),
    .zone_tag(zone_tag),
    .zone_fovea(zone_fovea),
    .zone_keep(zone_keep),
    .column_valid(column_valid),
    .column_value(column_value),
    .px_beat(px_beat),
    .px_keep(px_keep),
    .px_data(px_data),
    .px_first(px_first),
    .px_last(px_last),
    .px_tag(px_tag)
  );

  // Line packer and pack buffer
  logic         line_avail;
  logic         line_slot;
  logic [11:0]  line_pixels;
  logic [12:0]  line_index;
  logic         line_tag;
  logic         line_frame_last;
  logic         line_take;
  logic         rd_en;
  logic         rd_slot;
  logic [8:0]   rd_word;
  logic [127:0] rd_data;
  logic         line_done;

  fpe_line_packer u_line_packer (
    .clk(clk_core),
    .rst(rst),
    .scan_en(scan_en),
    .px_beat(px_beat),
    .px_keep(px_keep),
    .px_data(px_data),
    .px_first(px_first),
    .px_last(px_last),
    .px_tag(px_tag),
    .pack_space_ok(pack_space_ok),
    .line_avail(line_avail),
    .line_slot(line_slot),
    .line_pixels(line_pixels),
    .line_index(line_index),
    .line_tag(line_tag),
    .line_frame_last(line_frame_last),
    .line_take(line_take),
    .rd_en(rd_en),
    .rd_slot(rd_slot),
    .rd_word(rd_word),
    .rd_data(rd_data),
    .line_done(line_done)
  );

  // Block compressor
  logic                                 start_line;
  logic                                 start_tag;
  logic [12:0]                          start_index;
  logic                                 start_frame_last;
  logic [7:0]                           start_blocks;
  logic                                 choose;
  logic [NUM_QUANTIZERS-1:0][8:0]       code_length;
  logic [NUM_QUANTIZERS-1:0][4:0]       width_sum;
  logic [NUM_QUANTIZERS-1:0][8:0]       code_fits;
  logic                                 fit_any;
  logic [4:0]                           fit_limit;
  logic [NUM_QUANTIZERS-1:0][255:0]     code;
  logic [NUM_QUANTIZERS-1:0]            choice;
  logic [4:0]                           queue_words;
  logic                                 pack_valid;
  logic                                 pack_first;
  logic                                 pack_send;
  logic                                 pack_end;
  logic                                 pack_last_block;
  logic [255:0]                         pack_code;
  logic [4:0][6:0]                      pack_position;
  logic [2:0]                           pack_words;
  logic                                 pack_push_end;
  logic [2:0]                           pack_count;

  fpe_block_compressor #(
    .NUM_QUANTIZERS(NUM_QUANTIZERS)
  ) u_block_compressor (
    .clk(clk_core),
    .rst(rst),
    .scan_en(scan_en),
    .snap(snap),
    .line_avail(line_avail),
    .line_slot(line_slot),
    .line_pixels(line_pixels),
    .line_index(line_index),
    .line_tag(line_tag),
    .line_frame_last(line_frame_last),
    .line_take(line_take),
    .rd_en(rd_en),
    .rd_slot(rd_slot),
    .rd_word(rd_word),
    .rd_data(rd_data),
    .line_done(line_done),
    .start_line(start_line),
    .start_tag(start_tag),
    .start_index(start_index),
    .start_frame_last(start_frame_last),
    .start_blocks(start_blocks),
    .choose(choose),
    .code_length(code_length),
    .width_sum(width_sum),
    .code_fits(code_fits),
    .code(code),
    .choice(choice),
    .fit_any(fit_any),
    .fit_limit(fit_limit),
    .queue_words(queue_words),
    .pack_valid(pack_valid),
    .pack_count(pack_count)
  );

  // Rate controller
  fpe_rate_controller #(
    .NUM_QUANTIZERS(NUM_QUANTIZERS)
  ) u_rate_controller (
    .clk(clk_core),
    .rst(rst),
    .scan_en(scan_en),
    .snap(snap),
    .start_line(start_line),
    .start_tag(start_tag),
    .start_blocks(start_blocks),
    .choose(choose),
    .code_length(code_length),
    .width_sum(width_sum),
    .code_fits(code_fits),
    .code(code),
    .choice(choice),
    .fit_any(fit_any),
    .fit_limit(fit_limit),
    .pack_valid(pack_valid),
    .pack_first(pack_first),
    .pack_send(pack_send),
    .pack_end(pack_end),
    .pack_last_block(pack_last_block),
    .pack_code(pack_code),
    .pack_position(pack_position),
    .pack_words(pack_words),
    .pack_push_end(pack_push_end),
    .pack_count(pack_count),
    .status_overrun_set(status_overrun_set),
    .status_guard_set(status_guard_set)
  );

  // Bit packer and encoded output
  logic enc_valid_q;

  fpe_bit_packer u_bit_packer (
    .clk(clk_core),
    .rst(rst),
    .scan_en(scan_en),
    .snap(snap),
    .start_line(start_line),
    .start_tag(start_tag),
    .start_index(start_index),
    .start_frame_last(start_frame_last),
    .pack_valid(pack_valid),
    .pack_first(pack_first),
    .pack_send(pack_send),
    .pack_end(pack_end),
    .pack_last_block(pack_last_block),
    .pack_code(pack_code),
    .pack_position(pack_position),
    .pack_words(pack_words),
    .pack_push_end(pack_push_end),
    .pack_count(pack_count),
    .queue_words(queue_words),
    .frame_done(frame_done),
    .frame_done_tag(frame_done_tag),
    .enc_data(enc_data),
    .enc_valid_q(enc_valid_q),
    .enc_last(enc_last),
    .enc_ready(enc_ready)
  );

  // No word transfers in the cycle in which the core reset arrives
  assign enc_valid = enc_valid_q & rst_core_sync_n;

endmodule
