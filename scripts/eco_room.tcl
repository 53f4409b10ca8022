# Room for the two ECOs on a final layout, at one corner: slack of the logic
# that they change, the clock leaf nets that their new flops join, and the
# free area around those flops
#   CHECK_DB=build/flow/base/8_final.odb ROOM_CORNER=ss RUN_DIR=build/flow/base \
#     FLOW_TOP=fpe_encoder THREADS=4 SDC_FUNC=constraints/fpe_encoder_func.sdc \
#     openroad -no_splash -exit scripts/eco_room.tcl
source flow/common.tcl

set corner $::env(ROOM_CORNER)
set db_file $::env(CHECK_DB)
set out [open $run_dir/reports/eco_room_$corner.txt w]

proc line {text} {
  puts $::out $text
  puts $text
}

read_db $db_file
source $platform_dir/liberty_suppressions.tcl
define_corners $corner
foreach vt {RVT LVT SLVT} {
  foreach lib [cell_libs $vt [string toupper $corner]] {
    read_liberty -corner $corner $lib
  }
}
read_liberty -corner $corner $sram_lib
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
read_spef -corner $corner [file rootname $db_file].spef
set block [ord::get_db_block]

proc insts_matching {patterns} {
  set found {}
  foreach inst [$::block getInsts] {
    # Bus bits are escaped in the database's names
    set name [string map {\\ ""} [$inst getName]]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend found $inst
        break
      }
    }
  }
  if {![llength $found]} {
    error "eco_room: no instance matches $patterns"
  }
  return $found
}

proc sta_pin {inst mterm} {
  set pin [sta::find_pin [$inst getName]/$mterm]
  if {$pin eq "NULL" || $pin eq ""} {
    error "eco_room: no pin [$inst getName]/$mterm"
  }
  return $pin
}

proc output_mterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getMTerm] getName]
    }
  }
  error "eco_room: [$inst getName] has no output"
}

proc worst {pins property} {
  set value 1e30
  foreach pin $pins {
    set slack [get_property $pin $property]
    if {$slack ne "" && $slack < $value} {
      set value $slack
    }
  }
  return $value
}

# Slack of the registers that the ECOs read or rewire
set groups {
  "ECO 1: bits left (guard input)"          {u_rate_controller.bits_left*}
  "ECO 1: blocks left (guard input)"        {u_rate_controller.blocks_left*}
  "ECO 1: fit test (guard output)"          {u_rate_controller.fit_any}
  "ECO 1: candidate fit copies (choice)"    {u_block_compressor.g_candidate*.u_quantizer.g_fit_copy*}
  "ECO 1: chosen state and code"            {u_rate_controller.allowance* u_rate_controller.pack_code*}
  "ECO 2: overrun set (rate controller)"    {u_rate_controller.status_overrun_set}
  "ECO 2: overrun set (register file)"      {u_reg_file.overrun_set}
  "ECO 2: overrun flag"                     {u_reg_file.overrun}
  "ECO 2: status write and its data bit"    {u_reg_file.status_write u_reg_file.write_data?1?}
  "ECO 2: read data bit 1"                  {u_reg_port.rdata_hold?1?}
  "ECO 2: access address"                   {u_reg_port.addr_hold*}
}
line "# $corner, func mode, [file tail $db_file] with its SPEF: worst slack (ps) into the D pins and out of the outputs"
line [format "%-40s %5s %9s %9s %9s %9s" group regs setup_in setup_out hold_in hold_out]
foreach {label patterns} $groups {
  set insts [insts_matching $patterns]
  set d_pins {}
  set q_pins {}
  foreach inst $insts {
    if {[[$inst getMaster] isSequential]} {
      lappend d_pins [sta_pin $inst D]
    }
    lappend q_pins [sta_pin $inst [output_mterm $inst]]
  }
  line [format "%-40s %5d %9.1f %9.1f %9.1f %9.1f" $label [llength $insts] \
    [worst $d_pins slack_max] [worst $q_pins slack_max] [worst $d_pins slack_min] [worst $q_pins slack_min]]
}

# Clock arrival at every register, and the port registers' mean
lassign [::clock_arrival::measure clk_core] name pins means
set mean [expr {[dict get $means $corner] * 1e12}]
set latency_of [dict create]
dict for {pin corners} $pins {
  dict set latency_of [string map {\\ ""} [get_full_name $pin]] [expr {[dict get $corners $corner] * 1e12}]
}
set all [dict values $latency_of]
set earliest [tcl::mathfunc::min {*}$all]
set latest [tcl::mathfunc::max {*}$all]
line ""
line [format "# clk_core at %s: %d registers from %.1f to %.1f ps (skew %.1f ps of 30), mean %.1f ps" \
  $corner [llength $all] $earliest $latest [expr {$latest - $earliest}] $mean]
