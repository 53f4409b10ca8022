# Floorplan, pin, track and scan checks on the placed or a later database; exits 1 on any FAIL
source flow/settings.tcl

set run_dir $::env(RUN_DIR)
set failures 0

proc result {ok name detail} {
  puts [format "%s %s: %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  if {!$ok} {
    incr ::failures
  }
}

proc microns {dbu} {
  return [expr {double($dbu) / $::dbu_per_micron}]
}

proc must_exist {path} {
  if {![file exists $path]} {
    result 0 inputs "$path is missing"
    exit 1
  }
}

set check_db [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$run_dir/5_place.odb"}]
# The chain order that the database holds: placement's, or the tree stage's
# for a later database
set chain_path [expr {[info exists ::env(CHECK_CHAINS)] ? $::env(CHECK_CHAINS) : "$run_dir/scan_chains.txt"}]
foreach path [list $run_dir/2_floorplan.odb $check_db $chain_path] {
  must_exist $path
}
read_db $check_db
set block [ord::get_db_block]
set dbu_per_micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_width [microns [$core dx]]
set core_height [microns [$core dy]]

# Utilization at the first floorplan
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $run_dir/2_floorplan.odb
set floorplan_block [[$floorplan_db getChip] getBlock]
set used 0.0
foreach inst [$floorplan_block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set floorplan_core [$floorplan_block getCoreArea]
set utilization_pct [expr {100.0 * $used / ([microns [$floorplan_core dx]] * [microns [$floorplan_core dy]])}]
result [expr {abs($utilization_pct - 100 * $utilization) <= 1.0}] utilization \
  [format "%.2f%% at the first floorplan (target %.0f%% +- 1)" $utilization_pct [expr {100 * $utilization}]]
set same_core [expr {[$floorplan_core dx] == [$core dx] && [$floorplan_core dy] == [$core dy]}]
result $same_core core_unchanged [format "core %.3f x %.3f um" $core_width $core_height]

set ratio [expr {$core_width / $core_height}]
result [expr {abs($ratio - $aspect_ratio) <= 0.01}] aspect_ratio [format "%.3f (core %.3f x %.3f um)" $ratio $core_width $core_height]

# SRAM row
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    lappend srams [list [[$inst getBBox] xMin] $inst]
  }
}
set srams [lsort -integer -index 0 $srams]
result [expr {[llength $srams] == 10}] sram_count "[llength $srams] instances of $sram_master"

# Edge of an SRAM that holds its signal pins
proc pin_side {inst} {
  set box [$inst getBBox]
  set sum 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set pin [$iterm getBBox]
    set sum [expr {$sum + ([$pin xMin] + [$pin xMax]) / 2.0}]
    incr count
  }
  set mean [expr {$sum / $count}]
  if {abs($mean - [$box xMin]) < abs($mean - [$box xMax])} {
    return west
  }
  return east
}

set core_top [$core yMax]
set index 0
set channels {}
foreach entry $srams {
  set inst [lindex $entry 1]
  set box [$inst getBBox]
  set name [$inst getName]
  set inside [expr {[$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax] && [$box yMin] >= [$core yMin] && [$box yMax] <= [$core yMax]}]
  set north [expr {[microns [expr {$core_top - [$box yMax]}]] < 0.1}]
  set west_of_pair [expr {$index % 2 == 0}]
  set orient [$inst getOrient]
  set want_orient [expr {$west_of_pair ? "MY" : "R0"}]
  set side [pin_side $inst]
  set want_side [expr {$west_of_pair ? "east" : "west"}]
  set packer [string match $pack_buffer_pattern $name]
  set want_packer [expr {$index >= 6}]
  result [expr {$inside && $north}] sram_row "$name [expr {$inside ? "inside the core" : "outside the core"}], top [format %.3f [microns [$box yMax]]] um against core top [format %.3f [microns $core_top]] um"
  result [expr {$orient eq $want_orient && $side eq $want_side}] sram_orientation "$name $orient, pins on its $side edge (want $want_orient, pins $want_side)"
  result [expr {$packer == $want_packer}] sram_order "$name at position $index is [expr {$packer ? "pack buffer" : "line store"}]"
  if {$west_of_pair} {
    set channel_west [$box xMax]
  } else {
    set width [microns [expr {[$box xMin] - $channel_west}]]
    result [expr {abs($width - $sram_channel) <= 0.2}] sram_channel [format "pair %d channel %.3f um" [expr {$index / 2}] $width]
    lappend channels [list $channel_west [$box xMin] [$box yMin] [$box yMax]]
  }
  incr index
}
set centres [lmap channel $channels {expr {([lindex $channel 0] + [lindex $channel 1]) / 2.0}}]
set steps {}
for {set i 1} {$i < [llength $centres]} {incr i} {
  lappend steps [microns [expr {[lindex $centres $i] - [lindex $centres [expr {$i - 1}]]}]]
}
set uneven [expr {[llength $steps] ? [tcl::mathfunc::max {*}$steps] - [tcl::mathfunc::min {*}$steps] : 1e9}]
result [expr {[llength $steps] == 4 && $uneven <= 0.5}] sram_spacing "pair pitch [lmap step $steps {format %.3f $step}] um"

