# Hold and delay cells of a database, and the scan-in links they serve.
#
# Loads one corner (SURVEY_CORNER = ss or ff), with the
# database's extracted parasitics (SURVEY_SPEF, else the .spef beside the
# database, else the placement estimate), and writes to SURVEY_OUT:
#   cells.tsv   every hold and delay cell: name, master, area, and whether it
#               sits ahead of SI pins only (si), data pins only (data) or both
#   links.tsv   every SI pin that a flop's QN drives, directly or through
#               hold and delay cells: capture flop, launch flop, the cells
#               between them, the clock arrival of both flops, hold slack,
#               and hold slack less the delay from QN to SI
#   summary.txt the counts, areas and distributions of both
#
# The shift paths are timed as the flow times them: the func SDC with scan_en
# free. The kit's clock gate passes no edge in OpenSTA once its SE is held at
# 1, so the shift SDC leaves the gated registers' SI untimed here; the func
# SDC has the shift SDC's hold uncertainty and derates, and hold is checked
# on one edge, so the clock period does not enter.
#
# Buffers between QN and SI count among the link's cells. A hold or delay cell is any instance of an HB* master, any cell that the
# hold repair inserted (hold*), and the split stage's delay cells
# (split_hold_*). Slack less the QN-to-SI delay stands for the link with its
# delay cells taken out: it keeps QN's own delay as it is, so it ignores the
# small change in QN's load.

source flow/common.tcl

set corner $::env(SURVEY_CORNER)
set out $::env(SURVEY_OUT)
file mkdir $out
set db_file $::env(CHECK_DB)
if {![file exists $db_file]} {
  puts "FAIL hold_survey: $db_file is missing"
  exit 1
}

read_db $db_file
source $platform_dir/liberty_suppressions.tcl
set kit_corner [dict get {ss SS tt TT ff FF} $corner]
foreach vt {RVT LVT SLVT} {
  foreach lib [cell_libs $vt $kit_corner] {
    read_liberty $lib
  }
}
read_liberty $sram_lib
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
unset_case_analysis [get_ports scan_en]
source $platform_dir/setRC.tcl

