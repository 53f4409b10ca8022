// Configuration registers, sticky status and the two frame snapshots. A
// register-port write is staged for a cycle with its decoded target and its
// clamp compares, then lands in the live registers. A TUSER beat copies the
// live datapath settings with the sampled gaze into the snapshot of its frame
// tag, and a write that lands in the same cycle is not in the snapshot.

module fpe_reg_file
  import fpe_pkg::*;
#(
  parameter int NUM_QUANTIZERS = 2
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,

  input  logic                 acc_valid,
  input  logic                 acc_we,
  input  logic [15:0]          acc_addr,
  input  logic [31:0]          acc_wdata,
  output logic [31:0]          acc_rdata,

  output settings_t            live,
  output settings_t [1:0]      snap,
  output logic [11:0]          live_frame_lines,

  input  logic                 snap_take,
  input  logic                 snap_tag,
  input  logic [11:0]          snap_gaze_x,
  input  logic [11:0]          snap_gaze_y,
  input  logic [3:0]           snap_gaze_ring,

  input  logic                 status_overrun_set,
  input  logic                 status_guard_set
);

  localparam int STEP_FIELDS = NUM_QUANTIZERS - 1;
  localparam logic [31:0] ID_VALUE = 32'h4650_0100 | 32'(NUM_QUANTIZERS);

  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_CONTROL = 16'h0001;
  localparam logic [15:0] ADDR_STATUS = 16'h0002;
  localparam logic [15:0] ADDR_BUDGET = 16'h0003;
  localparam logic [15:0] ADDR_STEPS = 16'h0004;
  localparam logic [15:0] ADDR_DENSITY = 16'h0005;
  localparam logic [15:0] ADDR_ROW_COEF_2 = 16'h0010;
  localparam logic [15:0] ADDR_ROW_COEF_4 = 16'h0018;
  localparam logic [15:0] ADDR_COL_COEF_2 = 16'h0020;
  localparam logic [15:0] ADDR_COL_COEF_4 = 16'h0028;

  localparam logic [5:0][11:0] ROW_COEF_2_RESET = {12'hFF0, 12'd48, 12'd480, 12'd480, 12'd48, 12'hFF0};
  localparam logic [5:0][11:0] ROW_COEF_4_RESET = {12'd64, 12'd160, 12'd288, 12'd288, 12'd160, 12'd64};
  localparam logic [3:0][11:0] COL_COEF_2_RESET = {12'd256, 12'd512, 12'd256, 12'd0};
  localparam logic [3:0][11:0] COL_COEF_4_RESET = {12'd192, 12'd320, 12'd320, 12'd192};

  // Local reset
  logic reset_local;

  always_ff @(posedge clk) begin
    reset_local <= rst;
  end

  // Write stage
  // A write is registered with its decoded target and clamp compares, and
  // lands a cycle after the access. The register port performs no access
  // until a cycle after the core reset is released, so a write after a reset
  // lands when reset_local is already low. The write-data registers
  // keep their state through a reset, so their gate enable sees the reset
  // only through the register port's registered copy in acc_valid. The status
  // sets are delayed by the same cycle, so a set in the access cycle of a
  // clear still wins.
  logic write;

  assign write = acc_valid && acc_we;

  logic        control_write;
  logic        budget_write;
  logic        steps_write;
  logic        density_write;
  logic        status_write;
  logic        row_write;
  logic        col_write;
  logic [5:0]  row_2_write;
  logic [5:0]  row_4_write;
  logic [3:0]  col_2_write;
  logic [3:0]  col_4_write;
  logic [19:0] write_data;
  logic        lines_zero;
  logic        lines_over;
  logic        budget_under;
  logic        budget_over;
  logic [4:0]  step_zero;
  logic [4:0]  step_over;
  logic        overrun_set;
  logic        guard_set;
  logic        stage_clk;

  always_ff @(posedge clk) begin
    control_write <= write && acc_addr == ADDR_CONTROL;
    budget_write  <= write && acc_addr == ADDR_BUDGET;
    steps_write   <= write && acc_addr == ADDR_STEPS;
    density_write <= write && acc_addr == ADDR_DENSITY;
    status_write  <= write && acc_addr == ADDR_STATUS;
    row_write     <= write && acc_addr[15:4] == 12'h001 && acc_addr[2:0] < 3'd6;
    col_write     <= write && acc_addr[15:4] == 12'h002 && acc_addr[2] == 1'b0;
    for (int i = 0; i < 6; i++) begin
      row_2_write[i] <= write && acc_addr == ADDR_ROW_COEF_2 + 16'(i);
      row_4_write[i] <= write && acc_addr == ADDR_ROW_COEF_4 + 16'(i);
    end
    for (int i = 0; i < 4; i++) begin
      col_2_write[i] <= write && acc_addr == ADDR_COL_COEF_2 + 16'(i);
      col_4_write[i] <= write && acc_addr == ADDR_COL_COEF_4 + 16'(i);
    end
    overrun_set <= status_overrun_set;
    guard_set   <= status_guard_set;
  end

  fpe_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (write),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    write_data   <= acc_wdata[19:0];
    lines_zero   <= acc_wdata == 32'd0;
    lines_over   <= acc_wdata > 32'(FRAME_LINES_MAX);
    budget_under <= acc_wdata < 32'd257;
    budget_over  <= acc_wdata > 32'd1024;
    for (int i = 0; i < 5; i++) begin
      step_zero[i] <= acc_wdata[4*i +: 4] == 4'd0;
      step_over[i] <= acc_wdata[4*i +: 4] > 4'd9;
    end
  end

  // Write clamping
  logic [11:0] frame_lines_write;
  logic [10:0] budget_value;
  logic [4:0][3:0] steps_write_value;

  always_comb begin
    if (lines_zero)
      frame_lines_write = 12'd1;
    else if (lines_over)
      frame_lines_write = 12'(FRAME_LINES_MAX);
    else
      frame_lines_write = write_data[11:0];

    if (budget_under)
      budget_value = 11'd257;
    else if (budget_over)
      budget_value = 11'd1024;
    else
      budget_value = write_data[10:0];

    steps_write_value = '0;
    for (int i = 0; i < STEP_FIELDS; i++) begin
      if (step_zero[i])
        steps_write_value[i] = 4'd1;
      else if (step_over[i])
        steps_write_value[i] = 4'd9;
      else
        steps_write_value[i] = write_data[4*i +: 4];
    end
  end

  // Control, budget, steps and density bank
  logic [11:0] frame_lines;
  logic [10:0] budget;
  logic [4:0][3:0] steps;
  logic [15:1] density;
  logic control_clk;

  fpe_clock_gate u_control_gate (
    .clk         (clk),
    .enable      (control_write || budget_write || steps_write || density_write || reset_local),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (reset_local) begin
      frame_lines <= 12'(FRAME_LINES_MAX);
      budget <= 11'd1024;
      density <= 15'd0;
    end else begin
      if (control_write)
        frame_lines <= frame_lines_write;
      if (budget_write)
        budget <= budget_value;
      if (density_write)
        density <= write_data[15:1];
    end
  end

  for (genvar i = 0; i < 5; i++) begin : g_steps
    if (i < STEP_FIELDS) begin : g_field
      logic [3:0] step;

      always_ff @(posedge control_clk) begin
        if (reset_local)
          step <= 4'(2 * i + 1);
        else if (steps_write)
          step <= steps_write_value[i];
      end

      assign steps[i] = step;
    end else begin : g_none
      assign steps[i] = 4'd0;
    end
  end

  // Coefficient banks
  logic [5:0][11:0] row_coef_2;
  logic [5:0][11:0] row_coef_4;
  logic [3:0][11:0] col_coef_2;
  logic [3:0][11:0] col_coef_4;

  logic row_clk;
  logic col_clk;

  fpe_clock_gate u_row_gate (
    .clk         (clk),
    .enable      (row_write || reset_local),
    .test_enable (scan_en),
    .gated_clk   (row_clk)
  );

  fpe_clock_gate u_col_gate (
    .clk         (clk),
    .enable      (col_write || reset_local),
    .test_enable (scan_en),
    .gated_clk   (col_clk)
  );

  always_ff @(posedge row_clk) begin
    if (reset_local) begin
      row_coef_2 <= ROW_COEF_2_RESET;
      row_coef_4 <= ROW_COEF_4_RESET;
    end else begin
      for (int i = 0; i < 6; i++) begin
        if (row_2_write[i])
          row_coef_2[i] <= write_data[11:0];
        if (row_4_write[i])
          row_coef_4[i] <= write_data[11:0];
      end
    end
  end

  always_ff @(posedge col_clk) begin
    if (reset_local) begin
      col_coef_2 <= COL_COEF_2_RESET;
      col_coef_4 <= COL_COEF_4_RESET;
    end else begin
      for (int i = 0; i < 4; i++) begin
        if (col_2_write[i])
          col_coef_2[i] <= write_data[11:0];
        if (col_4_write[i])
          col_coef_4[i] <= write_data[11:0];
      end
    end
  end

  // Sticky status, a set in the cycle of a clear wins
  logic overrun;
  logic guard;

  always_ff @(posedge clk) begin
    if (reset_local) begin
      overrun <= 1'b0;
      guard <= 1'b0;
    end else begin
      overrun <= overrun_set || (overrun && !(status_write && write_data[0]));
      guard <= guard_set || (guard && !(status_write && write_data[1]));
    end
  end

  // Live settings
  always_comb begin
    live = '0;
    live.frame_lines = frame_lines;
    live.density = density;
    live.row_coef_2 = row_coef_2;
    live.row_coef_4 = row_coef_4;
    live.col_coef_2 = col_coef_2;
    live.col_coef_4 = col_coef_4;
    live.budget = budget;
    live.steps = steps;
  end

  assign live_frame_lines = frame_lines;

  // Frame snapshots
  settings_t snap_value;

  always_comb begin
    snap_value = live;
    snap_value.gaze_x = snap_gaze_x;
    snap_value.gaze_y = snap_gaze_y;
    snap_value.gaze_ring = snap_gaze_ring;
  end

  for (genvar k = 0; k < 2; k++) begin : g_snap
    logic      snap_clk;
    settings_t bank;

    fpe_clock_gate u_snap_gate (
      .clk         (clk),
      .enable      (snap_take && snap_tag == 1'(k)),
      .test_enable (scan_en),
      .gated_clk   (snap_clk)
    );

    always_ff @(posedge snap_clk) begin
      bank <= snap_value;
    end

    assign snap[k] = bank;
  end

  // Read mux
  always_comb begin
    acc_rdata = 32'd0;
    case (acc_addr)
      ADDR_ID:
        acc_rdata = ID_VALUE;
      ADDR_CONTROL:
        acc_rdata = 32'(frame_lines);
      ADDR_STATUS:
        acc_rdata = {30'd0, guard, overrun};
      ADDR_BUDGET:
        acc_rdata = 32'(budget);
      ADDR_STEPS:
        acc_rdata = 32'(steps);
      ADDR_DENSITY:
        acc_rdata = {16'd0, density, 1'b0};
      default: begin
        if (acc_addr[15:4] == 12'h001 && acc_addr[2:0] < 3'd6)
          acc_rdata = 32'(acc_addr[3] ? row_coef_4[acc_addr[2:0]] : row_coef_2[acc_addr[2:0]]);
        if (acc_addr[15:4] == 12'h002 && acc_addr[2] == 1'b0)
          acc_rdata = 32'(acc_addr[3] ? col_coef_4[acc_addr[1:0]] : col_coef_2[acc_addr[1:0]]);
      end
    endcase
  end

endmodule