# Soft blockages over the channels, open at the south mouth
foreach channel $channels {
  lassign $channel x0 x1 y0 y1
  set covered 0
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$blockage isSoft] && [$box xMin] <= $x0 && [$box xMax] >= $x1 && [$box yMax] >= $y1
        && [$box yMin] > $y0 && [microns [expr {[$box yMin] - $y0}]] <= 2 * $channel_mouth} {
      set covered 1
    }
  }
  result $covered channel_blockage [format "channel %.3f-%.3f um" [microns $x0] [microns $x1]]
}

# Pin sides and layers
set sides {s_axis_* west enc_* east gaze_* south reg_* south scan_* south clk_* south rst_* south}
set layers [dict create west $pin_layer_side east $pin_layer_side south $pin_layer_south]
set misplaced {}
set north_pins 0
set checked 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set want ""
  foreach {pattern side} $sides {
    if {[string match $pattern $name]} {
      set want $side
      break
    }
  }
  foreach pin [$bterm getBPins] {
    set box [$pin getBBox]
    set layer [[[lindex [$pin getBoxes] 0] getTechLayer] getName]
    if {[$box yMax] >= [$die yMax]} {
      set side north
      incr north_pins
    } elseif {[$box yMin] <= [$die yMin]} {
      set side south
    } elseif {[$box xMin] <= [$die xMin]} {
      set side west
    } elseif {[$box xMax] >= [$die xMax]} {
      set side east
    } else {
      set side inside
    }
    incr checked
    if {$side ne $want || $layer ne [dict get $layers $want]} {
      lappend misplaced "$name on $side $layer"
    }
  }
}
result [expr {[llength $misplaced] == 0}] pin_sides "$checked pins, misplaced: [expr {[llength $misplaced] ? [lrange $misplaced 0 9] : "none"}]"
result [expr {$north_pins == 0}] pins_north "$north_pins pins on the north edge"

# South edge from west to east: gaze, core clock and reset at the centre, register port, scan
proc pin_span {pattern} {
  set low 1e12
  set high -1e12
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {![string match $pattern [$bterm getName]]} continue
    foreach pin [$bterm getBPins] {
      set box [$pin getBBox]
      set low [expr {min($low, [$box xMin])}]
      set high [expr {max($high, [$box xMax])}]
    }
  }
  return [list $low $high]
}
lassign [pin_span gaze_*] gaze_low gaze_high
lassign [pin_span clk_core] clock_low clock_high
lassign [pin_span rst_core_n] reset_low reset_high
set register_spans [list [pin_span reg_*] [pin_span clk_reg] [pin_span rst_reg_n]]
set register_low [tcl::mathfunc::min {*}[lmap span $register_spans {lindex $span 0}]]
set register_high [tcl::mathfunc::max {*}[lmap span $register_spans {lindex $span 1}]]
lassign [pin_span scan_*] scan_low scan_high
set centre [expr {([$die xMin] + [$die xMax]) / 2.0}]
set centred [expr {abs(($clock_low + $clock_high) / 2.0 - $centre) <= 2 * $dbu_per_micron}]
set ordered [expr {$gaze_high < min($clock_low, $reset_low) && max($clock_high, $reset_high) < $register_low && $register_high < $scan_low}]
result [expr {$centred && $ordered}] pin_order [format "south edge gaze %.1f-%.1f, clk_core %.1f, rst_core_n %.1f, register port %.1f-%.1f, scan %.1f-%.1f um (centre %.1f)" \
  [microns $gaze_low] [microns $gaze_high] [microns $clock_low] [microns $reset_low] \
  [microns $register_low] [microns $register_high] [microns $scan_low] [microns $scan_high] [microns $centre]]

