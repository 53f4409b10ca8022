# Placed cells by unit, for the layout picture (flow/unit_image.py).
#
# Reads UNIT_DB and writes UNIT_SHAPES: the die, each SRAM with its
# instance name, and each standard cell with its unit. Flops keep their
# unit's instance name through flat synthesis, logic cells do not: a logic
# cell takes the unit that most of its neighbours on signal nets have, over
# a few rounds, so it follows the flops it sits between. Clock-tree cells
# (on clock nets) are the clock's, taps and fill are left out.

read_db $::env(UNIT_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  return [format %.3f [expr {double($value) / $::dbu}]]
}

set units {u_input_port u_row_filter u_line_store u_column_filter u_zone_map u_fovea_delay
           u_block_compressor u_rate_controller u_bit_packer u_line_packer u_reg_file u_reg_port}
set unit_of {}
set cells {}
set srams {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend srams $inst
    continue
  }
  if {[$master getType] ne "CORE"} continue
  set name [string map {\\ ""} [$inst getName]]
  lappend cells $inst
  set clock 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      set clock 1
    }
  }
  if {$clock} {
    dict set unit_of $inst clock
    continue
  }
  set head [lindex [split $name .] 0]
  if {$head in $units} {
    dict set unit_of $inst $head
  }
}

# Neighbours' units, a round at a time
for {set round 0} {$round < 6} {incr round} {
  set added {}
  foreach inst $cells {
    if {[dict exists $unit_of $inst]} continue
    set votes {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ni {SIGNAL}} continue
      if {[llength [$net getITerms]] > 40} continue
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour ne $inst && [dict exists $unit_of $neighbour]} {
          set unit [dict get $unit_of $neighbour]
          if {$unit ne "clock"} {
            dict incr votes $unit
          }
        }
      }
    }
    if {[dict size $votes]} {
      set best [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
      dict set added $inst $best
    }
  }
  if {![dict size $added]} break
  set unit_of [dict merge $unit_of $added]
}

set channel [open $::env(UNIT_SHAPES) w]
set die [$block getDieArea]
puts $channel "die [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]"
foreach inst $srams {
  set box [$inst getBBox]
  puts $channel "sram [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] [string map {\\ ""} [$inst getName]]"
}
set counts {}
foreach inst $cells {
  set unit [expr {[dict exists $unit_of $inst] ? [dict get $unit_of $inst] : "other"}]
  dict incr counts $unit
  set box [$inst getBBox]
  puts $channel "$unit [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]"
}
close $channel
dict for {unit count} $counts {
  puts "unit_shapes: $unit $count cells"
}
