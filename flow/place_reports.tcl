set reports $run_dir/reports

# Timing: setup at SS, hold at FF, ideal clocks
set channel [open $reports/place_timing.txt w]
puts $channel [format "setup ss: worst slack %.1f ps, tns %.1f ps" \
  [sta::worst_slack -scene ss -max] [sta::total_negative_slack -scene ss -max]]
puts $channel [format "hold ff: worst slack %.1f ps, tns %.1f ps" \
  [sta::worst_slack -scene ff -min] [sta::total_negative_slack -scene ff -min]]
puts $channel [format "hold ss: worst slack %.1f ps" [sta::worst_slack -scene ss -min]]
close $channel
puts [exec cat $reports/place_timing.txt]
report_checks -path_delay max -scenes ss -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/place_setup_paths.txt
report_checks -path_delay min -scenes ff -group_path_count 5 -digits 1 > $reports/place_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.txt

# Cells, flavours and utilization
set block [ord::get_db_block]
set kinds {}
set flavours {}
set cell_count 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    dict incr kinds macros
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  set name [$master getName]
  if {[string match TAPCELL* $name]} {
    dict incr kinds taps
    continue
  }
  incr cell_count
  dict incr flavours [lindex [split $name _] end]
  if {[string match ICG* $name]} {
    dict incr kinds clock_gates
  } elseif {[$master isSequential]} {
    dict incr kinds flops
  } else {
    dict incr kinds logic
  }
}
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set slvt [expr {[dict exists $flavours SL] ? [dict get $flavours SL] : 0}]
set channel [open $reports/place_cells.txt w]
puts $channel "cells by kind: $kinds"
puts $channel "cells by flavour (standard cells without taps): $flavours"
puts $channel [format "SLVT share: %.1f%% of %d cells (limit %.0f%%)" [expr {100.0 * $slvt / $cell_count}] $cell_count [expr {100 * $slvt_max_share}]]
puts $channel [format "core %.3f x %.3f um, die %.3f x %.3f um" [microns [$core dx]] [microns [$core dy]] \
  [microns [[$block getDieArea] dx]] [microns [[$block getDieArea] dy]]]
puts $channel [format "utilization %.1f%% (cells, taps and SRAMs over the core), standard cells %.0f um2" \
  [expr {100.0 * ($cell_area + $macro_area) / $core_area}] $cell_area]
close $channel
puts [exec cat $reports/place_cells.txt]

# Congestion estimate from global routing, not saved
if {$::env(PLACE_CONGESTION)} {
  set_global_routing_layer_adjustment $signal_layers 0.25
  set_routing_layers -signal $signal_layers -clock $clock_layers
  global_route -allow_congestion -congestion_iterations 10 -verbose \
    -congestion_report_file $reports/place_congestion.rpt
}

# Picture of the placement
set channel [open $reports/place_shapes.txt w]
proc shape {channel kind box} {
  puts $channel [format "%s %.3f %.3f %.3f %.3f" $kind [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}
shape $channel die [$block getDieArea]
foreach blockage [$block getBlockages] {
  shape $channel blockage [$blockage getBBox]
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    set kind macro
  } elseif {[string match TAPCELL* $name]} {
    set kind tap
  } elseif {[string match ICG* $name]} {
    set kind clock_gate
  } elseif {[$master isSequential]} {
    set kind flop
  } elseif {[string match BUF* $name] || [string match HB* $name]} {
    set kind buffer
  } else {
    set kind logic
  }
  shape $channel $kind [$inst getBBox]
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach pin [$bterm getBPins] {
    shape $channel pin [$pin getBBox]
  }
}
close $channel
exec python3 flow/place_image.py $reports/place_shapes.txt $run_dir/5_place.png
