// Register port handshake across clk_reg and clk_core. The request level
// crosses into clk_core through two flops, the core performs the access in
// one cycle from the holding registers and keeps the read data, and the
// acknowledge level returns through two flops in clk_reg. The request
// synchronizer and the acknowledge flop ignore the core reset, so an access
// is never repeated or lost by it. A write also waits while write_hold is
// high, which covers a TUSER beat waiting for its frame snapshot.
//
// Each reset is asserted asynchronously. The registers here that keep their
// state through a reset (the holding registers, the acknowledge flop and the
// read data) and the enables of their clock gates see their own domain's
// reset only through one register, rst_reg_held or rst_core_held, so all of
// them take one value of it at any edge. Each is loaded from the
// synchronized reset, so it is set at the first edge after the reset arrives,
// with the rest of that cycle to resolve, and released one edge after it.

module fpe_reg_port (
  input  logic        clk_reg,
  input  logic        rst_reg,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        write_hold,
  output logic        acc_valid,
  output logic        acc_we,
  output logic [15:0] acc_addr,
  output logic [31:0] acc_wdata,
  input  logic [31:0] acc_rdata
);

  // Pin registers
  logic        req_pin;
  logic        we_pin;
  logic [15:0] addr_pin;
  logic [31:0] wdata_pin;

  always_ff @(posedge clk_reg) begin
    if (rst_reg)
      req_pin <= 1'b0;
    else
      req_pin <= reg_req;
  end

  always_ff @(posedge clk_reg) begin
    we_pin <= reg_we;
    addr_pin <= reg_addr;
    wdata_pin <= reg_wdata;
  end

  // Request start and holding registers
  logic        req_level;
  logic        ack_sync;
  logic        start;
  logic        hold_clk;
  logic        we_hold;
  logic [15:0] addr_hold;
  logic [31:0] wdata_hold;

  logic        rst_reg_held;

  always_ff @(posedge clk_reg) begin
    rst_reg_held <= rst_reg;
  end

  assign start = req_pin && !req_level && !ack_sync && !reg_ack && !rst_reg_held;

  fpe_clock_gate u_hold_gate (
    .clk         (clk_reg),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    we_hold <= we_pin;
    addr_hold <= addr_pin;
    wdata_hold <= wdata_pin;
  end

  // Request level and acknowledge
  logic        ack_rise;
  logic        rdata_clk;
  logic [31:0] rdata_hold;

  assign ack_rise = req_level && ack_sync;

  always_ff @(posedge clk_reg) begin
    if (rst_reg) begin
      req_level <= 1'b0;
      reg_ack <= 1'b0;
    end else begin
      if (ack_rise)
        req_level <= 1'b0;
      else if (start)
        req_level <= 1'b1;
      if (ack_rise)
        reg_ack <= 1'b1;
      else if (!req_pin)
        reg_ack <= 1'b0;
    end
  end

  fpe_clock_gate u_rdata_gate (
    .clk         (clk_reg),
    .enable      (ack_rise || rst_reg),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    if (rst_reg)
      reg_rdata <= 32'd0;
    else
      reg_rdata <= we_hold ? 32'd0 : rdata_hold;
  end

  // Core side
  logic req_sync;
  logic ack_level;
  logic access;
  logic read_clk;

  fpe_sync #(
    .RESET (0)
  ) u_req_sync (
    .clk (clk),
    .rst (rst),
    .d   (req_level),
    .q   (req_sync)
  );

  logic rst_core_held;

  always_ff @(posedge clk) begin
    rst_core_held <= rst;
  end

  assign access = req_sync && !ack_level && !rst_core_held && !(write_hold && we_hold);

  always_ff @(posedge clk) begin
    ack_level <= req_sync && (ack_level || access);
  end

  assign acc_valid = access;
  assign acc_we = we_hold;
  assign acc_addr = addr_hold;
  assign acc_wdata = wdata_hold;

  // Read data stay in rdata_hold through a core reset
  fpe_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (access && !we_hold),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    rdata_hold <= acc_rdata;
  end

  fpe_sync #(
    .RESET (1)
  ) u_ack_sync (
    .clk (clk_reg),
    .rst (rst_reg),
    .d   (ack_level),
    .q   (ack_sync)
  );

endmodule
