# Skew, insertion delay and port-register spread of each clock at SS and FF; exits 1 on any FAIL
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

exit [expr {$failures > 0}]
