// Raw pixels and beat flags delayed to meet the column pass, and the px_ output
module fpe_fovea_delay (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        zone_valid,
  input  logic [59:0] zone_data,
  input  logic        zone_first,
  input  logic        zone_last,
  input  logic        zone_tag,
  input  logic        zone_fovea,
  input  logic [1:0]  zone_keep,

  input  logic        column_valid,
  input  logic [29:0] column_value,

  output logic        px_beat,
  output logic [1:0]  px_keep,
  output logic [59:0] px_data,
  output logic        px_first,
  output logic        px_last,
  output logic        px_tag
);

  // Cycles from zone_ to column_value: five in the row pass, three in the line
  // store and five in the column pass.
  localparam int Depth = 13;

  typedef struct packed {
    logic [59:0] data;
    logic        first;
    logic        last;
    logic        tag;
    logic        fovea;
    logic [1:0]  keep;
  } beat_t;

  // Local reset
  logic reset_local;

  always_ff @(posedge clk) begin
    reset_local <= rst;
  end

  // Delay line
  logic [Depth:0] valid;
  beat_t          beat [Depth + 1];

  assign valid[0] = zone_valid;
  assign beat[0]  = '{data: zone_data, first: zone_first, last: zone_last, tag: zone_tag,
                      fovea: zone_fovea, keep: zone_keep};

  always_ff @(posedge clk) begin
    if (reset_local) begin
      valid[Depth:1] <= '0;
    end else begin
      valid[Depth:1] <= valid[Depth-1:0];
    end
  end

  for (genvar stage = 1; stage <= Depth; stage++) begin : g_stage
    logic stage_clk;

    fpe_clock_gate u_gate (.clk(clk), .enable(valid[stage - 1] | reset_local), .test_enable(scan_en), .gated_clk(stage_clk));

    always_ff @(posedge stage_clk) begin
      beat[stage] <= beat[stage - 1];
    end
  end

  // Output
  logic out_clk;

  fpe_clock_gate u_out_gate (.clk(clk), .enable(valid[Depth] | reset_local), .test_enable(scan_en), .gated_clk(out_clk));

  always_ff @(posedge clk) begin
    if (reset_local) begin
      px_beat <= 1'b0;
    end else begin
      px_beat <= valid[Depth];
    end
  end

  always_ff @(posedge out_clk) begin
    px_keep           <= beat[Depth].keep;
    px_first          <= beat[Depth].first;
    px_last           <= beat[Depth].last;
    px_tag            <= beat[Depth].tag;
    px_data[59:30]    <= beat[Depth].data[59:30];
    px_data[29:0]     <= beat[Depth].fovea ? beat[Depth].data[29:0] : column_value;
  end

  // Checks
  always_ff @(posedge clk) begin
    if (!reset_local) begin
      assert (column_valid == valid[Depth]);
    end
  end

endmodule
