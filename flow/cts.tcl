source flow/common.tcl

read_db $run_dir/5_place.odb
read_corner_libs
read_sdc $::env(SDC_FUNC)
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# The platform estimates clock wires at 51 ohm/um, nearly three times M5, on
# which the tree is routed.
set_wire_rc -clock -layer M5

set reports $run_dir/reports
set block [ord::get_db_block]

proc timing_line {channel label} {
  set line [format "%-22s setup ss: wns %8.1f ps, tns %10.1f ps   hold ff: wns %7.1f ps, tns %8.1f ps" $label \
    [sta::worst_slack -scene ss -max] [sta::total_negative_slack -scene ss -max] \
    [sta::worst_slack -scene ff -min] [sta::total_negative_slack -scene ff -min]]
  puts $channel $line
  puts $line
}

set timing [open $reports/cts_timing.txt w]
estimate_parasitics -placement
timing_line $timing "placed, ideal clocks"

proc pin_location {iterm} {
  set box [$iterm getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Clock gate clones
# A gate with hundreds of registers spread over 100 to 200 um got a subtree
# three or four buffers deep, so its clock pin led its registers by 130 to
# 200 ps and subtree latencies differed by 60 ps. Each gate is cloned so that
# every copy drives one compact cluster of its registers (at most 32 within
# 60 um, split at the median along the longer side), and every subtree has
# the same two levels. The copies share the enable, test enable and clock
# nets of the original.
set clone_sinks 32
set clone_span 60.0

proc sink_clusters {sinks max_sinks max_span} {
  set xs {}
  set ys {}
  foreach sink $sinks {
    lappend xs [lindex $sink 1]
    lappend ys [lindex $sink 2]
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $sinks] <= $max_sinks && $width + $height <= $max_span} {
    return [list $sinks]
  }
  set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [sink_clusters [lrange $sorted 0 [expr {$half - 1}]] $max_sinks $max_span] \
                 [sink_clusters [lrange $sorted $half end] $max_sinks $max_span]]
}

