// Every output of the encoder, written on every edge of its clocks
module output_recorder (
  input logic        clk_core,
  input logic        clk_reg,
  input logic        s_axis_tready,
  input logic [63:0] enc_data,
  input logic        enc_valid,
  input logic        enc_last,
  input logic        reg_ack,
  input logic [31:0] reg_rdata,
  input logic [8:0]  scan_out
);

  int descriptor = 0;
  longint core_cycle = 0;
  string path;

  initial begin
    if ($value$plusargs("record=%s", path))
      descriptor = $fopen(path, "w");
  end

  // Register-side lines carry the core cycle too, so that any difference has a place in time
  always @(posedge clk_core) begin
    core_cycle++;
    if (descriptor != 0)
      $fwrite(descriptor, "core %0d %b %b %b %h %h\n", core_cycle, s_axis_tready, enc_valid, enc_last, enc_data,
              scan_out);
  end

  always @(posedge clk_reg) begin
    if (descriptor != 0)
      $fwrite(descriptor, "reg %0d %b %h\n", core_cycle, reg_ack, reg_rdata);
  end

endmodule

bind fpe_encoder output_recorder u_output_recorder (
  .clk_core(clk_core), .clk_reg(clk_reg), .s_axis_tready(s_axis_tready), .enc_data(enc_data),
  .enc_valid(enc_valid), .enc_last(enc_last), .reg_ack(reg_ack), .reg_rdata(reg_rdata), .scan_out(scan_out));
