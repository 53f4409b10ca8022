source flow/common.tcl

# Timing ECO on the routed database by threshold-flavour swaps only.
#
# An R, L and SL cell of one function and size share their layout: the same
# outline, pins and obstructions; only the threshold implant differs. A swap
# moves no cell and changes no wire, so the routed wires and their extraction
# stay valid and no detailed routing is run again (here a detailed route
# after inserting cells went over the whole die, and had done 10% of its
# first pass after 30 minutes).
#
# The stage runs as sessions, ECO_STEP naming each:
#   extract  extraction of the routed wires with the platform's via
#            resistances, in a session whose database is not written
#   balance  both corners: clk_core leaf drivers (and the cells above them)
#            swapped to balance the tree to the skew limit
#   ss       SS alone: setup, hold and slew at SS
#   ff       FF alone: hold and slew at FF
#   report   SS alone, then FF alone: the figures after the ECO
# Setup and hold are judged one corner a session, as sign-off judges them:
# the SDC refers port delays to the register nearest the mean clock arrival,
# and with two corners loaded that register is chosen for both at once.
# Hold is judged with scan_en free, so that shift paths are held too.

set step $::env(ECO_STEP)
set reports $run_dir/reports
set block ""

set eco_setup_margin_ps 5
set eco_hold_margin_ps 5
set skew_target_ps 27.0
# A hold swap at FF is taken only on a cell with this much setup slack at SS
set ss_setup_reserve_ps 15

proc read_one_corner {corner} {
  source $::platform_dir/liberty_suppressions.tcl
  define_corners $corner
  set kit [string toupper $corner]
  foreach vt {RVT LVT SLVT} {
    foreach lib [cell_libs $vt $kit] {
      read_liberty -corner $corner $lib
    }
  }
  read_liberty -corner $corner $::sram_lib
}

proc load {db corners} {
  global block run_dir
  read_db $run_dir/$db
  if {[llength $corners] == 2} {
    read_corner_libs
  } else {
    read_one_corner $corners
  }
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FUNC)
  set block [ord::get_db_block]
}

proc read_parasitics {corners} {
  foreach corner $corners {
    read_spef -corner $corner $::run_dir/7_eco.spef
  }
}

# In the repair sessions scan_en stays free throughout: a change of case
# analysis times the whole design again, so it is made only for the reports.
# Setup with scan_en free adds the scan inputs' short paths to func's.
proc hold_free {script} {
  return [uplevel 1 $script]
}
proc scan_en_free {} {
  unset_case_analysis [get_ports scan_en]
}

proc electrical_count {} {
  return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
}

proc timing_line {label corner} {
  set_case_analysis 0 [get_ports scan_en]
  set setup [sta::worst_slack -scene $corner -max]
  set tns [sta::total_negative_slack -scene $corner -max]
  set hold_func [sta::worst_slack -scene $corner -min]
  unset_case_analysis [get_ports scan_en]
  set hold [sta::worst_slack -scene $corner -min]
  set line [format "%-24s %s: setup %7.1f ps (tns %8.1f), hold %6.1f ps (scan_en 0: %6.1f), slew+cap violations %d" \
    $label $corner $setup $tns $hold $hold_func [electrical_count]]
  set channel [open $::reports/eco_timing.txt a]
  puts $channel $line
  close $channel
  puts $line
}

proc note {line} {
  set channel [open $::reports/eco_timing.txt a]
  puts $channel $line
  close $channel
  puts $line
}

# Threshold flavours
set swaps {}
proc swap {inst vt} {
  set master [[$inst getMaster] getName]
  if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master -> base old] || $old eq $vt} {
    return 0
  }
  set new [[ord::get_db] findMaster ${base}$vt]
  if {$new eq "NULL"} {
    return 0
  }
  if {[$new getWidth] != [[$inst getMaster] getWidth] || [$new getHeight] != [[$inst getMaster] getHeight]} {
    error "eco: $master and ${base}$vt differ in outline"
  }
  $inst swapMaster $new
  lappend ::swaps [list [$inst getName] $master ${base}$vt]
  return 1
}
proc flavour {inst} {
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> vt]} {
    return $vt
  }
  return ""
}
proc faster {inst} {
  switch -- [flavour $inst] {
    R { return [swap $inst L] }
    L { return [swap $inst SL] }
  }
  return 0
}
proc slower {inst} {
  switch -- [flavour $inst] {
    SL { return [swap $inst L] }
    L { return [swap $inst R] }
  }
  return 0
}
proc undo {inst master} {
  set old [[$inst getMaster] getName]
  $inst swapMaster [[ord::get_db] findMaster $master]
  lappend ::swaps [list [$inst getName] $old $master]
}

