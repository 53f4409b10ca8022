# Trial on a copy of the base layout: one scan flop on each clock leaf that
# the flops of ECO 2 join, each a copy of its neighbour's register
set has_patch 0
foreach {name beside} {
  trial_rate_controller_set u_rate_controller.status_overrun_set
  trial_reg_file_set        u_reg_file.overrun_set
  trial_reg_file_flag       u_reg_file.overrun
} {
  new_flop $name $beside
  tie_pin $name D [pin_net $beside D]
}