set gate_count 0
set clone_count 0
foreach gate [$block getInsts] {
  set master [$gate getMaster]
  if {![string match ICG* [$master getName]]} continue
  incr gate_count
  set gated_net [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$gated_net getITerms] {
    if {![$iterm isInputSignal]} continue
    lappend sinks [list $iterm {*}[pin_location $iterm]]
  }
  if {[llength $sinks] < 2} continue
  set clusters [sink_clusters $sinks $clone_sinks $clone_span]
  if {[llength $clusters] < 2} continue

  # The original keeps the cluster nearest to it
  lassign [$gate getLocation] gate_x gate_y
  set gate_x [microns $gate_x]
  set gate_y [microns $gate_y]
  set centres {}
  set nearest 0
  set nearest_distance 1e30
  foreach cluster $clusters {
    set sum_x 0.0
    set sum_y 0.0
    foreach sink $cluster {
      set sum_x [expr {$sum_x + [lindex $sink 1]}]
      set sum_y [expr {$sum_y + [lindex $sink 2]}]
    }
    set centre [list [expr {$sum_x / [llength $cluster]}] [expr {$sum_y / [llength $cluster]}]]
    set distance [expr {abs([lindex $centre 0] - $gate_x) + abs([lindex $centre 1] - $gate_y)}]
    if {$distance < $nearest_distance} {
      set nearest [llength $centres]
      set nearest_distance $distance
    }
    lappend centres $centre
  }

  set copy 0
  foreach cluster $clusters centre $centres {
    if {$copy == $nearest} {
      incr copy
      continue
    }
    set clone [odb::dbInst_create $block $master [$gate getName]_clone$copy]
    set clone_net [odb::dbNet_create $block [$gated_net getName]_clone$copy]
    $clone_net setSigType CLOCK
    foreach pin {CLK ENA SE} {
      [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    [$clone findITerm GCLK] connect $clone_net
    foreach sink $cluster {
      set iterm [lindex $sink 0]
      $iterm disconnect
      $iterm connect $clone_net
    }
    lassign $centre x y
    $clone setLocation [dbu $x] [dbu $y]
    $clone setPlacementStatus PLACED
    incr clone_count
    incr copy
  }
}
puts "cts: $clone_count clones of $gate_count clock gates"

# Legal positions for the clones, and buffers on the enable and test-enable
# nets that now reach them all. The case analysis on scan_en hides the test
# enables from repair_design, as in placement.
detailed_placement
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports scan_en]
detailed_placement
estimate_parasitics -placement
timing_line $timing "gates cloned"

# SRAM clock pins
# The tree builder gives macros a tree of their own, which clocked SRAMs far
# ahead of their registers. Take them off the clock for the build and hang
# them on the register tree afterwards.
set sram_clock_nets {}
foreach inst [sram_instances] {
  set iterm [$inst findITerm clk]
  dict set sram_clock_nets [$inst getName] [$iterm getNet]
  $iterm disconnect
}

# Clock trees
# The builder finds no layout for its LVT dummy loads (CTS-0118), so it
# balances without them.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx12_ASAP7_75t_L \
  -sink_clustering_enable -sink_clustering_size $clone_sinks -sink_clustering_max_diameter $clone_span \
  -repair_clock_nets -dont_use_dummy_load
report_cts -out_file $reports/cts_builder.txt

# Long tree nets
# The builder ends its H-tree once a region holds 15 sinks or fewer and
# drives them from one buffer as a star. On run base-8 a second-level buffer
# of the free registers' tree drove 11 leaf buffers over 114 by 40 um; on
# global-route parasitics, which follow the detours around the crowded band
# under the SRAMs, its far leaves (the encoded-output port registers at the
# east edge) came 45 ps later than on the placement estimate, the register
# arrivals spread over 61 ps at FF against 25 after the tree, and the port
# registers' hold missed by 39 ps. Wire delay also scales less than cell
# delay from FF to SS, which left such branches early at SS on run base-7.
# Each tree net (a buffer driving clock buffers or gates only) gets a
# repeater for every cluster of two or more sinks that lie farther than
# tree_net_reach from its driver, at the cluster's centre, so that the long
# wire carries one pin's load. The leaf balance below levels the extra stage.
set tree_net_reach $::env(TREE_NET_REACH)
set repeater_count 0
set split_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
  set sinks {}
  set tree_net 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [$iterm getInst]
    set master [$master getMaster]
    if {[$master isBlock] || ![regexp {^(BUF|ICG)} [$master getName]]} {
      set tree_net 0
      break
    }
    lappend sinks $iterm
  }
  if {$tree_net && [llength $sinks] >= 2} {
    lappend split_nets [list $net $driver $sinks]
  }
}
foreach entry $split_nets {
  lassign $entry net driver sinks
  lassign [pin_location $driver] driver_x driver_y
  set far {}
  foreach iterm $sinks {
    lassign [pin_location $iterm] x y
    if {abs($x - $driver_x) + abs($y - $driver_y) > $tree_net_reach} {
      lappend far [list $iterm $x $y]
    }
  }
  if {[llength $far] < 2} continue
  foreach cluster [sink_clusters $far 8 $tree_net_reach] {
    if {[llength $cluster] < 2} continue
    set sum_x 0.0
    set sum_y 0.0
    foreach sink $cluster {
      set sum_x [expr {$sum_x + [lindex $sink 1]}]
      set sum_y [expr {$sum_y + [lindex $sink 2]}]
    }
    set name clkbuf_reach_$repeater_count
    set repeater [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12_ASAP7_75t_L] $name]
    $repeater setLocation [dbu [expr {$sum_x / [llength $cluster]}]] [dbu [expr {$sum_y / [llength $cluster]}]]
    $repeater setPlacementStatus PLACED
    set far_net [odb::dbNet_create $block clknet_reach_$repeater_count]
    $far_net setSigType CLOCK
    [$repeater findITerm A] connect $net
    [$repeater findITerm Y] connect $far_net
    foreach sink $cluster {
      set iterm [lindex $sink 0]
      $iterm disconnect
      $iterm connect $far_net
    }
    incr repeater_count
  }
}
detailed_placement
puts "cts: $repeater_count repeaters on [llength $split_nets] tree nets, for sinks beyond $tree_net_reach um"

