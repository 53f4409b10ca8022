// ECO 1 logic between nets of the base layout: the end-of-line guard on the
// rate controller's fit test, and ID bit 4. The flops of the base drive QN
// only, so their states come in inverted.
module eco1_patch (
  input  logic [15:6] bits_left_n,
  input  logic [7:0]  blocks_left_n,
  input  logic        fit_any_base,
  output logic        fit_any_next,
  output logic        guard,

  input  logic        rdata_20_base,
  input  logic        rdata_4_base,
  output logic        rdata_4
);

  logic [9:0] bits_left_words;
  logic [7:0] blocks_left;

  assign bits_left_words = ~bits_left_n;
  assign blocks_left = ~blocks_left_n;

  // Fewer than 256 + 64 blocks_left bits left, in whole words of 64 bits
  assign guard = {1'b0, bits_left_words} < {3'b0, blocks_left} + 11'd4;
  assign fit_any_next = fit_any_base && !guard;

  // Only ID sets read data bit 20, so that bit is the decode of address 0
  assign rdata_4 = rdata_4_base || rdata_20_base;

endmodule
