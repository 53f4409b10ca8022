# Timing repair on the tree (flow/cts.tcl): scan chains by clock leaf, then
# setup at SS and hold at FF with margins by path kind

source flow/common.tcl
source flow/hold_margins.tcl

read_db $run_dir/6_tree.odb
read_corner_libs
# Port budgets follow the tree
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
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

set timing [open $reports/cts_timing.txt a]
estimate_parasitics -placement
timing_line $timing "tree built"

# The tree's cells, held FIRM by the tree session, go back to PLACED once
# the repair is legalized (the SRAMs are FIRM from the floorplan on)
set clock_cells {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]} {
    lappend clock_cells $inst
  }
}
puts "cts: [llength $clock_cells] clock cells held"

# Scan chains by clock leaf, and buffers on any link that is now long. The
# case analysis on scan_en is released, as in placement, so that the
# scan-enable net is not taken for unloaded.
source flow/scan_order.tcl
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports scan_en]

estimate_parasitics -placement
timing_line $timing "chains by leaf"

# Placement repaired hold with ideal clocks, before any SRAM led its
# registers, and put hold buffers ahead of some SRAM inputs (102 of 1,380 on
# runs base-3 and base-4). With the lead set above, the plan holds those
# inputs without buffers, so the chains of hold buffers that end on an SRAM
# input are taken out here, and the hold repair below puts back only what the
# tree's timing still needs.
proc sram_hold_chains {} {
  set found {}
  foreach inst [sram_instances] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} || ![$iterm isInputSignal]} continue
      set net [$iterm getNet]
      while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set buffer [$driver getInst]
        if {![string match hold* [$buffer getName]]} break
        dict set found [$buffer getName] 1
        set net [[$buffer findITerm A] getNet]
      }
    }
  }
  return [dict keys $found]
}
set sram_hold_buffers [sram_hold_chains]
puts "cts: [llength $sram_hold_buffers] hold buffers of the placement ahead of SRAM inputs"
if {[llength $sram_hold_buffers]} {
  # remove_buffers with no argument strips every buffer: the list is never empty here
  remove_buffers {*}$sram_hold_buffers
  set left [llength [sram_hold_chains]]
  if {$left} {
    error "cts: $left hold buffers ahead of SRAM inputs were not removed"
  }
  estimate_parasitics -placement
  timing_line $timing "SRAM hold buffers out"
}

# The placement's other hold buffers were put in with ideal clocks and
# BUFx2 cells only (the platform bars the HB delay cells there), up to
# several on one path. They come out as well, and the repair below meets
# each endpoint on the tree's arrivals, with an HB cell where placement
# strung buffers.
set placement_hold_buffers {}
foreach inst [$block getInsts] {
  if {[string match hold* [$inst getName]]} {
    lappend placement_hold_buffers [$inst getName]
  }
}
puts "cts: [llength $placement_hold_buffers] other hold buffers of the placement"
if {[llength $placement_hold_buffers]} {
  # remove_buffers with no argument strips every buffer: the list is never empty here
  remove_buffers {*}$placement_hold_buffers
  set left 0
  foreach inst [$block getInsts] {
    if {[string match hold* [$inst getName]]} {
      incr left
    }
  }
  puts "cts: $left hold buffers of the placement left in"
  estimate_parasitics -placement
  timing_line $timing "placement hold buffers out"
}

# Setup at SS, hold at FF
set slvt_cells [get_lib_cells */*_ASAP7_75t_SL]
set_dont_use $slvt_cells
repair_timing -setup -skip_last_gasp
unset_dont_use $slvt_cells
repair_timing -setup

# Hold is repaired with scan_en free, so that the shift paths from each QN
# to the next SI are held too; with the case analysis the clock gates pass
# no edge in shift and those paths go untimed. Data paths and scan-in links
# get margins of their own (flow/hold_margins.tcl). The platform bars every
# xp67 cell, which takes the HB delay cells out as well: they are freed here,
# in RVT, since one of them replaces several buffers.
set hold_cells [get_lib_cells */HB*xp67_ASAP7_75t_R]
unset_dont_use $hold_cells
repair_hold_by_kind
set_dont_use $hold_cells

# Legal placement
detailed_placement
check_placement -verbose
foreach inst $clock_cells {
  $inst setPlacementStatus PLACED
}
estimate_parasitics -placement
timing_line $timing "repaired"
close $timing

write_db $run_dir/6_cts.odb

# Reports
set channel [open $reports/cts_clocks.txt w]
foreach clock {clk_core clk_reg} {
  lassign [::clock_arrival::measure $clock] name pins means
  foreach corner {ss ff} {
    set latencies {}
    dict for {pin corners} $pins {
      if {[dict exists $corners $corner]} {
        lappend latencies [expr {[dict get $corners $corner] * 1e12}]
      }
    }
    puts $channel [format "%-8s %s: %5d sinks, latency mean %6.1f ps, min %6.1f, max %6.1f, skew %5.1f ps" \
      $clock $corner [llength $latencies] [expr {[dict get $means $corner] * 1e12}] \
      [tcl::mathfunc::min {*}$latencies] [tcl::mathfunc::max {*}$latencies] \
      [expr {[tcl::mathfunc::max {*}$latencies] - [tcl::mathfunc::min {*}$latencies]}]]
  }
}
puts $channel "SRAM clock pins against their registers (before timing repair)"
set sram_channel [open $reports/cts_sram.txt]
foreach line [split [string trimright [read $sram_channel] \n] \n] {
  puts $channel "  $line"
}
close $sram_channel
close $channel
puts [exec cat $reports/cts_timing.txt $reports/cts_clocks.txt]
report_checks -path_delay max -scenes ss -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/cts_setup_paths.txt
report_checks -path_delay min -scenes ff -group_path_count 5 -digits 1 > $reports/cts_hold_paths.txt
report_clock_skew -scenes {ss ff} -digits 1 > $reports/cts_skew.txt
