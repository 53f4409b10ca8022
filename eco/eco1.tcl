# ECO 1 on the base layout: the guard clears the registered fit test, so
# every candidate's fit copy is 0 and the last candidate is chosen
for {set bit 6} {$bit <= 15} {incr bit} {
  patch_input bits_left_n $bit [output_net u_rate_controller.bits_left\[$bit\]]
}
for {set bit 0} {$bit <= 7} {incr bit} {
  patch_input blocks_left_n $bit [output_net u_rate_controller.blocks_left\[$bit\]]
}
patch_input fit_any_base 0 [pin_net u_rate_controller.fit_any D]
patch_output fit_any_next 0 u_rate_controller.fit_any D

# The guard's net, named for ECO 2
patch_output guard 0

# ID bit 4 on the read data of address 0, whose decode is read data bit 20
# Read data bits 20, 22, 25, 26 and 30 hold the same decode, and synthesis
# keeps one register of them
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
patch_input rdata_4_base 0 [pin_net u_reg_port.rdata_hold\[4\] D]
patch_output rdata_4 0 u_reg_port.rdata_hold\[4\] D
