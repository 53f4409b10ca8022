// Unit testbench of fpe_reg_port and fpe_reg_file with asynchronous clocks

`timescale 1ns / 1ps

module tb_reg_port;

  import fpe_pkg::*;

  localparam int NUM_QUANTIZERS = 4;

  string break_name;
  real   core_period;
  real   reg_period;
  int    seed;

  // Clocks and resets
  logic clk_core = 1'b0;
  logic clk_reg = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_reg_n = 1'b0;
  logic core_reset_n;
  logic reg_reset_n;

  initial begin
    if (!$value$plusargs("core_period=%f", core_period))
      core_period = 0.943;
    if (!$value$plusargs("reg_period=%f", reg_period))
      reg_period = 8.0;
    forever #(core_period / 2.0) clk_core = ~clk_core;
  end

  initial begin
    #0.31;
    forever #(reg_period / 2.0) clk_reg = ~clk_reg;
  end

  fpe_reset_sync u_core_reset (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .scan_mode (1'b0),
    .rst_out_n (core_reset_n)
  );

  fpe_reset_sync u_reg_reset (
    .clk       (clk_reg),
    .rst_in_n  (rst_reg_n),
    .scan_mode (1'b0),
    .rst_out_n (reg_reset_n)
  );

  // Device under test
  logic        reg_req = 1'b0;
  logic        reg_we = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        acc_valid;
  logic        acc_we;
  logic [15:0] acc_addr;
  logic [31:0] acc_wdata;
  logic [31:0] acc_rdata;
  settings_t   live;
  settings_t [1:0] snap;
  logic [11:0] live_frame_lines;
  logic        snap_take = 1'b0;
  logic        snap_tag = 1'b0;
  logic [11:0] snap_gaze_x = '0;
  logic [11:0] snap_gaze_y = '0;
  logic [3:0]  snap_gaze_ring = '0;
  logic        status_overrun_set = 1'b0;
  logic        status_guard_set = 1'b0;

  fpe_reg_port u_port (
    .clk_reg   (clk_reg),
    .rst_reg   (!reg_reset_n),
    .reg_req   (reg_req),
    .reg_we    (reg_we),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata),
    .clk       (clk_core),
    .rst       (!core_reset_n),
    .scan_en   (1'b0),
    .acc_valid (acc_valid),
    .acc_we    (acc_we),
    .acc_addr  (acc_addr),
    .acc_wdata (acc_wdata),
    .acc_rdata (acc_rdata)
  );

  fpe_reg_file #(
    .NUM_QUANTIZERS (NUM_QUANTIZERS)
  ) u_file (
    .clk                (clk_core),
    .rst                (!core_reset_n),
    .scan_en            (1'b0),
    .acc_valid          (acc_valid),
    .acc_we             (acc_we),
    .acc_addr           (acc_addr),
    .acc_wdata          (acc_wdata),
    .acc_rdata          (acc_rdata),
    .live               (live),
    .snap               (snap),
    .live_frame_lines   (live_frame_lines),
    .snap_take          (snap_take),
    .snap_tag           (snap_tag),
    .snap_gaze_x        (snap_gaze_x),
    .snap_gaze_y        (snap_gaze_y),
    .snap_gaze_ring     (snap_gaze_ring),
    .status_overrun_set (status_overrun_set),
    .status_guard_set   (status_guard_set)
  );

  // Error counting
  int errors = 0;
  int checks = 0;

  function automatic void check(bit condition, string message);
    checks++;
    if (!condition) begin
      errors++;
      if (errors <= 20)
        $display("ERROR %0t: %s", $time, message);
    end
  endfunction

  // Core accesses, counted on the falling edge
  int accesses = 0;
  int first_free_cycle = -1;
  int core_cycle = 0;
  int access_cycle = -1;
  bit core_reset_seen = 1'b0;

  always @(negedge clk_core) begin
    core_cycle++;
    if (!core_reset_n)
      core_reset_seen = 1'b1;
    if (core_reset_seen && core_reset_n && first_free_cycle < 0)
      first_free_cycle = core_cycle;
    if (acc_valid) begin
      accesses++;
      access_cycle = core_cycle;
      check(core_reset_n, "access while the core is in reset");
    end
  end

  // Register model
  logic [31:0] model[int];
  int          addresses[$];

  function automatic void model_reset();
    model[16'h0000] = 32'h4650_0100 | NUM_QUANTIZERS;
    model[16'h0001] = 3840;
    model[16'h0002] = 0;
    model[16'h0003] = 1024;
    model[16'h0004] = 32'h0000_0531;
    model[16'h0005] = 0;
    model[16'h0010] = 32'h0000_0FF0;
    model[16'h0011] = 48;
    model[16'h0012] = 480;
    model[16'h0013] = 480;
    model[16'h0014] = 48;
    model[16'h0015] = 32'h0000_0FF0;
    model[16'h0018] = 64;
    model[16'h0019] = 160;
    model[16'h001A] = 288;
    model[16'h001B] = 288;
    model[16'h001C] = 160;
    model[16'h001D] = 64;
    model[16'h0020] = 0;
    model[16'h0021] = 256;
    model[16'h0022] = 512;
    model[16'h0023] = 256;
    model[16'h0028] = 192;
    model[16'h0029] = 320;
    model[16'h002A] = 320;
    model[16'h002B] = 192;
  endfunction

  function automatic logic [31:0] model_read(int addr);
    if (model.exists(addr))
      return model[addr];
    return 32'd0;
  endfunction

  function automatic void model_write(int addr, logic [31:0] data);
    logic [31:0] value;
    case (addr)
      16'h0000: ;
      16'h0001: model[addr] = (data == 0) ? 1 : (data > 3840) ? 3840 : data;
      16'h0002: model[addr] = model[addr] & ~(data & 32'h3);
      16'h0003: model[addr] = (data < 257) ? 257 : (data > 1024) ? 1024 : data;
      16'h0004: begin
        value = 0;
        for (int i = 0; i < NUM_QUANTIZERS - 1; i++) begin
          logic [3:0] field;
          field = data[4*i +: 4];
          value[4*i +: 4] = (field == 0) ? 4'd1 : (field > 9) ? 4'd9 : field;
        end
        model[addr] = value;
      end
      16'h0005: model[addr] = data & 32'h0000_FFFE;
      default:
        if (model.exists(addr))
          model[addr] = data & 32'h0000_0FFF;
    endcase
  endfunction

  // Requester in clk_reg, returns 0 when a port reset cut the access
  task automatic reg_step();
    @(posedge clk_reg);
    #0.1;
  endtask

  task automatic port_access(input bit we, input int addr, input logic [31:0] data,
                             output logic [31:0] rdata, output bit done);
    int wait_cycles;
    done = 1'b0;
    reg_req = 1'b1;
    reg_we = we;
    reg_addr = 16'(addr);
    reg_wdata = data;
    wait_cycles = 0;
    while (!reg_ack && reg_reset_n && wait_cycles < 200) begin
      reg_step();
      wait_cycles++;
    end
    if (!reg_reset_n) begin
      reg_req = 1'b0;
      return;
    end
    check(reg_ack, $sformatf("no acknowledge for address %h", addr));
    rdata = reg_rdata;
    reg_req = 1'b0;
    reg_addr = 16'($urandom);
    reg_wdata = $urandom;
    reg_we = $urandom_range(1);
    wait_cycles = 0;
    reg_step();
    while (reg_ack && wait_cycles < 200) begin
      reg_step();
      wait_cycles++;
    end
    check(!reg_ack, "acknowledge did not fall");
    done = 1'b1;
  endtask

  task automatic write_register(int addr, logic [31:0] data);
    logic [31:0] rdata;
    bit          done;
    int          start_count;
    start_count = accesses;
    if (break_name == "ack_level" && addr == 16'h0005)
      fork
        begin
          force u_port.ack_level = 1'b0;
          #(3 * reg_period);
          release u_port.ack_level;
        end
      join_none
    port_access(1'b1, addr, data, rdata, done);
    if (break_name == "model")
      data = data + 1;
    model_write(addr, data);
    check(accesses == start_count + 1, $sformatf("write to %h made %0d accesses", addr, accesses - start_count));
    check(rdata == 32'd0, "reg_rdata not zero after a write");
  endtask

  task automatic read_register(int addr);
    logic [31:0] rdata;
    bit          done;
    int          start_count;
    start_count = accesses;
    port_access(1'b0, addr, 32'd0, rdata, done);
    check(accesses == start_count + 1, $sformatf("read of %h made %0d accesses", addr, accesses - start_count));
    check(rdata === model_read(addr), $sformatf("read %h: %h, expected %h", addr, rdata, model_read(addr)));
  endtask

  task automatic read_all();
    foreach (addresses[i])
      read_register(addresses[i]);
  endtask

  task automatic core_step();
    @(posedge clk_core);
    #0.05;
  endtask

  // Resets
  task automatic pulse_core_reset(real length);
    rst_core_n = 1'b0;
    #(length);
    rst_core_n = 1'b1;
  endtask

  // Scenarios
  task automatic test_every_register();
    foreach (addresses[i]) begin
      write_register(addresses[i], $urandom);
      read_register(addresses[i]);
    end
    read_all();
  endtask

  task automatic test_clamping();
    logic [31:0] control_values[] = '{0, 1, 2, 3839, 3840, 3841, 32'h0001_0005, 32'hFFFF_FFFF};
    logic [31:0] budget_values[] = '{0, 256, 257, 258, 1023, 1024, 1025, 32'h8000_0300};
    logic [31:0] steps_values[] = '{32'h0, 32'hFFFFF, 32'h98A, 32'h00123, 32'h5A09F};
    foreach (control_values[i]) begin
      write_register(16'h0001, control_values[i]);
      read_register(16'h0001);
      check(live_frame_lines == model_read(16'h0001), "live_frame_lines differs from CONTROL");
    end
    foreach (budget_values[i]) begin
      write_register(16'h0003, budget_values[i]);
      read_register(16'h0003);
      check(live.budget == model_read(16'h0003), "live budget differs from BUDGET");
    end
    foreach (steps_values[i]) begin
      write_register(16'h0004, steps_values[i]);
      read_register(16'h0004);
    end
  endtask

  task automatic test_status();
    // Set, read, clear
    wait_core_and_pulse_overrun();
    model[16'h0002] = model[16'h0002] | 1;
    read_register(16'h0002);
    write_register(16'h0002, 32'h1);
    read_register(16'h0002);

    // A set in the cycle of the clear wins
    clear_against_set();
    model[16'h0002] = model[16'h0002] | 1;
    read_register(16'h0002);
    write_register(16'h0002, 32'h1);
    read_register(16'h0002);

    // Reserved guard flag flop and read path
    @(posedge clk_core);
    #0.05;
    status_guard_set = 1'b1;
    core_step();
    status_guard_set = 1'b0;
    model[16'h0002] = model[16'h0002] | 2;
    read_register(16'h0002);
    write_register(16'h0002, 32'h2);
    read_register(16'h0002);
  endtask

  task automatic wait_core_and_pulse_overrun();
    core_step();
    status_overrun_set = 1'b1;
    core_step();
    status_overrun_set = 1'b0;
  endtask

  // Raise the set exactly in the cycle of the write access
  task automatic clear_against_set();
    bit hit = 1'b0;
    fork
      write_register(16'h0002, 32'h1);
      begin
        while (!hit) begin
          @(posedge clk_core);
          #0.05;
          if (break_name == "status" ? u_port.u_req_sync.stage1 && !u_port.req_sync : u_port.access) begin
            status_overrun_set = 1'b1;
            hit = 1'b1;
            core_step();
            status_overrun_set = 1'b0;
          end
        end
      end
    join
  endtask

  task automatic test_snapshot();
    settings_t live_before;
    logic [11:0] gaze;
    // Snapshot in the cycle of a BUDGET write
    write_register(16'h0003, 600);
    live_before = live;
    gaze = 12'($urandom);
    fork
      write_register(16'h0003, 900);
      begin
        bit hit = 1'b0;
        while (!hit) begin
          @(posedge clk_core);
          #0.05;
          if (u_port.access) begin
            if (break_name == "snapshot")
              core_step();
            snap_take = 1'b1;
            snap_tag = 1'b1;
            snap_gaze_x = gaze;
            snap_gaze_y = ~gaze;
            snap_gaze_ring = 4'd9;
            hit = 1'b1;
            core_step();
            snap_take = 1'b0;
          end
        end
      end
    join
    check(snap[1].budget == 11'd600, $sformatf("snapshot budget %0d, expected 600", snap[1].budget));
    check(live.budget == 11'd900, "live budget not updated");
    check(snap[1].gaze_x == gaze && snap[1].gaze_y == ~gaze && snap[1].gaze_ring == 4'd9, "snapshot gaze");
    check(snap[1].row_coef_2 == live_before.row_coef_2 && snap[1].col_coef_4 == live_before.col_coef_4 && snap[1].steps == live_before.steps && snap[1].density == live_before.density && snap[1].frame_lines == live_before.frame_lines, "snapshot settings");

    // The other bank keeps its frame
    core_step();
    snap_take = 1'b1;
    snap_tag = 1'b0;
    core_step();
    snap_take = 1'b0;
    write_register(16'h0003, 700);
    check(snap[0].budget == 11'd900 && snap[1].budget == 11'd600, "snapshot banks not independent");
  endtask

  // Core reset after the access, with the acknowledge on its way
  task automatic test_core_reset_in_flight(int delay);
    logic [31:0] rdata;
    bit          done;
    int          start_count;
    write_register(16'h0001, 100 + delay);
    start_count = accesses;
    fork
      port_access(1'b0, 16'h0001, 32'd0, rdata, done);
      begin
        while (accesses == start_count)
          @(negedge clk_core);
        repeat (delay)
          @(posedge clk_core);
        if (break_name == "hold_reset")
          force u_port.rdata_hold = 32'd0;
        pulse_core_reset(3.0 + delay);
        if (break_name == "hold_reset")
          release u_port.rdata_hold;
      end
    join
    check(accesses == start_count + 1, $sformatf("read with core reset after %0d cycles made %0d accesses", delay, accesses - start_count));
    check(rdata == 32'(100 + delay), $sformatf("read data through core reset: %0d, expected %0d", rdata, 100 + delay));
    wait_core_reset_done();
    model_reset();
    read_register(16'h0001);
  endtask

  // Request raised while the core is in reset, performed once after it
  task automatic test_request_during_core_reset(bit we);
    logic [31:0] rdata;
    bit          done;
    int          start_count;
    write_register(16'h0003, 400);
    rst_core_n = 1'b0;
    repeat (2)
      @(posedge clk_core);
    model_reset();
    start_count = accesses;
    first_free_cycle = -1;
    core_reset_seen = 1'b0;
    fork
      port_access(we, 16'h0003, 555, rdata, done);
      begin
        #(4 * reg_period);
        check(accesses == start_count, "access performed during core reset");
        rst_core_n = 1'b1;
        if (break_name == "reset_access") begin
          while (!core_reset_n)
            @(posedge clk_core);
          #0.05;
          force u_port.u_req_sync.stage2 = 1'b0;
          core_step();
          release u_port.u_req_sync.stage2;
        end
      end
    join
    check(accesses == start_count + 1, $sformatf("pending request made %0d accesses", accesses - start_count));
    // The port takes the reset through one register, so the access follows the release by a cycle
    check(access_cycle == first_free_cycle + 1, $sformatf("access in core cycle %0d, reset ended in cycle %0d", access_cycle, first_free_cycle));
    if (we)
      model_write(16'h0003, 555);
    else
      check(rdata == 32'd1024, $sformatf("read during reset returned %0d, expected the reset value", rdata));
    read_all();
  endtask

  task automatic wait_core_reset_done();
    while (!core_reset_n)
      @(posedge clk_core);
    repeat (2)
      @(posedge clk_core);
  endtask

  // Register-port reset in the middle of an access
  task automatic test_port_reset(int delay, bit we);
    logic [31:0] rdata;
    bit          done;
    int          start_count;
    int          value;
    value = 300 + delay;
    start_count = accesses;
    fork
      port_access(we, 16'h0003, value, rdata, done);
      begin
        repeat (delay)
          @(posedge clk_reg);
        #0.2;
        rst_reg_n = 1'b0;
        reg_req = 1'b0;
        if (break_name == "port_reset")
          force u_port.reg_ack = 1'b1;
        // Shortest reset the interface allows: two own-clock and four clk_core cycles
        #((2 * reg_period > 4 * core_period) ? 2 * reg_period : 4 * core_period);
        check(!reg_ack, "reg_ack high during port reset");
        if (break_name == "port_reset")
          release u_port.reg_ack;
        rst_reg_n = 1'b1;
      end
    join
    check(accesses - start_count <= 1, $sformatf("port reset access made %0d accesses", accesses - start_count));
    if (accesses - start_count == 1 && we)
      model_write(16'h0003, value);

    // Access in the first cycle after the port reset ends
    while (!reg_reset_n)
      @(posedge clk_reg);
    #0.1;
    check(!reg_ack && reg_rdata == 32'd0, "port outputs not cleared by the port reset");
    start_count = accesses;
    read_register(16'h0003);
    check(live.budget == model_read(16'h0003), "datapath setting lost by the port reset");
  endtask

  initial begin
    if (!$value$plusargs("break=%s", break_name))
      break_name = "none";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    model_reset();
    foreach (model[a])
      addresses.push_back(a);
    addresses.push_back(16'h0006);
    addresses.push_back(16'h000F);
    addresses.push_back(16'h0016);
    addresses.push_back(16'h0017);
    addresses.push_back(16'h001E);
    addresses.push_back(16'h0024);
    addresses.push_back(16'h002C);
    addresses.push_back(16'h0030);
    addresses.push_back(16'h0101);
    addresses.push_back(16'hFFFF);

    #(3 * reg_period);
    rst_core_n = 1'b1;
    rst_reg_n = 1'b1;
    while (!reg_reset_n)
      @(posedge clk_reg);
    #0.1;

    // Access in the first cycle after both resets
    if (break_name == "no_ack")
      force u_port.ack_sync = 1'b0;
    read_all();
    if (break_name == "no_ack")
      release u_port.ack_sync;
    test_every_register();
    test_clamping();
    test_status();
    test_snapshot();
    for (int d = 0; d < 4; d++)
      test_core_reset_in_flight(d);
    test_request_during_core_reset(1'b1);
    test_request_during_core_reset(1'b0);
    for (int d = 0; d < 8; d++)
      test_port_reset(d, d % 2 == 0);
    test_every_register();

    $display("reg_port core %.3f ns, reg %.3f ns: %0d checks, %0d accesses, %0d errors", core_period, reg_period, checks, accesses, errors);
    if (errors == 0)
      $display("PASS reg_port");
    else
      $display("FAIL reg_port");
    $finish;
  end

  initial begin
    #2000000;
    $display("FAIL reg_port timeout");
    $finish;
  end

endmodule