proc driver_inst {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return ""
  }
  set driver [$net getFirstOutput]
  return [expr {$driver eq "NULL" ? "" : [$driver getInst]}]
}
proc clock_input {inst} {
  foreach pin {A CLK} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL"} {
      return $iterm
    }
  }
  return ""
}
proc inst_of_pin {pin} {
  set name [get_full_name $pin]
  set slash [string last / $name]
  if {$slash < 0} {
    return ""
  }
  set inst [$::block findInst [string range $name 0 [expr {$slash - 1}]]]
  return [expr {$inst eq "NULL" ? "" : $inst}]
}
proc clock_cell {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}
# Data cells of a path, never a cell that drives a clock net or a macro
proc path_cells {path_end} {
  set cells {}
  foreach pin [[$path_end path] pins] {
    set inst [inst_of_pin $pin]
    if {$inst eq "" || [lsearch -exact $cells $inst] >= 0} continue
    if {[[$inst getMaster] isBlock] || [clock_cell $inst]} continue
    lappend cells $inst
  }
  return $cells
}
proc path_work {ends} {
  set work {}
  foreach end $ends {
    lappend work [list [get_full_name [[$end path] pin]] [path_cells $end]]
  }
  return $work
}
# Worst slack of the paths through a cell's outputs (ps)
proc output_slack {inst min_max} {
  set worst 1e30
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
    if {$pin eq ""} continue
    set slack [get_property $pin slack_$min_max]
    if {[string is double -strict $slack]} {
      set worst [expr {min($worst, $slack)}]
    }
  }
  return $worst
}
proc endpoint_slack {name min_max} {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports $name]
  }
  return [get_property $pin slack_$min_max]
}

# Setup: each missing endpoint's worst path, its cells one step faster in
# path order until the endpoint meets the margin; a swap that takes hold
# through the cell under the margin is undone.
proc repair_setup {margin hold_margin} {
  set count 0
  for {set pass 1} {$pass <= 4} {incr pass} {
    set ends [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
      -slack_max [expr {$margin - 0.001}] -sort_by_slack]
    if {![llength $ends]} break
    # Path ends die with the first swap, so their cells are listed first
    set work [path_work $ends]
    set changed 0
    foreach item $work {
      lassign $item endpoint cells
      foreach inst $cells {
        if {[endpoint_slack $endpoint max] >= $margin} break
        set master [[$inst getMaster] getName]
        if {![faster $inst]} continue
        if {[hold_free {output_slack $inst min}] < $hold_margin} {
          undo $inst $master
          continue
        }
        incr changed
      }
    }
    note "  setup pass $pass: [llength $work] endpoints under the margin, $changed swaps"
    incr count $changed
    if {!$changed} break
  }
  return $count
}

# Hold, with scan_en free: each missing endpoint's worst path, its cells one
# step slower while setup through the cell keeps its margin (and, where
# given, while the cell had the reserve of setup slack at SS).
proc repair_hold {margin setup_margin {ss_slack {}} {reserve 0}} {
  set count 0
  set stuck {}
  for {set pass 1} {$pass <= 4} {incr pass} {
    set ends [find_timing_paths -path_delay min -group_path_count 2000 -endpoint_path_count 1 \
      -slack_max [expr {$margin - 0.001}] -sort_by_slack]
    set work [path_work $ends]
    set changed 0
    set stuck {}
    foreach item $work {
      lassign $item endpoint cells
      foreach inst $cells {
        if {[endpoint_slack $endpoint min] >= $margin} break
        if {$ss_slack ne ""} {
          if {![dict exists $ss_slack [$inst getName]] || [dict get $ss_slack [$inst getName]] < $reserve} continue
        }
        set master [[$inst getMaster] getName]
        if {![slower $inst]} continue
        if {[output_slack $inst max] < $setup_margin} {
          undo $inst $master
          continue
        }
        incr changed
      }
      if {[endpoint_slack $endpoint min] < $margin} {
        lappend stuck [format "%s %.1f ps" $endpoint [endpoint_slack $endpoint min]]
      }
    }
    note "  hold pass $pass: [llength $work] endpoints under the margin, $changed swaps"
    incr count $changed
    if {!$changed} break
  }
  return [list $count $stuck]
}

