# fpe_encoder, functional mode (ps, fF)
source /opt/signoff/sdc.tcl

# Clocks
create_clock -name clk_core -period 943 [get_ports clk_core]
create_clock -name clk_reg -period 8000 [get_ports clk_reg]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Functional mode: scan shift off and the reset synchronizers in use
set_case_analysis 0 [get_ports scan_en]
# Functional mode: reset synchronizer bypass off
set_case_analysis 0 [get_ports scan_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]
set_load 10 [get_ports {reg_ack reg_rdata* scan_out*}]

# Derates: 5% on cells and nets, 10% on the SRAM, whose only view is typical
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# clk_core: pixel input, west edge
set core_clock [at_mean_arrival clk_core]
set_input_delay {*}$core_clock -max 380 [get_ports {s_axis_tdata* s_axis_tvalid s_axis_tlast s_axis_tuser}]
set_input_delay {*}$core_clock -min 0 [get_ports {s_axis_tdata* s_axis_tvalid s_axis_tlast s_axis_tuser}]
set_output_delay {*}$core_clock -max 380 [get_ports s_axis_tready]
set_output_delay {*}$core_clock -min 0 [get_ports s_axis_tready]

# clk_core: encoded output, east edge
set_input_delay {*}$core_clock -max 425 [get_ports enc_ready]
set_input_delay {*}$core_clock -min 0 [get_ports enc_ready]
set_output_delay {*}$core_clock -max 425 [get_ports {enc_data* enc_valid enc_last}]
set_output_delay {*}$core_clock -min 0 [get_ports {enc_data* enc_valid enc_last}]

# clk_core: gaze port, south edge
set_input_delay {*}$core_clock -max 470 [get_ports gaze_*]
set_input_delay {*}$core_clock -min 0 [get_ports gaze_*]

# clk_core: scan chains 0 to 7. SI and the last flop of each chain stay live
# outside shift, so the scan ports take the budgets of the functional ports.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_clock -max 380 $core_scan_in
set_input_delay {*}$core_clock -min 0 $core_scan_in
set_output_delay {*}$core_clock -max 425 $core_scan_out
set_output_delay {*}$core_clock -min 0 $core_scan_out

# clk_reg: register port, south edge
set reg_clock [at_mean_arrival clk_reg]
set_input_delay {*}$reg_clock -max 3200 [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set_input_delay {*}$reg_clock -min 0 [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set_output_delay {*}$reg_clock -max 3200 [get_ports {reg_ack reg_rdata*}]
set_output_delay {*}$reg_clock -min 0 [get_ports {reg_ack reg_rdata*}]

# clk_reg: scan chain 8
set_input_delay {*}$reg_clock -max 3200 [get_ports {scan_in[8]}]
set_input_delay {*}$reg_clock -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$reg_clock -max 3200 [get_ports {scan_out[8]}]
set_output_delay {*}$reg_clock -min 0 [get_ports {scan_out[8]}]

# Register-port crossings
set request [get_cells {*u_reg_port.req_level}]
set request_sync [get_cells {*u_reg_port.u_req_sync.stage1}]
set request_data [get_cells {*u_reg_port.addr_hold* *u_reg_port.wdata_hold* *u_reg_port.we_hold}]
set acknowledge [get_cells {*u_reg_port.ack_level}]
set acknowledge_sync [get_cells {*u_reg_port.u_ack_sync.stage1}]
set read_data [get_cells {*u_reg_port.rdata_hold*}]
set read_data_out [get_cells {*u_reg_port.reg_rdata*}]
# The request level enters clk_core through a two-flop synchronizer: bound its
# wire to one core period and drop the hold check on the asynchronous edge.
set_max_delay 943 -ignore_clock_latency -from $request -to $request_sync
set_false_path -hold -from $request -to $request_sync
# The acknowledge level returns to clk_reg through a two-flop synchronizer.
set_max_delay 943 -ignore_clock_latency -from $acknowledge -to $acknowledge_sync
set_false_path -hold -from $acknowledge -to $acknowledge_sync
# Address, write data and write enable are held stable from before the request
# until after the acknowledge, so the core reads them only behind the
# synchronized request. They reach every register-file register, so the core
# end is named by its clock. Bound the wire to one core period.
set_max_delay 943 -ignore_clock_latency -from $request_data -to [get_clocks clk_core]
set_false_path -hold -from $request_data -to [get_clocks clk_core]
# Read data are held in clk_core before the acknowledge leaves and are taken
# into reg_rdata only after it has been synchronized. Bound the wire to one
# core period.
set_max_delay 943 -ignore_clock_latency -from $read_data -to $read_data_out
set_false_path -hold -from $read_data -to $read_data_out

# Asynchronous resets
set resets [get_ports {rst_core_n rst_reg_n}]
# Both resets assert asynchronously and are released through their
# synchronizers: bound their wires to one core period, with no hold check.
set_max_delay 943 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets
