# expect: from the mean at u_bit_packer.enc_valid_q/CLK
# Six buffers in front of the clock pin of enc_valid's pin register put it far behind the mean arrival.
source flow/common.tcl
read_db $::env(BAD_IN)
read_corner_libs
set register [[ord::get_db_block] findInst u_bit_packer.enc_valid_q]
if {$register eq "NULL"} {
  error "clock_report_port_late: no enc_valid register"
}
for {set i 0} {$i < 6} {incr i} {
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [list [sta::find_pin [[$register findITerm CLK] getName]]] \
    -buffer_name late_clock_$i -net_name late_clock_$i
}
detailed_placement
write_db $::env(BAD_OUT)
