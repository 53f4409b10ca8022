// Configuration registers, sticky status and the two frame snapshots. A
// write from the register port takes effect in the live registers, and a
// TUSER beat copies the live datapath settings with the sampled gaze into
// the snapshot of its frame tag. The snapshot takes the values from before a
// write in the same cycle.

module fpe_reg_file
  import fpe_pkg::*;
#(
  parameter int NUM_QUANTIZERS = 4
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

  logic write;

  assign write = acc_valid && acc_we;

  // Write clamping
  logic [11:0] frame_lines_write;
  logic [10:0] budget_write;
  logic [4:0][3:0] steps_write;

  always_comb begin
    if (acc_wdata == 32'd0)
      frame_lines_write = 12'd1;
    else if (acc_wdata > 32'(FRAME_LINES_MAX))
      frame_lines_write = 12'(FRAME_LINES_MAX);
    else
      frame_lines_write = acc_wdata[11:0];

    if (acc_wdata < 32'd257)
      budget_write = 11'd257;
    else if (acc_wdata > 32'd1024)
      budget_write = 11'd1024;
    else
      budget_write = acc_wdata[10:0];

    steps_write = '0;
    for (int i = 0; i < STEP_FIELDS; i++) begin
      if (acc_wdata[4*i +: 4] == 4'd0)
        steps_write[i] = 4'd1;
      else if (acc_wdata[4*i +: 4] > 4'd9)
        steps_write[i] = 4'd9;
      else
        steps_write[i] = acc_wdata[4*i +: 4];
    end
  end

  // Control, budget, steps and density bank
  logic [11:0] frame_lines;
  logic [10:0] budget;
  logic [4:0][3:0] steps;
  logic [15:1] density;

  logic control_write;
  logic budget_write_en;
  logic steps_write_en;
  logic density_write;
  logic control_clk;

  assign control_write = write && acc_addr == ADDR_CONTROL;
  assign budget_write_en = write && acc_addr == ADDR_BUDGET;
  assign steps_write_en = write && acc_addr == ADDR_STEPS;
  assign density_write = write && acc_addr == ADDR_DENSITY;

  fpe_clock_gate u_control_gate (
    .clk         (clk),
    .enable      (control_write || budget_write_en || steps_write_en || density_write || rst),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (rst) begin
      frame_lines <= 12'(FRAME_LINES_MAX);
      budget <= 11'd1024;
      density <= 15'd0;
    end else begin
      if (control_write)
        frame_lines <= frame_lines_write;
      if (budget_write_en)
        budget <= budget_write;
      if (density_write)
        density <= acc_wdata[15:1];
    end
  end

  for (genvar i = 0; i < 5; i++) begin : g_steps
    if (i < STEP_FIELDS) begin : g_field
      logic [3:0] step;

      always_ff @(posedge control_clk) begin
        if (rst)
          step <= 4'(2 * i + 1);
        else if (steps_write_en)
          step <= steps_write[i];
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

  logic row_write;
  logic col_write;
  logic row_clk;
  logic col_clk;

  assign row_write = write && acc_addr[15:4] == 12'h001;
  assign col_write = write && acc_addr[15:4] == 12'h002;

  fpe_clock_gate u_row_gate (
    .clk         (clk),
    .enable      (row_write || rst),
    .test_enable (scan_en),
    .gated_clk   (row_clk)
  );

  fpe_clock_gate u_col_gate (
    .clk         (clk),
    .enable      (col_write || rst),
    .test_enable (scan_en),
    .gated_clk   (col_clk)
  );

  always_ff @(posedge row_clk) begin
    if (rst) begin
      row_coef_2 <= ROW_COEF_2_RESET;
      row_coef_4 <= ROW_COEF_4_RESET;
    end else begin
      for (int i = 0; i < 6; i++) begin
        if (acc_addr[3:0] == 4'(i))
          row_coef_2[i] <= acc_wdata[11:0];
        if (acc_addr[3:0] == 4'(8 + i))
          row_coef_4[i] <= acc_wdata[11:0];
      end
    end
  end

  always_ff @(posedge col_clk) begin
    if (rst) begin
      col_coef_2 <= COL_COEF_2_RESET;
      col_coef_4 <= COL_COEF_4_RESET;
    end else begin
      for (int i = 0; i < 4; i++) begin
        if (acc_addr[3:0] == 4'(i))
          col_coef_2[i] <= acc_wdata[11:0];
        if (acc_addr[3:0] == 4'(8 + i))
          col_coef_4[i] <= acc_wdata[11:0];
      end
    end
  end

  // Sticky status, a set in the cycle of a clear wins
  logic overrun;
  logic guard;
  logic status_clear;

  assign status_clear = write && acc_addr == ADDR_STATUS;

  always_ff @(posedge clk) begin
    if (rst) begin
      overrun <= 1'b0;
      guard <= 1'b0;
    end else begin
      overrun <= status_overrun_set || (overrun && !(status_clear && acc_wdata[0]));
      guard <= status_guard_set || (guard && !(status_clear && acc_wdata[1]));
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
