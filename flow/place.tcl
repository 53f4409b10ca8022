source flow/common.tcl

read_db $run_dir/3_pdn.odb
read_corner_libs
read_sdc $::env(SDC_FUNC)
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# Global placement
set placement_options [list -timing_driven -density $place_density -pad_left 1 -pad_right 1]
if {$place_routability} {
  lappend placement_options -routability_driven
}
global_placement {*}$placement_options

# Scan chains
source flow/scan_stitch.tcl

# Electrical repair. Case analysis hides the load of scan_en, one pin on every
# flop and clock gate, from repair_design, so it is released while the
# scan-enable tree is built.
estimate_parasitics -placement
buffer_ports
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports scan_en]

# Setup at SS, hold at FF
repair_timing -setup -setup_margin $setup_margin_ps
repair_timing -hold -hold_margin $hold_margin_ps

# Legal placement
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

write_db $run_dir/5_place.odb

source flow/place_reports.tcl
