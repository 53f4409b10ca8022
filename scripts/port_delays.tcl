# Port delays of the hand-off constraints, resolved for the bridge.
#
# The block's SDC counts each port delay from the clock's arrival at one
# register, the one nearest the mean arrival of all the clock's registers
# (at_mean_arrival of the sign-off command's SDC helper, which the SDC
# sources). A bridge without that helper needs the numbers it resolves to.
#
# PORT_STEP = write loads one corner (VIEW_CORNER = ss, tt or ff) with the
# final layout's parasitics, reads the SDC of one mode (PORT_MODE = func or
# shift) with set_input_delay and set_output_delay watched, and writes
# views/fpe_encoder_MODE_CORNER_resolved.sdc: the same constraints without
# the helper, each port delay counted from the clock's edge at the block's
# clock port. An input's delay grows by the reference register's clock
# arrival, an output's shrinks by it (the late arrival for -max, the early
# one for -min, as the timer takes a reference pin). It also writes the
# worst slack of every port group under the block's own SDC.
#
# PORT_STEP = check reads the resolved file in a session of its own and
# fails unless every port group's worst slack equals the one under the
# block's own SDC within 0.2 ps (the file rounds to 0.1 ps).
#
# Run by 'make port-delays FLOW_RUN=base' (or eco1, eco2).

source flow/common.tcl

set corner $::env(VIEW_CORNER)
set mode $::env(PORT_MODE)
set views $run_dir/views
file mkdir $views

read_db $run_dir/8_final.odb
source $platform_dir/liberty_suppressions.tcl
set kit_corner [dict get {ss SS tt TT ff FF} $corner]
foreach vt {RVT LVT SLVT} {
  foreach lib [cell_libs $vt $kit_corner] {
    read_liberty $lib
  }
}
read_liberty $sram_lib
read_spef $run_dir/8_final.spef

set sdc_file [dict get [list func $::env(SDC_FUNC) shift $::env(SDC_SHIFT)] $mode]
set resolved_file $views/${top}_${mode}_${corner}_resolved.sdc
if {[info exists ::env(PORT_RESOLVED)]} {
  # the check of another file, for the bad case
  set resolved_file $::env(PORT_RESOLVED)
}
set slack_file $views/port_slack_${mode}_${corner}.txt

# Worst slack in ps of the clocked paths from (input) or to (output) some
# ports. Paths from the reset pins are left out: the SDC bounds them with a
# maximum delay that ignores clock latency, which a number with the latency
# in it cannot follow (in shift mode one reaches s_axis_tready and enc_data
# through the reset bypass).
proc port_slack {command ports kind} {
  set delay [expr {$kind eq "-max" ? "max" : "min"}]
  if {$command eq "set_input_delay"} {
    set paths [find_timing_paths -from [get_ports $ports] -path_delay $delay -group_path_count 1]
  } else {
    set paths [find_timing_paths -from [all_clocks] -to [get_ports $ports] -path_delay $delay -group_path_count 1]
  }
  if {![llength $paths]} {
    return "none"
  }
  return [format "%.2f" [get_property [lindex $paths 0] slack]]
}

if {$::env(PORT_STEP) eq "check"} {
  set ::clock_tree_built 1
  read_sdc $resolved_file
  set channel [open $slack_file]
  set failures 0
  set compared 0
  foreach line [split [string trim [read $channel]] \n] {
    lassign [split $line \t] command kind ports expected
    set got [port_slack $command $ports $kind]
    incr compared
    if {$expected eq "none" || $got eq "none"} {
      if {$expected ne $got} {
        puts "FAIL port_delays $mode $corner: $command $kind [lindex $ports 0]...: $got ps against $expected ps"
        incr failures
      }
      continue
    }
    if {abs($got - $expected) > 0.2} {
      puts "FAIL port_delays $mode $corner: $command $kind [lindex $ports 0]...: $got ps against $expected ps"
      incr failures
    }
  }
  close $channel
  if {!$compared} {
    puts "FAIL port_delays $mode $corner: no port group in $slack_file"
    exit 1
  }
  if {$failures} {
    exit 1
  }
  puts "PASS port_delays $mode $corner: $compared port groups, worst slack as under the block's SDC within 0.2 ps"
  exit 0
}