# Clock arrival at a pin: {corner picoseconds} for its rising edge
proc rise_arrival {pin clock} {
  sta::worst_slack_cmd max
  set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $found $clock]} {
    return {}
  }
  return [dict map {corner seconds} [dict get $found $clock] {expr {$seconds * 1e12}}]
}

# Buffered nets of a clock, root first, without the gated branches
proc tree_nets {root_net} {
  set nets [list $root_net]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      set master [[$iterm getInst] getMaster]
      if {![$iterm isInputSignal] || ![string match BUF* [$master getName]]} continue
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $nets
}

# Clock pins of the registers that feed an SRAM or take its read data
proc sram_registers {inst} {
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
  set cells [concat [get_fanin -to $inputs -startpoints_only -only_cells] \
                    [get_fanout -from $outputs -endpoints_only -only_cells]]
  set pins {}
  foreach cell $cells {
    set db_inst [sta::sta_to_db_inst $cell]
    if {$db_inst eq "NULL" || [[$db_inst getMaster] isBlock]} continue
    foreach pin [get_pins -quiet -of_objects $cell -filter "is_register_clock"] {
      lappend pins $pin
    }
  }
  return $pins
}

# A new buffer between a pin and its net, left for detailed placement to legalize
proc buffer_pin {iterm master_name name x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  $buffer setLocation [dbu $x] [dbu $y]
  $buffer setPlacementStatus PLACED
  set input_net [$iterm getNet]
  set output_net [odb::dbNet_create $block ${name}_net]
  $output_net setSigType CLOCK
  $iterm disconnect
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm Y] connect $output_net
  $iterm connect $output_net
  return $buffer
}

# SRAMs onto the register tree, about 60 ps ahead of their registers at FF,
# where the SRAM inputs' 50 ps hold is decided; at SS the lead is about
# 100 ps, which the SRAM inputs' setup affords. Each SRAM gets two buffers:
# a driver beside its clock pin, and a feed buffer at the sink of a tree net
# nearest the SRAM, which drives the wire to the driver. The feed buffer
# keeps the long wire off the upper tree nets (hung there, up to 60 um of it
# made the subtrees below them 20 ps late); the driver takes the pin's load
# off the wire, whose delay does not scale with the corner. With one buffer
# and the lead set at SS, run base-3 ended with leads of 42.6 to 102.2 ps at
# SS and -4.6 to 50.5 ps at FF. A feed wire gets repeaters every 60 um, and
# other SRAMs' feeds are no candidates (from the level-4 nets within 120 um,
# the two westmost SRAMs got 3 and 9 ps at FF). Up to five tree nets with a
# sink within 250 um are tried, and the best lead at FF is kept; delay
# buffers at the pin take off what is left over 8 ps.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set sram_lead_ps 60.0
set sram_lead_corner ff
set buffer_delay_ps 40.0
# Farthest sink of a tree net that may feed an SRAM (um)
set feed_reach_um 250.0
# A feed wire longer than this gets BUFx8 repeaters along it (um)
set feed_span_um 60.0