# Slew: the driver of each pin over its limit one step faster, while hold
# through it keeps its margin
proc slew_drivers {file} {
  report_check_types -max_slew -violators > $file
  set drivers {}
  set channel [open $file]
  foreach line [split [read $channel] \n] {
    if {![string match "*VIOLATED*" $line]} continue
    set pin [get_pins -quiet [lindex $line 0]]
    if {$pin eq ""} continue
    set iterm [sta::sta_to_db_pin $pin]
    set driver [expr {[$iterm isOutputSignal] ? [$iterm getInst] : [driver_inst $iterm]}]
    if {$driver ne "" && [lsearch -exact $drivers $driver] < 0} {
      lappend drivers $driver
    }
  }
  close $channel
  return $drivers
}
proc repair_slew {hold_margin file} {
  set count 0
  for {set pass 1} {$pass <= 3} {incr pass} {
    set changed 0
    foreach inst [slew_drivers $file] {
      set master [[$inst getMaster] getName]
      if {![faster $inst]} continue
      if {[hold_free {output_slack $inst min}] < $hold_margin} {
        undo $inst $master
        continue
      }
      incr changed
    }
    incr count $changed
    if {!$changed} break
  }
  return $count
}

proc write_swaps {file} {
  set channel [open $file w]
  foreach swap $::swaps {
    puts $channel [join $swap " "]
  }
  close $channel
}

# Clock balance
# Each register's clock arrival, grouped by the cell that drives its clock
# pin. A group later than the median by more than the band at either corner
# gets a faster driver, an earlier one a slower driver; where the driver has
# no flavour left that way, the nearest cell above it that can move is
# swapped, as long as no register below that cell lies beyond the band on
# the other side of the median. On run base-7 the latest groups at SS were line-packer queue
# branches whose buffers were SL already, behind an R clock gate and two L
# delay buffers, which a one-level search never reached. Once no
# group can move and the spread is still over the target, the groups earlier
# than the latest arrival less the target are slowed down instead. On run
# base-4 the latest leaf driver was SL already and its parent fed groups on
# both sides, which left 31.0 ps at FF.
proc clock_groups {} {
  lassign [::clock_arrival::measure clk_core] name pins means
  set groups [dict create]
  set arrivals [dict create ss {} ff {}]
  dict for {pin corners} $pins {
    set driver [driver_inst [sta::sta_to_db_pin $pin]]
    foreach corner {ss ff} {
      set arrival [expr {[dict get $corners $corner] * 1e12}]
      dict lappend arrivals $corner $arrival
      if {$driver ne ""} {
        dict set groups $driver $corner [concat [expr {[dict exists $groups $driver $corner] ? [dict get $groups $driver $corner] : {}}] $arrival]
      }
    }
  }
  foreach corner {ss ff} {
    dict set arrivals $corner [lsort -real [dict get $arrivals $corner]]
  }
  return [list $groups $arrivals]
}

# A clock cell moves one way only, so that no group swings back and forth
set clock_moves [dict create]

# A slower clock cell keeps the register clock pins that it drives within the
# clock slew limit of 60 ps at TT, which the session, with SS and FF loaded,
# cannot time. On run base-7 a leaf driver slowed from L to R gave 63 to 66 ps
# at TT on its registers (81 to 83 ps at SS), and over every register clock
# pin there the TT slew was at most 0.88 of the SS slew, so 68 ps at SS stays
# under 60 at TT. A pin already over it may not get worse. Inputs of other
# clock cells are not held to it.
set eco_clock_slew_ss_ps 68.0