# Each call of set_input_delay or set_output_delay is applied as written and
# kept: command, its words, and the reference pin if it names one.
set ::port_calls {}
foreach command {set_input_delay set_output_delay} {
  rename $command ::orig_$command
  proc $command {args} [string map [list CMD $command] {
    lappend ::port_calls [list CMD $args]
    ::orig_CMD {*}$args
  }]
}
set ::clock_tree_built 1
read_sdc $sdc_file

# Clock arrival at a register's clock pin, late and early, in ps
proc clock_pin_arrival {pin_name} {
  set pin [get_pins $pin_name]
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {$late eq "" || $early eq "" || $late eq "INF" || $early eq "-INF"} {
    error "port_delays: no clock arrival at $pin_name"
  }
  return [list $late $early]
}

set text [read [open $sdc_file]]
set header "# $top, $mode mode, port delays resolved at $corner from the final layout's parasitics\n"
append header "# (written by scripts/port_delays.tcl; each delay is counted from the clock's edge at the\n"
append header "# block's clock port: the budget plus the clock's arrival at the reference register)\n"

set lines {}
set slacks {}
set summary {}
set seen {}
foreach call $::port_calls {
  lassign $call command words
  set clock ""
  set ref ""
  set kind ""
  set value ""
  set rest {}
  for {set i 0} {$i < [llength $words]} {incr i} {
    set word [lindex $words $i]
    switch -- $word {
      -clock { incr i; set clock [lindex $words $i] }
      -reference_pin { incr i; set ref [lindex $words $i] }
      -max - -min { set kind $word }
      default {
        if {$value eq "" && [string is double -strict $word]} {
          set value $word
        } else {
          lappend rest $word
        }
      }
    }
  }
  if {$clock eq "" || $value eq "" || $kind eq ""} {
    error "port_delays: cannot read '$command $words'"
  }
  set clock_name [get_name [get_clocks $clock]]
  set ports {}
  foreach item [concat {*}$rest] {
    if {[catch {get_full_name $item} name]} {
      foreach port [get_ports $item] {
        lappend ports [get_full_name $port]
      }
    } else {
      lappend ports $name
    }
  }
  set ports [lsort $ports]
  if {![llength $ports]} {
    error "port_delays: no port in '$command $words'"
  }
  set shift 0.0
  if {$ref ne ""} {
    set ref_name [get_full_name $ref]
    lassign [clock_pin_arrival $ref_name] late early
    set shift [expr {$kind eq "-max" ? $late : $early}]
    if {$command eq "set_output_delay"} {
      set shift [expr {-$shift}]
    }
    if {[lsearch $seen $clock_name] < 0} {
      lappend seen $clock_name
      lappend summary [format "%s %s %s: reference %s, clock arrival %.1f ps late, %.1f ps early" \
        $mode $corner $clock_name $ref_name $late $early]
    }
  }
  lappend lines [format "%s -clock %s %s %.1f \[get_ports {%s}\]" \
    $command $clock_name $kind [expr {$value + $shift}] [join $ports " "]]
  lappend slacks [join [list $command $kind $ports [port_slack $command $ports $kind]] \t]
}
if {![llength $lines]} {
  error "port_delays: no port delay in $sdc_file"
}

# The resolved file: the SDC without the helper, its port delays replaced
set kept {}
set skip 0
foreach line [split $text \n] {
  if {[regexp {^\s*source\s+\S*sdc\.tcl} $line]} { continue }
  if {[regexp {^\s*set\s+\w+\s+\[at_mean_arrival} $line]} { continue }
  if {[regexp {^\s*set_(input|output)_delay} $line]} { continue }
  lappend kept $line
}
set out [open $resolved_file w]
puts $out $header
puts $out [join $kept \n]
puts $out "\n# Port delays, resolved"
puts $out [join $lines \n]
close $out

set out [open $slack_file w]
puts $out [join $slacks \n]
close $out
set out [open $views/port_delays_${mode}_${corner}.txt w]
puts $out [join $summary \n]
close $out
puts [join $summary \n]
puts "port_delays: [llength $lines] port delays written to $resolved_file"
