read_db $::env(NETLIST_DB)

# Fill and taps have no logic and no simulation model
write_verilog -remove_cells {FILLER*_ASAP7_75t_* TAPCELL_ASAP7_75t_R} $::env(NETLIST_OUT)
