name,figure,value
fpe_encoder,bench_input_stall_cycles,0
fpe_encoder,bench_packed_line_cycles,1024
fpe_encoder,cell_area_um2,10974.9
fpe_encoder,core_area_um2,50563.9
fpe_encoder,die_area_um2,52154.9
fpe_encoder,excepted_endpoints,936
fpe_encoder,exceptions,24
fpe_encoder,hold_slack_ns,0.002541
fpe_encoder,max_delays_ns,0.943
fpe_encoder,period_ns,0.943
fpe_encoder,power_mw,51.7307
fpe_encoder,setup_slack_ns,0.00507
fpe_encoder,synth_cells,55784
fpe_encoder,timed_endpoints,56314
fpe_encoder,wire_length_um,572247
fpe_encoder_eco1,bench_input_stall_cycles,0
fpe_encoder_eco1,bench_packed_line_cycles,1024
fpe_encoder_eco1,cell_area_um2,10979
fpe_encoder_eco1,core_area_um2,50563.9
fpe_encoder_eco1,die_area_um2,52154.9
fpe_encoder_eco1,excepted_endpoints,936
fpe_encoder_eco1,exceptions,24
fpe_encoder_eco1,hold_slack_ns,0.002541
fpe_encoder_eco1,max_delays_ns,0.943
fpe_encoder_eco1,period_ns,0.943
fpe_encoder_eco1,power_mw,51.7318
fpe_encoder_eco1,setup_slack_ns,0.005041
fpe_encoder_eco1,synth_cells,55615
fpe_encoder_eco1,timed_endpoints,56314
fpe_encoder_eco1,wire_length_um,572495
fpe_encoder_eco2,bench_input_stall_cycles,0
fpe_encoder_eco2,bench_packed_line_cycles,1024
fpe_encoder_eco2,cell_area_um2,10980.4
fpe_encoder_eco2,core_area_um2,50563.9
fpe_encoder_eco2,die_area_um2,52154.9
fpe_encoder_eco2,excepted_endpoints,938
fpe_encoder_eco2,exceptions,24
fpe_encoder_eco2,hold_slack_ns,0.002549
fpe_encoder_eco2,max_delays_ns,0.943
fpe_encoder_eco2,period_ns,0.943
fpe_encoder_eco2,power_mw,51.7345
fpe_encoder_eco2,setup_slack_ns,0.005002
fpe_encoder_eco2,synth_cells,55724
fpe_encoder_eco2,timed_endpoints,56322
fpe_encoder_eco2,wire_length_um,572580
