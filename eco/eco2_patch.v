// ECO 2 logic between nets of the ECO 1 layout: the GUARD flag's set, its
// sticky bit with the write-1-to-clear, its read path, and ID bit 5. The
// flops drive QN only, so their states come in inverted.
module eco2_patch (
  input  logic        pack_valid_next,
  input  logic        guard,
  output logic        status_guard_set_next,

  input  logic        status_guard_set_n,
  output logic        guard_set_next,

  input  logic        guard_set_n,
  input  logic        guard_flag_n,
  input  logic        reset_local_n,
  input  logic        status_write_n,
  input  logic        write_data_1_n,
  output logic        guard_flag_next,

  input  logic [15:0] addr_n,
  input  logic        rdata_20_base,
  input  logic        rdata_1_base,
  input  logic        rdata_5_base,
  output logic        rdata_1,
  output logic        rdata_5
);

  logic guard_flag;
  logic address_id;
  logic address_status;

  // pack_valid_next is the choice strobe with the reset already applied
  assign status_guard_set_next = pack_valid_next && guard;
  assign guard_set_next = !status_guard_set_n;

  assign guard_flag = !guard_flag_n;
  assign guard_flag_next = reset_local_n && (!guard_set_n || (guard_flag && !(!status_write_n && !write_data_1_n)));

  // Only ID sets read data bit 20, so that bit is the decode of address 0
  assign address_id = rdata_20_base;
  assign address_status = addr_n == 16'hFFFD;
  assign rdata_1 = rdata_1_base || (address_status && guard_flag);
  assign rdata_5 = rdata_5_base || address_id;

endmodule
