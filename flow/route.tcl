source flow/common.tcl

read_db $run_dir/7_global_route.odb
read_corner_libs
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
source $platform_dir/setRC.tcl

set reports $run_dir/reports
set block [ord::get_db_block]
# The global-route stage stops on any overflow, so its database has none
set overflow 0

proc timing_line {channel label} {
  set line [format "%-22s setup ss: wns %8.1f ps, tns %10.1f ps   hold ff: wns %7.1f ps, tns %8.1f ps" $label \
    [sta::worst_slack -scene ss -max] [sta::total_negative_slack -scene ss -max] \
    [sta::worst_slack -scene ff -min] [sta::total_negative_slack -scene ff -min]]
  puts $channel $line
  puts $line
}

set timing [open $reports/route_timing.txt a]
set_routing_layers -signal $signal_layers -clock $clock_layers

# Detailed route
detailed_route -output_drc $reports/route_drc.rpt -drc_report_iter_step 10 -verbose 1

# ASAP7 has no antenna rules, so the check finds nothing; a finding is
# repaired in case the technology LEF gains them.
set antenna_nets [check_antennas -report_file $reports/route_antennas.txt]
if {$antenna_nets} {
  repair_antennas
  detailed_route -output_drc $reports/route_drc.rpt -verbose 1
  set antenna_nets [check_antennas -report_file $reports/route_antennas.txt]
}

# Markers left by the router
set markers 0
if {[file exists $reports/route_drc.rpt]} {
  set channel [open $reports/route_drc.rpt]
  foreach line [split [read $channel] \n] {
    if {[string match "violation type:*" [string trim $line]]} {
      incr markers
    }
  }
  close $channel
}

# Reserved M7 tracks still blocked
set m7_blocked 0
foreach obstruction [$block getObstructions] {
  if {[[[$obstruction getBBox] getTechLayer] getName] eq "M7"} {
    incr m7_blocked
  }
}

# The router's patches are dropped by extraction, so the database is written first
if {$markers || $antenna_nets} {
  write_db $run_dir/7_route_failed.odb
} else {
  write_db $run_dir/7_route.odb
}

# Extraction
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $run_dir/7_route.spef
foreach corner {ss ff} {
  read_spef -corner $corner $run_dir/7_route.spef
}
timing_line $timing "routed, extracted"
close $timing

set channel [open $reports/route_summary.txt w]
puts $channel "global route overflow: $overflow"
puts $channel "router markers: $markers"
puts $channel "antenna violations: $antenna_nets"
puts $channel "reserved M7 obstructions: $m7_blocked"
close $channel
report_wire_length -detailed_route -summary >> $reports/route_summary.txt
puts [exec cat $reports/route_timing.txt $reports/route_summary.txt]
report_checks -path_delay max -scenes ss -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/route_setup_paths.txt
report_checks -path_delay min -scenes ff -group_path_count 5 -digits 1 > $reports/route_hold_paths.txt

if {$markers || $antenna_nets} {
  error "route: $markers router markers and $antenna_nets antenna violations; the database is 7_route_failed.odb"
}