# Routing layers
set tech [ord::get_db_tech]
set top_allowed [[$tech findLayer $top_signal_layer] getRoutingLevel]
set highest 0
foreach range [list $signal_layers $clock_layers] {
  lassign [split $range -] low high
  set highest [expr {max($highest, [[$tech findLayer $high] getRoutingLevel])}]
}
result [expr {$highest <= $top_allowed && [$block getMaxRoutingLayer] <= $top_allowed}] routing_layers \
  "settings signal $signal_layers, clock $clock_layers; database top layer [$block getMaxRoutingLayer]"

# Reserved M7 tracks
set m7 [$tech findLayer M7]
set blocked {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] ne $m7} continue
  dict set blocked [expr {([$box xMin] + [$box xMax]) / 2}] [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
}
set expected 0
set missing {}
set half_width [expr {round($m7_width / 2 * $dbu_per_micron)}]
for {set x [expr {round($m7_offset * $dbu_per_micron)}]} {$x < [$die xMax]} {incr x [expr {round($m7_reserved_pitch * $dbu_per_micron)}]} {
  incr expected
  if {![dict exists $blocked $x]} {
    lappend missing [microns $x]
    continue
  }
  lassign [dict get $blocked $x] x0 x1 y0 y1
  if {$x0 > $x - $half_width || $x1 < $x + $half_width || $y0 > [$core yMin] || $y1 < [$core yMax]} {
    lappend missing [microns $x]
  }
}
set track_pitch [[$block findTrackGrid $m7] getGridPatternX 0]
result [expr {[llength $missing] == 0 && $expected > 0}] m7_reserved \
  "$expected tracks every $m7_reserved_pitch um from $m7_offset um, [llength $missing] not blocked[expr {[llength $missing] ? " (first at [lindex $missing 0] um)" : ""}]"

# Power on M7 only between reserved tracks, one cut wide
set intruding 0
set spacing [expr {round(0.032 * $dbu_per_micron)}]
set pitch [expr {round($m7_reserved_pitch * $dbu_per_micron)}]
set offset [expr {round($m7_offset * $dbu_per_micron)}]
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set shapes {}
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL" || $via eq ""} {
          set via [$box getBlockVia]
        }
        foreach via_box [$via getBoxes] {
          if {[$via_box getTechLayer] eq $m7} {
            set centre_x [expr {([$box xMin] + [$box xMax]) / 2}]
            lappend shapes [list [expr {$centre_x + [$via_box xMin]}] [expr {$centre_x + [$via_box xMax]}]]
          }
        }
      } elseif {[$box getTechLayer] eq $m7} {
        lappend shapes [list [$box xMin] [$box xMax]]
      }
      foreach shape $shapes {
        lassign $shape x0 x1
        set track [expr {$offset + round(double($x0 - $offset) / $pitch) * $pitch}]
        foreach reserved [list [expr {$track - $pitch}] $track [expr {$track + $pitch}]] {
          if {$x0 < $reserved + $half_width + $spacing && $x1 > $reserved - $half_width - $spacing} {
            incr intruding
          }
        }
      }
    }
  }
}
result [expr {$intruding == 0}] m7_power "$intruding supply shapes on M7 within spacing of a reserved track"

# Taps in every row, no cell farther than the kit's 30 um
set taps {}
foreach inst [$block getInsts] {
  if {[string match TAPCELL* [[$inst getMaster] getName]]} {
    dict lappend taps [[$inst getBBox] yMin] [[$inst getBBox] xMin]
  }
}
set far 0
set limit [expr {30 * $dbu_per_micron}]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
  set box [$inst getBBox]
  set centre [expr {([$box xMin] + [$box xMax]) / 2}]
  set nearest 1e12
  if {[dict exists $taps [$box yMin]]} {
    foreach x [dict get $taps [$box yMin]] {
      set nearest [expr {min($nearest, abs($x - $centre))}]
    }
  }
  if {$nearest > $limit} {
    incr far
  }
}
result [expr {$far == 0}] taps "$far cells farther than 30 um from a tap in their row"

