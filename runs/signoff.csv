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
