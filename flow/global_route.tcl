source flow/common.tcl
source flow/hold_margins.tcl

read_db $run_dir/6_cts.odb
read_corner_libs
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells

set reports $run_dir/reports
set block [ord::get_db_block]

proc timing_line {channel label} {
  set line [format "%-22s setup ss: wns %8.1f ps, tns %10.1f ps   hold ff: wns %7.1f ps, tns %8.1f ps" $label \
    [sta::worst_slack -scene ss -max] [sta::total_negative_slack -scene ss -max] \
    [sta::worst_slack -scene ff -min] [sta::total_negative_slack -scene ff -min]]
  puts $channel $line
  puts $line
}

set timing [open $reports/route_timing.txt w]
set_wire_rc -clock -layer M5
estimate_parasitics -placement
timing_line $timing "after the tree"

# Global route
# With 0.25 on most layers the router kept signals low: M2 38%, M3 25%,
# M4 27%, M5 4.5%, M6 12% and M7 0.2% used, and setup lost 150 ps from the
# placement estimate, since M2 and M3 have two to four times the resistance
# of M5 to M7. M2 to M4 are derated harder to push signals up, M5 and M6
# are opened. M7 keeps its reserve for the bridge tracks.
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment M2 0.60
set_global_routing_layer_adjustment M3 0.50
set_global_routing_layer_adjustment M4 0.40
set_global_routing_layer_adjustment M5-M6 0.10
set_global_routing_layer_adjustment M7 0.30
pin_access
global_route -congestion_iterations 50 -congestion_report_file $reports/route_congestion.rpt -verbose
# Without -allow_congestion the router stops on any overflow left after its
# iterations, so from here on the global routes are clean.
set overflow 0

estimate_parasitics -global_routing
timing_line $timing "global route"

# One repair on global-route parasitics. Electrical repair as after the
# tree: scan_en free, so that its buffer tree is not taken for a constant
# net and left alone, and 10% slew and capacitance margins, so that a net
# at its limit on global-route parasitics does not go over it once routed
# (on run base-5, three nets of 74 to 103 loads were over it after detailed
# routing and the timing ECO, and the split stage's rounds around them did
# not converge). Hold as after the tree: scan_en free for the shift paths,
# margins by path kind, and the HB delay cells allowed.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup
set hold_cells [get_lib_cells */HB*xp67_ASAP7_75t_R]
unset_dont_use $hold_cells
repair_hold_by_kind
set_dont_use $hold_cells
global_route -start_incremental
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $reports/route_congestion_repair.rpt
estimate_parasitics -global_routing
timing_line $timing "global route, repaired"
write_guides $run_dir/7_route.guide
close $timing

# SRAM clock leads on global-route parasitics, and the hold cells that
# repair put straight ahead of SRAM inputs
proc sram_register_pins {inst} {
  set inputs {}
  set outputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} || [[$iterm getMTerm] getName] eq "clk"} continue
    set pin [sta::find_pin [$iterm getName]]
    if {[$iterm isOutputSignal]} {
      lappend outputs $pin
    } else {
      lappend inputs $pin
    }
  }
  set pins {}
  foreach cell [concat [get_fanin -to $inputs -startpoints_only -only_cells] \
                       [get_fanout -from $outputs -endpoints_only -only_cells]] {
    set db_inst [sta::sta_to_db_inst $cell]
    if {$db_inst eq "NULL" || [[$db_inst getMaster] isBlock]} continue
    foreach pin [get_pins -quiet -of_objects $cell -filter "is_register_clock"] {
      lappend pins $pin
    }
  }
  return $pins
}
set channel [open $reports/route_sram_leads.txt w]
sta::worst_slack_cmd max
set inputs 0
set buffered 0
foreach inst [sram_instances] {
  set sums {ss 0.0 ff 0.0}
  set count 0
  foreach pin [sram_register_pins $inst] {
    set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $found clk_core]} continue
    incr count
    foreach corner {ss ff} {
      dict set sums $corner [expr {[dict get $sums $corner] + [dict get $found clk_core $corner]}]
    }
  }
  set clock_pin [sta::find_pin [[$inst findITerm clk] getName]]
  set found [::clock_arrival::at_vertex [lindex [$clock_pin vertices] 0] rise 1]
  set leads {}
  foreach corner {ss ff} {
    lappend leads [expr {([dict get $sums $corner] / $count - [dict get $found clk_core $corner]) * 1e12}]
  }
  set held 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} || ![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "clk"} continue
    incr inputs
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver ne "NULL" && [string match hold* [[$driver getInst] getName]]} {
      incr held
    }
  }
  incr buffered $held
  puts $channel [format "%-50s lead ss %6.1f ps, ff %6.1f ps over %d registers; %d inputs behind a hold cell" \
    [$inst getName] {*}$leads $count $held]
}
puts $channel "SRAM inputs behind a hold cell: $buffered of $inputs"
close $channel
puts [exec cat $reports/route_sram_leads.txt]

# The global routes are stored with the database, and detailed routing reads
# them from there in a session of its own.
write_db $run_dir/7_global_route.odb

