source flow/common.tcl

read_db $run_dir/7_route.odb
read_corner_libs
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set reports $run_dir/reports

proc timing_line {channel label} {
  set line [format "%-22s setup ss: wns %8.1f ps, tns %10.1f ps   hold ff: wns %7.1f ps, tns %8.1f ps" $label \
    [sta::worst_slack -scene ss -max] [sta::total_negative_slack -scene ss -max] \
    [sta::worst_slack -scene ff -min] [sta::total_negative_slack -scene ff -min]]
  puts $channel $line
  puts $line
}

# Extracted parasitics of the routed database
foreach corner {ss ff} {
  read_spef -corner $corner $run_dir/7_route.spef
}
set timing [open $reports/eco_timing.txt w]
timing_line $timing "routed, extracted"

# Hold is judged with scan_en free, as in the tree and route stages
unset_case_analysis [get_ports scan_en]
set setup_wns [sta::worst_slack -scene ss -max]
set hold_wns [sta::worst_slack -scene ff -min]
set_case_analysis 0 [get_ports scan_en]
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
puts $timing "slew and capacitance violations: $electrical"

set eco_setup_margin_ps 5
set eco_hold_margin_ps 5
set eco_on [expr {$::env(FLOW_ECO) ne "0"}]
if {!$eco_on || ($setup_wns >= $eco_setup_margin_ps && $hold_wns >= $eco_hold_margin_ps && !$electrical)} {
  puts $timing [expr {$eco_on ? "nothing to repair: the routed database is kept as it is" : "FLOW_ECO=0: the routed database is kept as it is"}]
  close $timing
  write_db $run_dir/7_eco.odb
  file copy -force $run_dir/7_route.spef $run_dir/7_eco.spef
  exit
}

# Cells and their places before the repair
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# Routing settings of the route stage
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment M2 0.60
set_global_routing_layer_adjustment M3 0.50
set_global_routing_layer_adjustment M4 0.40
set_global_routing_layer_adjustment M5-M6 0.10
set_global_routing_layer_adjustment M7 0.30
global_route -start_incremental

# Routed wires can break the slew and capacitance limits that held at
# global route
if {$electrical} {
  repair_design
}

# The flow's extraction is not sign-off's, so setup is repaired to a small
# margin, as hold is.
if {$setup_wns < $eco_setup_margin_ps} {
  repair_timing -setup -setup_margin $eco_setup_margin_ps
}
set hold_cells [get_lib_cells */HB*xp67_ASAP7_75t_R]
unset_dont_use $hold_cells
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $eco_hold_margin_ps
set_case_analysis 0 [get_ports scan_en]
set_dont_use $hold_cells

# Only new and resized cells move: everything else is locked around the
# legalization and set back to PLACED after it.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $before $name]} continue
  if {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Wires of every net whose pins changed or moved are rerouted
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts $timing "eco: [expr {[llength [$block getInsts]] - [dict size $before]}] cells added, [dict size $touched] nets rerouted"
global_route -end_incremental

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

# The router can stop with DRT-1231 (a pin without an access point) on a
# net beside a changed cell whose old wires block it. Then the wires of every
# net within 2 um of a changed cell are destroyed as well, and it runs again.
if {[catch {detailed_route -output_drc $reports/eco_drc.rpt -verbose 1} message]} {
  puts $timing "eco: detailed route stopped ($message), neighbouring nets rerouted"
  set halo [dbu 2.0]
  set areas {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
    set box [$inst getBBox]
    lappend areas [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
  set neighbours 0
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set near 0
    foreach area $areas {
      lassign $area x0 y0 x1 y1
      if {[$box xMax] >= $x0 && [$box xMin] <= $x1 && [$box yMax] >= $y0 && [$box yMin] <= $y1} {
        set near 1
        break
      }
    }
    if {!$near} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [dict exists $touched [$net getName]]} continue
      dict set touched [$net getName] $net
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr neighbours
      }
    }
  }
  puts $timing "eco: wires of $neighbours more nets destroyed"
  detailed_route -output_drc $reports/eco_drc.rpt -verbose 1
}

# Markers left by the router
set markers 0
if {[file exists $reports/eco_drc.rpt]} {
  set channel [open $reports/eco_drc.rpt]
  foreach line [split [read $channel] \n] {
    if {[string match "violation type:*" [string trim $line]]} {
      incr markers
    }
  }
  close $channel
}
if {$markers} {
  write_db $run_dir/7_eco_failed.odb
} else {
  write_db $run_dir/7_eco.odb
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $run_dir/7_eco.spef
foreach corner {ss ff} {
  read_spef -corner $corner $run_dir/7_eco.spef
}
timing_line $timing "after the eco"
puts $timing "slew and capacitance violations: [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]"
puts $timing "router markers: $markers"
close $timing
report_checks -path_delay max -scenes ss -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/eco_setup_paths.txt
report_checks -path_delay min -scenes ff -group_path_count 5 -digits 1 > $reports/eco_hold_paths.txt
if {$markers} {
  error "eco: $markers router markers; the database is 7_eco_failed.odb"
}
