# ECO 2 on the ECO 1 layout: the GUARD flag. The base keeps the sticky bit
# (u_reg_file.guard) with its clear and read path; its two new flops join the
# clock leaves and chains of the overrun flag's set flops, beside which they
# sit.
new_flop u_rate_controller.status_guard_set u_rate_controller.status_overrun_set
new_flop u_reg_file.guard_set u_reg_file.overrun_set

# Set on a choice under the guard; pack_valid's D is the choice strobe with
# the reset applied
patch_input pack_valid_next 0 [pin_net u_rate_controller.pack_valid D]
patch_input guard 0 [named_net eco1_guard]
patch_output status_guard_set_next 0 u_rate_controller.status_guard_set D
patch_input status_guard_set_n 0 [output_net u_rate_controller.status_guard_set]
patch_output guard_set_next 0 u_reg_file.guard_set D

# The sticky bit's set. The register file's local reset is the one flop
# besides the status set, the flag, the status write and its data bit in the
# overrun flag's fan-in; synthesis may have merged it with an equal register.
set overrun_inputs {u_reg_file.overrun u_reg_file.overrun_set u_reg_file.status_write u_reg_file.write_data[0]}
set reset_local {}
foreach flop [fanin_flops u_reg_file.overrun D] {
  if {[lsearch -exact $overrun_inputs $flop] < 0} {
    lappend reset_local $flop
  }
}
if {[llength $reset_local] != 1} {
  error "eco2: the overrun flag's fan-in holds [llength $reset_local] other flops: $reset_local"
}
patch_input guard_set_n 0 [output_net u_reg_file.guard_set]
patch_input reset_local_n 0 [output_net [lindex $reset_local 0]]
patch_input guard_flag_base 0 [pin_net u_reg_file.guard D]
patch_output guard_flag_next 0 u_reg_file.guard D

# ID bit 5. Read data bits 20, 22, 25, 26 and 30 hold the same decode of
# address 0, and synthesis keeps one register of them.
set id_only {}
foreach bit {20 22 25 26 30} {
  if {![catch {find_inst u_reg_port.rdata_hold\[$bit\]}]} {
    lappend id_only $bit
  }
}
if {![llength $id_only]} {
  error "$eco: no register holds read data bit 20, 22, 25, 26 or 30"
}
patch_input rdata_20_base 0 [pin_net u_reg_port.rdata_hold\[[lindex $id_only 0]\] D]
patch_input rdata_5_base 0 [pin_net u_reg_port.rdata_hold\[5\] D]
patch_output rdata_5 0 u_reg_port.rdata_hold\[5\] D