proc clock_slew {inst} {
  set worst 0.0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
      if {![$load isInputSignal] || [regexp {^(BUF|INV|ICG|HB)} [[[$load getInst] getMaster] getName]]} continue
      set slew [get_property [sta::find_pin "[[$load getInst] getName]/[[$load getMTerm] getName]"] slew_max]
      set worst [expr {max($worst, $slew)}]
    }
  }
  return $worst
}

proc balance_move {inst move} {
  if {$move eq "faster"} {
    return [faster $inst]
  }
  set master [[$inst getMaster] getName]
  set before [clock_slew $inst]
  if {![slower $inst]} {
    return 0
  }
  set after [clock_slew $inst]
  if {$after > $::eco_clock_slew_ss_ps && $after > $before} {
    undo $inst $master
    note [format "  %s kept at %s: slower would give %.1f ps of clock slew at ss" [$inst getName] $master $after]
    return 0
  }
  return 1
}
proc reverses {inst move} {
  return [expr {[dict exists $::clock_moves $inst] && [dict get $::clock_moves $inst] ne $move}]
}

proc balance_clock {target} {
  set count 0
  set band [expr {$target / 2.0 - 3.0}]
  set early_only 0
  for {set round 1} {$round <= 8} {incr round} {
    lassign [clock_groups] groups arrivals
    set spread 0
    set line "clock balance round $round:"
    foreach corner {ss ff} {
      set list [dict get $arrivals $corner]
      set low($corner) [lindex $list 0]
      set high($corner) [lindex $list end]
      set median($corner) [lindex $list [expr {[llength $list] / 2}]]
      set spread [expr {max($spread, $high($corner) - $low($corner))}]
      append line [format " %s %.1f to %.1f ps (%.1f), median %.1f;" $corner $low($corner) $high($corner) \
        [expr {$high($corner) - $low($corner)}] $median($corner)]
    }
    note $line
    if {$spread <= $target} break
    set above [dict create]
    dict for {driver corners} $groups {
      set cell $driver
      for {set level 0} {$level < 12} {incr level} {
        set input [clock_input $cell]
        if {$input eq ""} break
        set cell [driver_inst $input]
        if {$cell eq ""} break
        dict lappend above $cell $corners
      }
    }
    set moved [dict create]
    set changed 0
    dict for {driver corners} $groups {
      set late 0
      set early 0
      set below_median 1
      foreach corner {ss ff} {
        set list [dict get $corners $corner]
        if {$early_only} {
          if {[tcl::mathfunc::min {*}$list] < $high($corner) - $target} { set early 1 }
          if {[tcl::mathfunc::max {*}$list] >= $median($corner)} { set below_median 0 }
          continue
        }
        if {[tcl::mathfunc::max {*}$list] > $median($corner) + $band} { set late 1 }
        if {[tcl::mathfunc::min {*}$list] < $median($corner) - $band} { set early 1 }
      }
      if {$early_only && !$below_median} continue
      if {$late == $early} continue
      set move [expr {$late ? "faster" : "slower"}]
      if {[reverses $driver $move]} continue
      if {[balance_move $driver $move]} {
        dict set ::clock_moves $driver $move
        incr changed
        continue
      }
      set cell $driver
      for {set level 0} {$level < 12} {incr level} {
        set input [clock_input $cell]
        if {$input eq ""} break
        set cell [driver_inst $input]
        if {$cell eq "" || ![dict exists $above $cell]} break
        set same_side 1
        foreach below [dict get $above $cell] {
          foreach corner {ss ff} {
            set list [dict get $below $corner]
            if {$late && [tcl::mathfunc::min {*}$list] < $median($corner) - $band} { set same_side 0 }
            if {$early && [tcl::mathfunc::max {*}$list] > $median($corner) + $band} { set same_side 0 }
          }
        }
        if {!$same_side} break
        if {[dict exists $moved $cell]} break
        if {![reverses $cell $move] && [balance_move $cell $move]} {
          dict set ::clock_moves $cell $move
          dict set moved $cell 1
          incr changed
          break
        }
      }
    }
    incr count $changed
    if {!$changed} {
      if {$early_only} break
      set early_only 1
    }
  }
  return $count
}