set spef [expr {[info exists ::env(SURVEY_SPEF)] ? $::env(SURVEY_SPEF) : "[file rootname $db_file].spef"}]
if {[file exists $spef]} {
  read_spef $spef
  set parasitics $spef
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

set block [ord::get_db_block]
# One warning for each path search otherwise
suppress_message STA 1010

proc is_delay_cell {inst} {
  set name [$inst getName]
  return [expr {[string match HB* [[$inst getMaster] getName]] || [string match hold* $name] || [string match split_hold_* $name]}]
}

proc area_um2 {inst} {
  set master [$inst getMaster]
  return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# The signal output of a one-input buffer or delay cell
proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Kinds of the pins that a delay cell's output reaches through further delay cells
proc sink_kinds {inst} {
  set kinds {}
  set net [output_net $inst]
  if {$net eq "NULL"} {
    return {}
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set load [$iterm getInst]
    if {[is_delay_cell $load]} {
      foreach kind [sink_kinds $load] {
        dict set kinds $kind 1
      }
    } elseif {[[$iterm getMTerm] getName] eq "SI"} {
      dict set kinds si 1
    } else {
      dict set kinds data 1
    }
  }
  if {[llength [$net getBTerms]]} {
    dict set kinds data 1
  }
  return [dict keys $kinds]
}

# Cells and totals
set cells_file [open $out/cells.tsv w]
puts $cells_file "# instance\tmaster\tarea_um2\tahead_of"
set by_master {}
set placed 0
set placed_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  incr placed
  set placed_area [expr {$placed_area + [area_um2 $inst]}]
  if {![is_delay_cell $inst]} continue
  set kinds [sink_kinds $inst]
  set kind [expr {[llength $kinds] == 1 ? [lindex $kinds 0] : ([llength $kinds] ? "both" : "none")}]
  set area [area_um2 $inst]
  puts $cells_file "[$inst getName]\t[$master getName]\t[format %.4f $area]\t$kind"
  dict incr by_master "[$master getName] $kind count"
  dict set by_master "[$master getName] $kind area" [expr {([dict exists $by_master "[$master getName] $kind area"] ? [dict get $by_master "[$master getName] $kind area"] : 0.0) + $area}]
}
close $cells_file

# Scan-in links
proc trace_back {iterm} {
  set cells {}
  set net [$iterm getNet]
  while {1} {
    if {$net eq "NULL"} {
      return [list NULL $cells]
    }
    if {[llength [$net getBTerms]]} {
      return [list port:[[lindex [$net getBTerms] 0] getName] $cells]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [list NULL $cells]
    }
    set inst [$driver getInst]
    if {[is_delay_cell $inst] || [string match BUF* [[$inst getMaster] getName]]} {
      set cells [linsert $cells 0 $inst]
      set input NULL
      foreach candidate [$inst getITerms] {
        if {[$candidate isInputSignal]} {
          set input $candidate
        }
      }
      set net [$input getNet]
      continue
    }
    return [list $driver $cells]
  }
}

# The early arrival of the clock's rising edge at a register's clock pin, as
# a hold check launches with it
proc early_clock_arrival {iterm} {
  set vertex [lindex [[sta::find_pin [$iterm getName]] vertices] 0]
  set found ""
  dict for {key time} [::clock_arrival::edges $vertex rise min] {
    if {[lindex $key 2] ne "rise"} continue
    set found [expr {$found eq "" ? $time : min($found, $time)}]
  }
  return $found
}

proc ps {seconds} {
  return [expr {$seconds * 1e12}]
}

set links_file [open $out/links.tsv w]
puts $links_file "# capture\tlaunch\tcells\tlaunch_clock_ps\tcapture_clock_ps\tclock_difference_ps\tpessimism_removed_ps\tsame_leaf\thold_slack_ps\tqn_to_si_ps\tslack_without_cells_ps"
# The SDC's hold uncertainty, which the required time holds
set hold_uncertainty_ps 10.0
set links {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set si [$inst findITerm SI]
  lassign [trace_back $si] driver cells
  if {$driver eq "NULL" || [string match port:* $driver]} continue
  set launch [$driver getInst]
  if {![string match SDFH* [[$launch getMaster] getName]]} continue
  set si_pin [get_pins [$inst getName]/SI]
  set ends [find_timing_paths -to $si_pin -path_delay min -group_path_count 1]
  if {![llength $ends]} {
    puts "FAIL hold_survey: no hold path ends at [$inst getName]/SI"
    exit 1
  }
  set end [lindex $ends 0]
  # odb escapes the brackets of bus bits, the timer's names don't
  set qn_name [string map {\\ ""} "[$launch getName]/[[$driver getMTerm] getName]"]
  set qn_arrival ""
  set si_arrival ""
  foreach point [get_property $end points] {
    set name [string map {\\ ""} [get_full_name [$point pin]]]
    if {$name eq $qn_name} {
      set qn_arrival [$point arrival]
    }
    set si_arrival [$point arrival]
  }
  if {$qn_arrival eq ""} {
    puts "FAIL hold_survey: the hold path to [$inst getName]/SI does not pass $qn_name"
    exit 1
  }
  set launch_arrival [early_clock_arrival [$launch findITerm CLK]]
  if {$launch_arrival eq ""} {
    puts "FAIL hold_survey: no clock arrives at [$launch getName]/CLK"
    exit 1
  }
  set launch_clock [ps $launch_arrival]
  set capture_clock [ps [$end target_clk_delay]]
  # Pessimism removed on the common clock path: what the required time lacks
  # of capture clock, uncertainty and library hold time
  set pessimism [expr {$capture_clock + $hold_uncertainty_ps + [ps [$end margin]] - [ps [$end data_required_time]]}]
  set same_leaf [expr {[[[$inst findITerm CLK] getNet] getName] eq [[[$launch findITerm CLK] getNet] getName]}]
  set slack [ps [$end slack]]
  set through [ps [expr {$si_arrival - $qn_arrival}]]
  set names [lmap cell $cells {$cell getName}]
  puts $links_file [format "%s\t%s\t%s\t%.2f\t%.2f\t%.2f\t%.2f\t%d\t%.2f\t%.2f\t%.2f" [$inst getName] [$launch getName] \
    [expr {[llength $names] ? [join $names ,] : "-"}] $launch_clock $capture_clock [expr {$capture_clock - $launch_clock}] \
    $pessimism $same_leaf $slack $through [expr {$slack - $through}]]
  lappend links [list [llength $cells] [expr {$capture_clock - $launch_clock}] $slack [expr {$slack - $through}] $same_leaf $pessimism]
}
close $links_file

proc quantiles {values} {
  set sorted [lsort -real $values]
  set n [llength $sorted]
  if {!$n} {
    return "none"
  }
  set picks {}
  foreach q {0 0.01 0.1 0.5 0.9 0.99 1} {
    lappend picks [format %.1f [lindex $sorted [expr {min($n - 1, int($q * ($n - 1) + 0.5))}]]]
  }
  return "min/1%/10%/50%/90%/99%/max [join $picks /]"
}

set summary [open $out/summary.txt w]
puts $summary "database $db_file at [string toupper $corner], func SDC with scan_en free, parasitics: $parasitics"
puts $summary [format "standard cells placed: %d, %.1f um2 (taps and fill excluded)" $placed $placed_area]
puts $summary "hold and delay cells by master (count, area um2), ahead of SI pins only / data pins only / both / neither:"
set total_count 0
set total_area 0.0
set kind_totals {}
foreach master [lsort -unique [lmap key [dict keys $by_master] {lindex $key 0}]] {
  set line [format "  %-24s" $master]
  foreach kind {si data both none} {
    set count [expr {[dict exists $by_master "$master $kind count"] ? [dict get $by_master "$master $kind count"] : 0}]
    set area [expr {[dict exists $by_master "$master $kind area"] ? [dict get $by_master "$master $kind area"] : 0.0}]
    append line [format "  %-4s %5d %8.2f" $kind $count $area]
    incr total_count $count
    set total_area [expr {$total_area + $area}]
    dict incr kind_totals "$kind count" $count
    dict set kind_totals "$kind area" [expr {([dict exists $kind_totals "$kind area"] ? [dict get $kind_totals "$kind area"] : 0.0) + $area}]
  }
  puts $summary $line
}
set line [format "  %-24s" total]
foreach kind {si data both none} {
  append line [format "  %-4s %5d %8.2f" $kind [dict get $kind_totals "$kind count"] [dict get $kind_totals "$kind area"]]
}
puts $summary $line
puts $summary [format "hold and delay cells: %d, %.1f um2" $total_count $total_area]

set behind [lsearch -all -inline -not -index 0 $links 0]
puts $summary "SI links from a flop's QN: [llength $links], of which [llength $behind] behind hold or delay cells"
set same [lsearch -all -inline -index 4 $links 1]
set across [lsearch -all -inline -index 4 $links 0]
foreach {label set} [list "all links" $links "links behind cells" $behind "links within one clock leaf net" $same "links across leaf nets" $across] {
  puts $summary "  $label: [llength $set]"
  puts $summary "    capture minus launch clock (ps)      [quantiles [lmap link $set {lindex $link 1}]]"
  puts $summary "    pessimism removed (ps)               [quantiles [lmap link $set {lindex $link 5}]]"
  puts $summary "    hold slack (ps)                      [quantiles [lmap link $set {lindex $link 2}]]"
  puts $summary "    hold slack without the cells (ps)    [quantiles [lmap link $set {lindex $link 3}]]"
  foreach bound {0 5 10 15} {
    set under [llength [lmap link $set {if {[lindex $link 3] < $bound} {set link} else continue}]]
    puts $summary "    without the cells, under $bound ps: $under"
  }
  set near [llength [lmap link $set {if {abs([lindex $link 1]) <= 20} {set link} else continue}]]
  puts $summary "    clocks within 20 ps of each other: $near"
}
close $summary
puts [exec cat $out/summary.txt]
