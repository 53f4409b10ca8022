// Two-flop level synchronizer, with or without a synchronous reset

module fpe_sync #(
  parameter bit RESET = 1
) (
  input  logic clk,
  input  logic rst,
  input  logic d,
  output logic q
);

  logic stage1;
  logic stage2;

  // rst is unused with RESET = 0, so the level survives a reset of the
  // receiving domain
  if (RESET) begin : g_reset
    always_ff @(posedge clk) begin
      if (rst) begin
        stage1 <= 1'b0;
        stage2 <= 1'b0;
      end else begin
        stage1 <= d;
        stage2 <= stage1;
      end
    end
  end else begin : g_no_reset
    always_ff @(posedge clk) begin
      stage1 <= d;
      stage2 <= stage1;
    end
  end

  assign q = stage2;

endmodule