# Scan chains, traced through the netlist
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 50 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} break
    set input ""
    foreach candidate {CLK A} {
      set iterm [$driver findITerm $candidate]
      if {$iterm ne "NULL" && $iterm ne ""} {
        set input $iterm
        break
      }
    }
    if {$input eq ""} break
    set net [$input getNet]
  }
  return unknown
}

set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict set scan_flops [$inst getName] 0
  }
}

# Follows QN to the next SI or scan output, through the buffers and hold delay cells that repair adds
proc next_in_chain {net} {
  set queue [list $net]
  set flops {}
  set ports {}
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI"} {
        lappend flops $inst
      } elseif {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        lappend queue [[$inst findITerm Y] getNet]
      }
    }
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend ports [$bterm getName]
      }
    }
  }
  if {[llength $flops]} {
    return [list flop $flops]
  }
  if {[llength $ports] == 1} {
    return [list port [lindex $ports 0]]
  }
  return [list end {}]
}

set chain_file [open $chain_path]
set listed {}
set current -1
while {[gets $chain_file line] >= 0} {
  if {[regexp {^chain (\d+) (\S+)} $line -> current clock]} {
    dict set listed $current clock $clock
    dict set listed $current flops {}
  } elseif {[regexp {^  (\S+)} $line -> name] && $current >= 0} {
    dict with listed $current {
      lappend flops $name
    }
  }
}
close $chain_file

set core_lengths {}
set reg_chains 0
set core_chains 0
for {set index 0} {$index <= $scan_reg_chain} {incr index} {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set traced {}
  set ending ""
  set problem ""
  lassign [next_in_chain $net] kind found
  while {$kind eq "flop"} {
    if {[llength $found] != 1} {
      set problem "[llength $found] flops share one scan input"
      break
    }
    set inst [lindex $found 0]
    if {[llength $traced] > [dict size $scan_flops]} {
      set problem "loop"
      break
    }
    lappend traced $inst
    lassign [next_in_chain [[$inst findITerm QN] getNet]] kind found
  }
  if {$problem eq "" && !($kind eq "port" && $found eq "scan_out\[$index\]")} {
    set problem "does not reach scan_out\[$index\]"
  }
  set domains {}
  foreach inst $traced {
    dict incr scan_flops [$inst getName]
    dict incr domains [clock_root $inst]
  }
  set names [lmap inst $traced {$inst getName}]
  set last [lindex $names end]
  set domain [expr {[dict size $domains] == 1 ? [lindex [dict keys $domains] 0] : $domains}]
  set want_domain [expr {$index == $scan_reg_chain ? "clk_reg" : "clk_core"}]
  if {$domain eq "clk_reg"} { incr reg_chains }
  if {$domain eq "clk_core"} { incr core_chains; lappend core_lengths [llength $traced] }
  set matches_file [expr {[dict exists $listed $index] && [dict get $listed $index flops] eq $names}]
  result [expr {$problem eq "" && $domain eq $want_domain && $matches_file && [llength $traced] > 0}] scan_chain_$index \
    "[llength $traced] flops in $domain[expr {$problem ne "" ? ", $problem" : ""}][expr {$matches_file ? "" : ", differs from [file tail $chain_path]"}]"
  result [expr {$last ne "" && ![string match $sync_first_stage $last]}] scan_end_$index "ends on $last"
}
result [expr {$core_chains == $scan_core_chains && $reg_chains == 1}] scan_domains "$core_chains chains in clk_core, $reg_chains in clk_reg"
set spread [expr {[llength $core_lengths] ? [tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths] : -1}]
result [expr {$spread >= 0 && $spread <= 1}] scan_balance "clk_core chain lengths $core_lengths"
set unchained 0
set repeated 0
dict for {name count} $scan_flops {
  if {$count == 0} { incr unchained }
  if {$count > 1} { incr repeated }
}
result [expr {$unchained == 0 && $repeated == 0 && [dict size $scan_flops] > 0}] scan_coverage \
  "[dict size $scan_flops] scan flops, $unchained in no chain, $repeated in more than one"

puts "[expr {$failures ? "FAILED" : "PASSED"}]: $failures failing checks"
exit [expr {$failures ? 1 : 0}]
