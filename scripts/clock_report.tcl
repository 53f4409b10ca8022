# Skew, insertion delay and port-register spread of each clock at SS and FF,
# and the SRAMs' clock lead; exits 1 on any FAIL
source flow/common.tcl

set limit_ps 30.0
set failures 0

proc result {ok check detail} {
  puts [format "%s %s: %s" [expr {$ok ? "PASS" : "FAIL"}] $check $detail]
  if {!$ok} {
    incr ::failures
  }
}

set db_file $::env(CHECK_DB)
if {![file exists $db_file]} {
  result 0 inputs "$db_file is missing"
  exit 1
}
read_db $db_file
read_corner_libs
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
source $platform_dir/setRC.tcl

# Extracted parasitics where the stage wrote them, else the placement estimate
set spef [file rootname $db_file].spef
if {[file exists $spef]} {
  foreach corner {ss ff} {
    read_spef -corner $corner $spef
  }
  puts "parasitics: $spef"
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  puts "parasitics: placement estimate"
}

# Registers at ports. The scan enables and the resets are left out: they are
# static in a mode or asynchronous, and their timing ignores clock latency.
set static_ports {scan_en scan_mode rst_core_n rst_reg_n}
set inputs {}
foreach port [all_inputs -no_clocks] {
  if {[get_full_name $port] ni $static_ports} {
    lappend inputs $port
  }
}
set port_cells [concat [get_fanout -from $inputs -endpoints_only -only_cells] \
                       [get_fanin -to [all_outputs] -startpoints_only -only_cells]]
set port_pins {}
foreach cell $port_cells {
  foreach pin [get_pins -quiet -of_objects $cell -filter "is_register_clock"] {
    dict set port_pins [get_full_name $pin] 1
  }
}

foreach clock [all_clocks] {
  set clock_name [get_full_name $clock]
  lassign [::clock_arrival::measure $clock_name] name pins means
  if {![dict size $pins]} {
    result 0 "tree $clock_name" "no propagated clock reaches a register"
    continue
  }
  foreach corner {ss ff} {
    set latencies {}
    set worst_port 0.0
    set worst_port_pin ""
    set port_count 0
    set mean [expr {[dict get $means $corner] * 1e12}]
    dict for {pin corners} $pins {
      set latency [expr {[dict get $corners $corner] * 1e12}]
      lappend latencies $latency
      set pin_name [get_full_name $pin]
      if {[dict exists $port_pins $pin_name]} {
        incr port_count
        if {abs($latency - $mean) > $worst_port} {
          set worst_port [expr {abs($latency - $mean)}]
          set worst_port_pin $pin_name
        }
      }
    }
    set earliest [tcl::mathfunc::min {*}$latencies]
    set latest [tcl::mathfunc::max {*}$latencies]
    puts [format "insertion %s %s: mean %.1f ps, from %.1f to %.1f ps over %d registers" \
      $clock_name $corner $mean $earliest $latest [llength $latencies]]
    result [expr {$latest - $earliest <= $limit_ps}] "skew $clock_name $corner" \
      [format "%.1f ps (limit %.0f ps)" [expr {$latest - $earliest}] $limit_ps]
    result [expr {$worst_port <= $limit_ps}] "port_registers $clock_name $corner" \
      [format "%d registers, worst %.1f ps from the mean at %s (limit %.0f ps)" $port_count $worst_port $worst_port_pin $limit_ps]
  }
}

# SRAM clock pins against the registers that feed them or take their read
# data. The plan clocks them about 60 ps ahead; the lead is reported, not
# judged, since timing and hold are judged by sign-off.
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
  set names {}
  foreach cell [concat [get_fanin -to $inputs -startpoints_only -only_cells] \
                       [get_fanout -from $outputs -endpoints_only -only_cells]] {
    set db_inst [sta::sta_to_db_inst $cell]
    if {$db_inst eq "NULL" || [[$db_inst getMaster] isBlock]} continue
    foreach pin [get_pins -quiet -of_objects $cell -filter "is_register_clock"] {
      lappend names [get_full_name $pin]
    }
  }
  return $names
}

lassign [::clock_arrival::measure clk_core] name pins means
set latency_of [dict create]
dict for {pin corners} $pins {
  dict set latency_of [get_full_name $pin] $corners
}
sta::worst_slack_cmd max
foreach inst [sram_instances] {
  set clock_pin [sta::find_pin [[$inst findITerm clk] getName]]
  set found [::clock_arrival::at_vertex [lindex [$clock_pin vertices] 0] rise 1]
  if {![dict exists $found clk_core]} {
    result 0 "sram [$inst getName]" "clk_core does not reach its clock pin"
    continue
  }
  set registers [sram_registers $inst]
  foreach corner {ss ff} {
    set sum 0.0
    set count 0
    foreach name $registers {
      if {[dict exists $latency_of $name $corner]} {
        set sum [expr {$sum + [dict get $latency_of $name $corner] * 1e12}]
        incr count
      }
    }
    if {!$count} {
      result 0 "sram [$inst getName] $corner" "no clocked register feeds it or takes its data"
      continue
    }
    set arrival [expr {[dict get $found clk_core $corner] * 1e12}]
    puts [format "sram_lead %s %s: %.1f ps (clock pin %.1f ps, mean of %d registers %.1f ps)" \
      [$inst getName] $corner [expr {$sum / $count - $arrival}] $arrival $count [expr {$sum / $count}]]
  }
}

exit [expr {$failures > 0}]
