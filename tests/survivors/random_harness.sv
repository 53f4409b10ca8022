`timescale 1ns/1ps
// Random traffic for the survivor comparison; the bound output_recorder writes what the ports show
module random_harness;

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

  fpe_encoder dut (
    .clk_core, .rst_core_n, .clk_reg, .rst_reg_n,
    .s_axis_tdata, .s_axis_tvalid, .s_axis_tlast, .s_axis_tuser, .s_axis_tready,
    .enc_data, .enc_valid, .enc_last, .enc_ready,
    .gaze_x, .gaze_y, .gaze_ring,
    .reg_req, .reg_we, .reg_addr, .reg_wdata, .reg_ack, .reg_rdata,
    .scan_en(1'b0), .scan_mode(1'b0), .scan_in(9'd0), .scan_out
  );

  int seed = 1;
  int cycles = 30000;
  int reset_min = 4;
  int reset_max = 8;
  int reset_gap = 3000;
  int ready_mode = 0;
  int max_width = 96;
  int wide = 0;
  int cycle = 0;

  // Settings
  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cycles=%d", cycles));
    void'($value$plusargs("reset_min=%d", reset_min));
    void'($value$plusargs("reset_max=%d", reset_max));
    void'($value$plusargs("reset_gap=%d", reset_gap));
    void'($value$plusargs("ready_mode=%d", ready_mode));
    void'($value$plusargs("max_width=%d", max_width));
    void'($value$plusargs("wide=%d", wide));
    void'($urandom(seed));
  end

  // Clocks
  always #0.5 clk_core = ~clk_core;

  initial begin
    #1.3;
    forever begin
      clk_reg = 1'b1;
      #4 clk_reg = 1'b0;
      #4;
    end
  end

  always @(posedge clk_core) begin
    cycle++;
    if (cycle >= cycles)
      $finish;
  end

  // Core resets, released and asserted off the clock edge. The runs start from random register values, and
  // the RTL assertions only hold once the first reset has reached every flop.
  initial begin
    $assertoff;
    repeat (20) @(posedge clk_core);
    $asserton;
    #0.2 rst_core_n = 1'b1;
    forever begin
      repeat ($urandom_range(reset_gap / 4, reset_gap)) @(posedge clk_core);
      #($urandom_range(1, 9) / 10.0);
      rst_core_n = 1'b0;
      repeat ($urandom_range(reset_min, reset_max)) @(posedge clk_core);
      #($urandom_range(1, 9) / 10.0);
      rst_core_n = 1'b1;
    end
  end

  // Register port
  task automatic access(input logic write, input logic [15:0] address, input logic [31:0] data);
    @(posedge clk_reg);
    #1;
    reg_req = 1'b1;
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    do @(posedge clk_reg); while (!reg_ack && rst_reg_n);
    #1;
    reg_req = 1'b0;
    reg_we = 1'($urandom);
    reg_addr = 16'($urandom);
    reg_wdata = $urandom;
    do @(posedge clk_reg); while (reg_ack);
  endtask

  initial begin
    logic [15:0] address;

    repeat (3) @(posedge clk_reg);
    #1 rst_reg_n = 1'b1;
    forever begin
      repeat ($urandom_range(0, 40)) @(posedge clk_reg);
      case ($urandom_range(0, 9))
        0: access(1'b1, 16'h0001, $urandom_range(1, 5));
        1: access(1'b1, 16'h0003, $urandom_range(200, 1100));
        2: access(1'b1, 16'h0004, $urandom_range(0, 12));
        3: access(1'b1, 16'h0005, $urandom);
        4: begin
          address = 16'h0010 + 16'($urandom_range(0, 3) * 8) + 16'($urandom_range(0, 5));
          access(1'b1, address, $urandom);
        end
        5: access(1'b1, 16'h0002, 32'h3);
        6: access(1'b0, 16'($urandom_range(0, 48)), '0);
        7: if ($urandom_range(0, 20) == 0) begin
          @(posedge clk_reg);
          #1 rst_reg_n = 1'b0;
          repeat (2) @(posedge clk_reg);
          #1 rst_reg_n = 1'b1;
        end
        default: access(1'b0, 16'h0002, '0);
      endcase
    end
  end

  // Output back-pressure
  always @(posedge clk_core) begin
    case (ready_mode)
      0: enc_ready <= 1'b1;
      1: enc_ready <= $urandom_range(0, 3) != 0;
      default: enc_ready <= $urandom_range(0, 99) < 30;
    endcase
  end

  // Pixel stream
  int width = 0;
  int lines = 0;
  int line = 0;
  int beat = 0;
  int pause = 20;

  // One frame in 4000 beats is cut short, and the core resets cut frames anywhere
  always @(posedge clk_core) begin
    logic transfer;

    transfer = s_axis_tvalid && s_axis_tready;
    if (transfer) begin
      beat++;
      if (beat == width / 2) begin
        beat = 0;
        line++;
      end
      if ($urandom_range(0, 4000) == 0)
        line = lines;
      if (line == lines) begin
        width = 0;
        pause = $urandom_range(0, 30);
      end
    end

    if (!s_axis_tvalid || transfer) begin
      if (pause > 0) begin
        pause--;
        s_axis_tvalid <= 1'b0;
      end else begin
        if (width == 0) begin
          width = 2 * $urandom_range(1, max_width / 2);
          if (wide != 0 && $urandom_range(0, 3) == 0)
            width = 2 * $urandom_range(200, 1920);
          lines = $urandom_range(1, 8);
          line = 0;
          beat = 0;
        end
        if ($urandom_range(0, 9) == 0) begin
          s_axis_tvalid <= 1'b0;
        end else begin
          s_axis_tvalid <= 1'b1;
          s_axis_tdata <= {$urandom, $urandom};
          s_axis_tlast <= beat == width / 2 - 1;
          s_axis_tuser <= line == 0 && beat == 0;
          if (line == 0 && beat == 0) begin
            gaze_x <= 12'($urandom_range(0, 200));
            gaze_y <= 12'($urandom_range(0, 10));
            gaze_ring <= 4'($urandom_range(0, 15));
          end
        end
      end
    end
  end

endmodule