switch -- $step {
  extract {
    # Extraction drops the router's patches from the database, so it runs in
    # a session of its own whose database is not written. The platform's via
    # resistances (setRC.tcl, in kohm a cut) are set on the cut layers, which
    # the extractor reads.
    file delete $reports/eco_timing.txt
    read_db $run_dir/7_route.odb
    set channel [open $platform_dir/setRC.tcl]
    set vias 0
    foreach line [split [read $channel] \n] {
      if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer kohm]} {
        [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kohm * 1000.0}]
        incr vias
      }
    }
    close $channel
    if {!$vias} {
      error "eco: no via resistance in the platform's setRC.tcl"
    }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $run_dir/7_eco.spef
    note "routed database extracted with the resistance of $vias via layers"
  }
  balance {
    load 7_route.odb {ss ff}
    read_parasitics {ss ff}
    if {$::env(FLOW_ECO) eq "0"} {
      note "FLOW_ECO=0: the routed database is kept as it is"
      write_db $run_dir/7_eco_balance.odb
      exit
    }
    set count [balance_clock $skew_target_ps]
    note "clock balance: $count clock cells swapped"
    write_swaps $reports/eco_swaps_balance.txt
    write_db $run_dir/7_eco_balance.odb
  }
  ss {
    load 7_eco_balance.odb ss
    read_parasitics ss
    timing_line "before the ss session" ss
    if {$::env(FLOW_ECO) ne "0"} {
      scan_en_free
      set setup [repair_setup $eco_setup_margin_ps $eco_hold_margin_ps]
      timing_line "setup repaired ($setup)" ss
      lassign [repair_hold $eco_hold_margin_ps $eco_setup_margin_ps] hold stuck
      timing_line "hold repaired ($hold)" ss
      foreach line [lrange $stuck 0 9] { note "  hold not repaired by a swap: $line" }
      set slew [repair_slew $eco_hold_margin_ps $reports/eco_slew_ss.txt]
      timing_line "slew repaired ($slew)" ss
    }
    # Setup slack of every cell at SS, for the FF session's hold swaps
    set channel [open $run_dir/7_eco_ss_slack.txt w]
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getType] ne "CORE"} continue
      puts $channel "[$inst getName] [output_slack $inst max]"
    }
    close $channel
    write_swaps $reports/eco_swaps_ss.txt
    write_db $run_dir/7_eco_ss.odb
  }
  ff {
    load 7_eco_ss.odb ff
    read_parasitics ff
    timing_line "before the ff session" ff
    if {$::env(FLOW_ECO) ne "0"} {
      scan_en_free
      set ss_slack [dict create]
      set channel [open $run_dir/7_eco_ss_slack.txt]
      foreach line [split [read $channel] \n] {
        if {[llength $line] == 2} {
          dict set ss_slack {*}$line
        }
      }
      close $channel
      lassign [repair_hold $eco_hold_margin_ps $eco_setup_margin_ps $ss_slack $ss_setup_reserve_ps] hold stuck
      timing_line "hold repaired ($hold)" ff
      foreach line [lrange $stuck 0 9] { note "  hold not repaired by a swap: $line" }
      set slew [repair_slew $eco_hold_margin_ps $reports/eco_slew_ff.txt]
      timing_line "slew repaired ($slew)" ff
    }
    write_swaps $reports/eco_swaps_ff.txt
    write_db $run_dir/7_eco.odb
  }
  report {
    set corner $::env(ECO_CORNER)
    load 7_eco.odb $corner
    read_parasitics $corner
    timing_line "after the eco" $corner
    report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/eco_setup_paths_$corner.txt
    unset_case_analysis [get_ports scan_en]
    report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/eco_hold_paths_$corner.txt
  }
  default {
    error "eco: unknown ECO_STEP $step"
  }
}
