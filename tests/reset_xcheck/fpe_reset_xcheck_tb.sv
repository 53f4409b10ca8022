// Four-state reset check: no control output is unknown once both resets have acted
`timescale 1ns/1ps

module fpe_reset_xcheck_tb;

  logic clk_core = 1'b0;
  logic clk_reg = 1'b0;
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
  wire [8:0] scan_out;

  always #0.4715 clk_core = ~clk_core;

  initial begin
    #1.3;
    forever #4.0 clk_reg = ~clk_reg;
  end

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
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in(9'b0),
    .scan_out(scan_out)
  );

  integer unknown_cycles = 0;
  integer checked_cycles = 0;
  logic checking = 1'b0;

  // Control outputs after reset
  always @(posedge clk_core) begin
    if (checking) begin
      checked_cycles = checked_cycles + 1;
      if ((^{s_axis_tready, enc_valid, enc_last, reg_ack}) === 1'bx) begin
        unknown_cycles = unknown_cycles + 1;
        if (unknown_cycles <= 5)
          $display("unknown control output at %0t: tready=%b valid=%b last=%b ack=%b",
                   $time, s_axis_tready, enc_valid, enc_last, reg_ack);
      end
    end
  end

  initial begin
    // Both resets held for 16 register-clock cycles, then released apart
    #128;
    rst_reg_n = 1'b1;
    #20;
    rst_core_n = 1'b1;
    #40;
    checking = 1'b1;
    #400;
    if (checked_cycles == 0)
      $display("XCHECK FAIL: nothing was checked");
    else if (unknown_cycles != 0)
      $display("XCHECK FAIL: %0d of %0d cycles had an unknown control output", unknown_cycles, checked_cycles);
    else
      $display("XCHECK PASS: %0d cycles, no unknown control output", checked_cycles);
    $finish;
  end

endmodule
