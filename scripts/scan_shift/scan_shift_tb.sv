// Scan shift through every chain of the netlist, in shift mode
`timescale 1ns/1ps

`ifndef SCAN_TOP
`define SCAN_TOP fpe_encoder
`endif

module scan_shift_tb;

  localparam int CHAINS = 9;
  localparam int PATTERN_BITS = 256;

  logic clk = 1'b0;
  logic [8:0] scan_in = '0;
  wire [8:0] scan_out;
  wire s_axis_tready;
  wire [63:0] enc_data;
  wire enc_valid;
  wire enc_last;
  wire reg_ack;
  wire [31:0] reg_rdata;

  // Both clocks run together: each chain stays inside one domain
  always #5 clk = ~clk;

  `SCAN_TOP dut (
    .clk_core(clk),
    .rst_core_n(1'b1),
    .clk_reg(clk),
    .rst_reg_n(1'b1),
    .s_axis_tdata(64'b0),
    .s_axis_tvalid(1'b0),
    .s_axis_tlast(1'b0),
    .s_axis_tuser(1'b0),
    .s_axis_tready(s_axis_tready),
    .enc_data(enc_data),
    .enc_valid(enc_valid),
    .enc_last(enc_last),
    .enc_ready(1'b0),
    .gaze_x(12'b0),
    .gaze_y(12'b0),
    .gaze_ring(4'b0),
    .reg_req(1'b0),
    .reg_we(1'b0),
    .reg_addr(16'b0),
    .reg_wdata(32'b0),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(1'b1),
    .scan_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  int length [CHAINS];
  logic pattern [CHAINS][PATTERN_BITS];
  int matched [CHAINS];
  int wrong [CHAINS];
  int unknown [CHAINS];
  int longest = 0;
  int failures = 0;
  logic [31:0] lfsr;

  initial begin
    for (int c = 0; c < CHAINS; c++) begin
      int given;
      if (!$value$plusargs($sformatf("length%0d=%%d", c), given)) begin
        $display("FAIL chain %0d: no length given", c);
        $finish;
      end
      length[c] = given;
      if (length[c] > longest)
        longest = length[c];
      lfsr = 32'hACE1_2024 + c;
      for (int i = 0; i < PATTERN_BITS; i++) begin
        lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
        pattern[c][i] = lfsr[0];
      end
      matched[c] = 0;
      wrong[c] = 0;
      unknown[c] = 0;
    end

    // Bit i goes in before edge i + 1 and leaves after edge i + length, once
    // inverted by every SDFH stage (QN drives the next SI).
    for (int edge_count = 0; edge_count <= longest + PATTERN_BITS; edge_count++) begin
      for (int c = 0; c < CHAINS; c++) begin
        int bit_index;
        logic expected;
        bit_index = edge_count - length[c];
        if (bit_index >= 0 && bit_index < PATTERN_BITS) begin
          expected = pattern[c][bit_index] ^ (length[c] % 2);
          if ($isunknown(scan_out[c]))
            unknown[c]++;
          else if (scan_out[c] === expected)
            matched[c]++;
          else
            wrong[c]++;
        end
        scan_in[c] = edge_count < PATTERN_BITS ? pattern[c][edge_count] : 1'b0;
      end
      @(posedge clk);
      #1;
    end

    for (int c = 0; c < CHAINS; c++) begin
      if (matched[c] == PATTERN_BITS)
        $display("PASS chain %0d: %0d bits out intact after %0d shifts", c, PATTERN_BITS, length[c]);
      else begin
        $display("FAIL chain %0d: %0d of %0d bits intact after %0d shifts, %0d wrong, %0d unknown",
                 c, matched[c], PATTERN_BITS, length[c], wrong[c], unknown[c]);
        failures++;
      end
    end
    if (failures == 0)
      $display("PASS scan_shift: %0d chains", CHAINS);
    else
      $display("FAIL scan_shift: %0d of %0d chains", failures, CHAINS);
    $finish;
  end

endmodule