# Repeaters along an L from the feed buffer's output to the driver (first
# east-west in the logic strip, then north along the channel), evenly spaced
proc place_repeaters {driver name x0 y0 x1 y1} {
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set count [expr {int(ceil($length / $::feed_span_um)) - 1}]
  set repeaters {}
  for {set i 1} {$i <= $count} {incr i} {
    set step [expr {$length * $i / ($count + 1)}]
    if {$step <= abs($x1 - $x0)} {
      set x [expr {$x0 + ($x1 >= $x0 ? $step : -$step)}]
      set y $y0
    } else {
      set x $x1
      set y [expr {$y0 + ($y1 >= $y0 ? 1 : -1) * ($step - abs($x1 - $x0))}]
    }
    lappend repeaters [buffer_pin [$driver findITerm A] BUFx8_ASAP7_75t_L ${name}_repeater$i $x $y]
  }
  return $repeaters
}

proc remove_repeaters {driver repeaters} {
  if {![llength $repeaters]} return
  set input [$driver findITerm A]
  set feed_net [[[lindex $repeaters 0] findITerm A] getNet]
  $input disconnect
  foreach repeater $repeaters {
    set net [[$repeater findITerm Y] getNet]
    odb::dbInst_destroy $repeater
    odb::dbNet_destroy $net
  }
  $input connect $feed_net
}
set sram_report {}
dict for {name old_net} $sram_clock_nets {
  set clock [$old_net getName]
  if {![llength [get_clocks -quiet $clock]]} {
    error "cts: $name is clocked by $clock, which is no clock port"
  }
  set inst [$block findInst $name]
  set iterm [$inst findITerm clk]
  lassign [pin_location $iterm] sram_x sram_y

  set arrivals {ss {} ff {}}
  foreach pin [sram_registers $inst] {
    set arrival [rise_arrival $pin $clock]
    foreach corner {ss ff} {
      if {[dict exists $arrival $corner]} {
        dict lappend arrivals $corner [dict get $arrival $corner]
      }
    }
  }
  if {![llength [dict get $arrivals $sram_lead_corner]]} {
    error "cts: no clocked register reaches $name"
  }
  set register_mean [dict map {corner values} $arrivals {expr {[tcl::mathop::+ {*}$values] / [llength $values]}}]

  # Every tree net with a sink within reach of the SRAM pin, and the arrival
  # at that sink. The upper levels are needed: from the level-3 nets next to
  # the SRAMs, the lead at FF came to 33 to 39 ps.
  set candidates {}
  set sink_locations {}
  set distances {}
  foreach net [lrange [tree_nets $old_net] 1 end] {
    set nearest ""
    set distance 1e30
    foreach sink [$net getITerms] {
      if {![$sink isInputSignal]} continue
      lassign [pin_location $sink] x y
      if {abs($x - $sram_x) + abs($y - $sram_y) < $distance} {
        set distance [expr {abs($x - $sram_x) + abs($y - $sram_y)}]
        set nearest $sink
      }
    }
    # Another SRAM's feed is no candidate: its lead is already set
    if {$nearest eq "" || $distance > $feed_reach_um || [string match *_u_ram_clock* [$net getName]]} continue
    set arrival [rise_arrival [sta::find_pin [$nearest getName]] $clock]
    if {[dict exists $arrival $sram_lead_corner]} {
      dict set candidates $net [dict get $arrival $sram_lead_corner]
      dict set sink_locations $net [pin_location $nearest]
      dict set distances $net $distance
    }
  }
  if {![dict size $candidates]} {
    error "cts: no net of the $clock tree reaches $name"
  }

  # Each trial corrects the estimate of the feed buffer, its wire and the
  # driver
  $iterm connect $old_net
  set buffer_name [string map {. _ \\ {} \[ _ \] _} $name]_clock
  set buffer [buffer_pin $iterm BUFx8_ASAP7_75t_L $buffer_name $sram_x $sram_y]
  set driver [buffer_pin $iterm BUFx4_ASAP7_75t_L ${buffer_name}_driver $sram_x $sram_y]
  set buffer_input [$buffer findITerm A]
  set repeaters {}
  set mean [dict get $register_mean $sram_lead_corner]
  set target [expr {$mean - $sram_lead_ps}]
  set best ""
  set best_lead 0.0
  for {set trial 0} {$trial < 5 && [dict size $candidates]} {incr trial} {
    # Nearer nets first where arrivals are alike: 0.1 ps for each um
    set net ""
    dict for {candidate arrival} $candidates {
      set cost [expr {abs($arrival + $buffer_delay_ps - $target) + 0.1 * [dict get $distances $candidate]}]
      if {$net eq "" || $cost < $net_cost} {
        set net $candidate
        set net_arrival $arrival
        set net_cost $cost
      }
    }
    set candidates [dict remove $candidates $net]
    $buffer_input disconnect
    $buffer_input connect $net
    lassign [dict get $sink_locations $net] x y
    $buffer setLocation [dbu $x] [dbu $y]
    remove_repeaters $driver $repeaters
    set repeaters [place_repeaters $driver $buffer_name $x $y $sram_x $sram_y]
    estimate_parasitics -placement
    set sram_arrival [dict get [rise_arrival [sta::find_pin [$iterm getName]] $clock] $sram_lead_corner]
    set lead [expr {$mean - $sram_arrival}]
    set buffer_delay_ps [expr {$sram_arrival - $net_arrival}]
    if {$best eq "" || abs($lead - $sram_lead_ps) < abs($best_lead - $sram_lead_ps)} {
      set best $net
      set best_lead $lead
    }
    if {abs($lead - $sram_lead_ps) <= 8.0} break
  }
  $buffer_input disconnect
  $buffer_input connect $best
  lassign [dict get $sink_locations $best] x y
  $buffer setLocation [dbu $x] [dbu $y]
  remove_repeaters $driver $repeaters
  set repeaters [place_repeaters $driver $buffer_name $x $y $sram_x $sram_y]
  estimate_parasitics -placement
  set lead $best_lead

  set added 0
  while {$lead > $sram_lead_ps + 8.0 && $added < 3} {
    incr added
    buffer_pin $iterm BUFx4_ASAP7_75t_L ${buffer_name}_skew$added $sram_x $sram_y
    estimate_parasitics -placement
    set lead [expr {$mean - [dict get [rise_arrival [sta::find_pin [$iterm getName]] $clock] $sram_lead_corner]}]
  }
  set sram_arrival [rise_arrival [sta::find_pin [$iterm getName]] $clock]
  lappend sram_report [format "%-44s %-9s lead ff %5.1f ps, ss %5.1f ps over %4d registers (mean ff %.1f ps, ss %.1f ps), from %s, %d skew buffers" \
    $name $clock [expr {[dict get $register_mean ff] - [dict get $sram_arrival ff]}] \
    [expr {[dict get $register_mean ss] - [dict get $sram_arrival ss]}] [llength [dict get $arrivals ff]] \
    [dict get $register_mean ff] [dict get $register_mean ss] [$best getName] $added]
  puts "cts: [lindex $sram_report end], [llength $repeaters] repeaters"
}

