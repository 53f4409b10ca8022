// ECO 2 logic between nets of the ECO 1 layout: the GUARD flag's set and its
// copy in the register file, and ID bit 5. The base already holds the
// sticky bit with its clear and read path, whose set input synthesis had
// tied off. The flops drive QN only, so their states come in inverted.
module eco2_patch (
  input  logic pack_valid_next,
  input  logic guard,
  output logic status_guard_set_next,

  input  logic status_guard_set_n,
  output logic guard_set_next,

  input  logic guard_set_n,
  input  logic reset_local_n,
  input  logic guard_flag_base,
  output logic guard_flag_next,

  input  logic rdata_20_base,
  input  logic rdata_5_base,
  output logic rdata_5
);

  // pack_valid_next is the choice strobe with the reset already applied
  assign status_guard_set_next = pack_valid_next && guard;
  assign guard_set_next = !status_guard_set_n;

  // The base's next state holds the bit and its clear, under the local reset
  assign guard_flag_next = guard_flag_base || (reset_local_n && !guard_set_n);

  // Only ID sets read data bit 20, so that bit is the decode of address 0
  assign rdata_5 = rdata_5_base || rdata_20_base;

endmodule