line "# a new flop on a leaf stays within the skew limit while its arrival lies in \[latest - 30, earliest + 30\] ="
line [format "# \[%.1f, %.1f\] ps" [expr {$latest - 30.0}] [expr {$earliest + 30.0}]]

# Leaf nets of the flops beside which the new ones go
set leaf_flops {
  u_rate_controller.status_overrun_set
  u_reg_file.overrun_set
  u_reg_file.overrun
  u_rate_controller.fit_any
  u_rate_controller.bits_left?5?
  u_reg_file.col_write
}
line [format "%-38s %-34s %-22s %5s %8s %8s %8s %8s %8s" flop leaf_net driver sinks load_fF drv_slew sink_slew arr_min arr_max]
foreach pattern $leaf_flops {
  set inst [lindex [insts_matching [list $pattern]] 0]
  set net [[$inst findITerm CLK] getNet]
  set driver ""
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      lappend sinks $iterm
    }
  }
  if {$driver eq ""} {
    error "eco_room: [$net getName] has no driver"
  }
  set driver_pin [sta::find_pin [$driver getName]]
  set net_name [$net getName]
  set net_file $run_dir/reports/eco_room_net_$corner.txt
  report_net -digits 3 $net_name > $net_file
  set channel [open $net_file]
  set report [read $channel]
  close $channel
  # A range runs from the smaller to the larger capacitance, which counts
  if {![regexp {Total capacitance:\s*([0-9.]+)(?:-([0-9.]+))?} $report -> low high]} {
    error "eco_room: no total capacitance for [$net getName] in <$report>"
  }
  set load [expr {$high eq "" ? $low : $high}]
  set sink_slew 0.0
  set arrivals {}
  foreach iterm $sinks {
    set pin [sta::find_pin [$iterm getName]]
    set sink_slew [expr {max($sink_slew, [get_property $pin slew_max])}]
    set sink_name [string map {\\ ""} [$iterm getName]]
    if {[dict exists $latency_of $sink_name]} {
      lappend arrivals [dict get $latency_of $sink_name]
    }
  }
  if {![llength $arrivals]} {
    error "eco_room: no arrival on the sinks of [$net getName]"
  }
  line [format "%-38s %-34s %-22s %5d %8.2f %8.1f %8.1f %8.1f %8.1f" [$inst getName] [$net getName] \
    "[[$driver getInst] getName]/[[[$driver getInst] getMaster] getName]" [llength $sinks] $load \
    [get_property $driver_pin slew_max] $sink_slew [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}

# The slowest register clock pins, which the clock slew limit of 60 ps
# judges
set clock_slews {}
foreach pin [get_pins -hierarchical -filter "is_register_clock"] {
  lappend clock_slews [list [get_property $pin slew_max] [get_full_name $pin]]
}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set pin [sta::find_pin [$inst getName]/CLK]
    lappend clock_slews [list [get_property $pin slew_max] [get_full_name $pin]]
  }
}
line ""
line "# slowest of [llength $clock_slews] register and clock-gate clock pins at $corner (limit 60 ps)"
foreach entry [lrange [lsort -real -decreasing -index 0 $clock_slews] 0 7] {
  lassign $entry slew pin
  line [format "%8.1f ps %s" $slew $pin]
}

# Free area beside each flop: filler and decap in a 12 x 6 um window
line ""
line "# free area in a 12 x 6 um window centred on each flop (filler and decap count as free)"
foreach pattern $leaf_flops {
  set inst [lindex [insts_matching [list $pattern]] 0]
  set box [$inst getBBox]
  set cx [expr {([$box xMin] + [$box xMax]) / 2}]
  set cy [expr {([$box yMin] + [$box yMax]) / 2}]
  set x0 [expr {$cx - [dbu 6.0]}]
  set x1 [expr {$cx + [dbu 6.0]}]
  set y0 [expr {$cy - [dbu 3.0]}]
  set y1 [expr {$cy + [dbu 3.0]}]
  set free 0.0
  set used 0.0
  foreach other [$block getInsts] {
    set obox [$other getBBox]
    set ox0 [expr {max([$obox xMin], $x0)}]
    set ox1 [expr {min([$obox xMax], $x1)}]
    set oy0 [expr {max([$obox yMin], $y0)}]
    set oy1 [expr {min([$obox yMax], $y1)}]
    if {$ox1 <= $ox0 || $oy1 <= $oy0} continue
    set area [expr {($ox1 - $ox0) * ($oy1 - $oy0) / 1e6}]
    set master [[$other getMaster] getName]
    if {[string match FILLER* $master] || [string match DECAP* $master]} {
      set free [expr {$free + $area}]
    } else {
      set used [expr {$used + $area}]
    }
  }
  line [format "%-38s at %.2f %.2f um: cells %.1f um2, free %.1f um2" [$inst getName] [microns $cx] [microns $cy] $used $free]
}
close $out