# Leaf balancing
# The builder leaves the top tree six to eight buffers deep over the clone
# gates, about 20 ps a level, and their arrivals spread over 70 ps around a
# tight middle. Each group of registers below one clock gate, or below one
# leaf buffer of the free registers, that is early against the 90th
# percentile gets delay buffers at its input, one for each 22 ps, rounded.
# Groups are only ever delayed, so the rounds cannot swing back and forth.
# BUFx3 in LVT is the finest step in the kit at SS; RVT BUFx4 took 40 ps
# and overshot. The tree is legalized first, since moved buffers and SRAM
# feeds shift the arrivals.
detailed_placement
set delay_buffer BUFx3_ASAP7_75t_L
set delay_step_ps 22.0

proc net_driver {net} {
  set driver [$net getFirstOutput]
  return [expr {$driver eq "NULL" ? "" : [$driver getInst]}]
}

# True where a net feeds registers only, no further buffer or gate
proc drives_registers_only {net} {
  foreach sink [$net getITerms] {
    if {![$sink isInputSignal]} continue
    set master [[$sink getInst] getMaster]
    if {[$master isBlock] || [regexp {^(BUF|ICG|INV)} [$master getName]]} {
      return 0
    }
  }
  return 1
}

# The input pin of the clock gate above a register, else of its leaf buffer.
# A buffer that also feeds other buffers is no leaf: delaying its input would
# delay every subtree below it, so such a register is delayed at its own pin.
proc group_input {iterm} {
  set leaf [net_driver [$iterm getNet]]
  set driver $leaf
  while {$driver ne "" && [string match BUF* [[$driver getMaster] getName]]} {
    set driver [net_driver [[$driver findITerm A] getNet]]
  }
  if {$driver ne "" && [string match ICG* [[$driver getMaster] getName]]} {
    return [$driver findITerm CLK]
  }
  if {$leaf ne "" && [string match BUF* [[$leaf getMaster] getName]]} {
    if {[drives_registers_only [$iterm getNet]]} {
      return [$leaf findITerm A]
    }
    return $iterm
  }
  return ""
}

