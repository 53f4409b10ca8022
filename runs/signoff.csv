name,figure,value
fpe_encoder,bench_input_stall_cycles,0
fpe_encoder,bench_packed_line_cycles,1016
fpe_encoder,cell_area_um2,11678.4
fpe_encoder,core_area_um2,50563.9
fpe_encoder,die_area_um2,52154.9
fpe_encoder,excepted_endpoints,996
fpe_encoder,exceptions,24
fpe_encoder,hold_slack_ns,0.007196
fpe_encoder,max_delays_ns,0.943
fpe_encoder,period_ns,0.943
fpe_encoder,power_mw,81.1488
fpe_encoder,setup_slack_ns,0.002804
fpe_encoder,synth_cells,55665
fpe_encoder,timed_endpoints,56328
fpe_encoder,wire_length_um,532803
fpe_encoder_eco1,bench_input_stall_cycles,0
fpe_encoder_eco1,bench_packed_line_cycles,1016
fpe_encoder_eco1,cell_area_um2,11682.6
fpe_encoder_eco1,core_area_um2,50563.9
fpe_encoder_eco1,die_area_um2,52154.9
fpe_encoder_eco1,excepted_endpoints,996
fpe_encoder_eco1,exceptions,24
fpe_encoder_eco1,hold_slack_ns,0.006994
fpe_encoder_eco1,max_delays_ns,0.943
fpe_encoder_eco1,period_ns,0.943
fpe_encoder_eco1,power_mw,81.15
fpe_encoder_eco1,setup_slack_ns,0.002697
fpe_encoder_eco1,synth_cells,55829
fpe_encoder_eco1,timed_endpoints,56328
fpe_encoder_eco1,wire_length_um,533096
fpe_encoder_eco2,bench_input_stall_cycles,0
fpe_encoder_eco2,bench_packed_line_cycles,1016
fpe_encoder_eco2,cell_area_um2,11684
fpe_encoder_eco2,core_area_um2,50563.9
fpe_encoder_eco2,die_area_um2,52154.9
fpe_encoder_eco2,excepted_endpoints,998
fpe_encoder_eco2,exceptions,24
fpe_encoder_eco2,hold_slack_ns,0.007616
fpe_encoder_eco2,max_delays_ns,0.943
fpe_encoder_eco2,period_ns,0.943
fpe_encoder_eco2,power_mw,81.1535
fpe_encoder_eco2,setup_slack_ns,0.003448
fpe_encoder_eco2,synth_cells,55735
fpe_encoder_eco2,timed_endpoints,56336
fpe_encoder_eco2,wire_length_um,533228