set delay_buffers 0
set balance_target ""
for {set round 1} {$round <= 5} {incr round} {
  estimate_parasitics -placement
  lassign [::clock_arrival::measure clk_core] name pins means
  set groups {}
  set all_arrivals {}
  dict for {pin corners} $pins {
    set arrival [expr {[dict get $corners ss] * 1e12}]
    lappend all_arrivals $arrival
    set input [group_input [sta::sta_to_db_pin $pin]]
    if {$input ne ""} {
      dict lappend groups $input $arrival
    }
  }
  set sorted [lsort -real $all_arrivals]
  if {$balance_target eq ""} {
    set balance_target [lindex $sorted [expr {[llength $sorted] * 9 / 10}]]
  }
  puts [format "cts: balancing round %d, clk_core at ss from %.1f to %.1f ps, target %.1f ps" \
    $round [lindex $sorted 0] [lindex $sorted end] $balance_target]
  if {$round == 5} break

  set added 0
  dict for {input arrivals} $groups {
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set steps [expr {round(($balance_target - $mean) / $delay_step_ps)}]
    lassign [pin_location $input] x y
    set name [string map {. _ \\ {} \[ _ \] _ / _} [[$input getInst] getName]]_delay$round
    for {set step 1} {$step <= $steps} {incr step} {
      buffer_pin $input $delay_buffer ${name}_$step $x $y
      incr added
    }
  }
  incr delay_buffers $added
  puts "cts: balancing round $round added $added delay buffers"
  if {!$added} break
}

# Legal tree, held in place
# The clock gates and clock buffers stay FIRM through timing repair, so that
# legalizing the repair buffers cannot move them and undo the balance.
detailed_placement
set clock_cells {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set inst [$driver getInst]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus FIRM
    lappend clock_cells $inst
  }
}
estimate_parasitics -placement
lassign [::clock_arrival::measure clk_core] name pins means
set arrivals {}
dict for {pin corners} $pins {
  lappend arrivals [expr {[dict get $corners ss] * 1e12}]
}
puts [format "cts: legal tree, clk_core at ss from %.1f to %.1f ps; %d clock cells held" \
  [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] [llength $clock_cells]]

# The tree, written for the repair session (flow/cts_repair.tcl). In this
# session, repair_design after the scan chains were ordered stopped with a
# segmentation fault (in dbNetwork::net, from RepairDesign::repairDriver); in
# a session of its own on the written database it ran. A change to the
# repair also starts from here, without building the tree again.
close $timing
set channel [open $reports/cts_sram.txt w]
foreach line $sram_report {
  puts $channel $line
}
close $channel
write_db $run_dir/6_tree.odb
