# Scan chains ordered by clock leaf, once the tree is built.
#
# Placement stitches the chains by location (flow/scan_stitch.tcl), before
# any clock tree exists. A link whose two flops hang on different leaf nets
# of the tree then carries the on-chip variation of both uncommon clock
# branches into its hold check: on release 1.0's final base, at FF, the
# links within one leaf net held at least +13 ps with no delay cell, while
# links across leaf nets held +10 ps at the median, and 7,604 of them were
# under 15 ps (scripts/hold_survey.tcl).
#
# Each chain keeps its flops, its ports and its length. Its flops are
# grouped by the net at their clock pin; the groups follow one another north
# to south in bands, alternating direction as placement did, so the chain
# still ends in the south near the scan pins, and inside a group each next
# flop is the nearest one left. So every link but one for each group joins
# two flops of one leaf net, and each link between groups joins neighbouring
# leaves, whose arrivals the hold repair below sees. No chain ends on a
# synchronizer's first stage. The order is written to 6_scan_chains.txt in
# the format of scan_chains.txt.

# Height of a band of groups (um): about the span of one leaf's flops
set scan_group_band 10.0
# Levels of the tree that group the flops: 1 for leaf nets alone, 2 for leaf
# nets inside the nets one level above
if {![info exists scan_group_levels]} {
  set scan_group_levels 2
}

proc scan_order_location {inst} {
  set box [$inst getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Chains as placement wrote them: {index clock {instance ...}} ...
proc scan_order_read {file} {
  set block [ord::get_db_block]
  set chains {}
  set channel [open $file]
  foreach line [split [read $channel] \n] {
    if {[regexp {^chain (\d+) (\S+) } $line -> index clock]} {
      lappend chains [list $index $clock {}]
    } elseif {[regexp {^  (\S+)$} $line -> name]} {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        error "scan_order: $name of $file is not in the database"
      }
      lset chains end 2 [concat [lindex $chains end 2] [list $inst]]
    }
  }
  close $channel
  return $chains
}

# The net one level above a leaf net: the input of the buffer or clock gate
# that drives it, or the leaf net itself
proc scan_order_parent {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return [$net getName]
  }
  set inst [$driver getInst]
  foreach pin {A CLK} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      return [[$iterm getNet] getName]
    }
  }
  return [$net getName]
}

proc scan_order_centroid {insts} {
  set sx 0.0
  set sy 0.0
  foreach inst $insts {
    lassign [scan_order_location $inst] x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
  }
  return [list [expr {$sx / [llength $insts]}] [expr {$sy / [llength $insts]}]]
}

# Index of the flop in a list nearest to a point
proc scan_order_nearest {insts x0 y0} {
  set best 0
  set best_distance 1e30
  for {set i 0} {$i < [llength $insts]} {incr i} {
    lassign [scan_order_location [lindex $insts $i]] x y
    set distance [expr {abs($x - $x0) + abs($y - $y0)}]
    if {$distance < $best_distance} {
      set best $i
      set best_distance $distance
    }
  }
  return [list $best $best_distance]
}

proc scan_order_chain {insts} {
  # Leaf groups by the net at the clock pin, inside groups by the net above
  # (scan_group_levels 2) or each on its own (1)
  set leaves {}
  set parents {}
  foreach inst $insts {
    set net [[$inst findITerm CLK] getNet]
    set leaf [$net getName]
    if {![dict exists $leaves $leaf]} {
      set parent [expr {$::scan_group_levels == 2 ? [scan_order_parent $net] : $leaf}]
      dict lappend parents $parent $leaf
    }
    dict lappend leaves $leaf $inst
  }
  # Top groups in bands north to south, alternating direction
  set keyed {}
  dict for {parent names} $parents {
    set members {}
    foreach leaf $names {
      lappend members {*}[dict get $leaves $leaf]
    }
    lassign [scan_order_centroid $members] x y
    set band [expr {int($y / $::scan_group_band)}]
    lappend keyed [list $band [expr {$band % 2 ? -$x : $x}] $names]
  }
  set ordered {}
  set last ""
  foreach entry [lsort -integer -decreasing -index 0 [lsort -real -index 1 $keyed]] {
    set names [lindex $entry 2]
    while {[llength $names]} {
      # The next leaf group: the one with a flop nearest the chain so far;
      # the chain starts at the northernmost flop of its first group
      if {$last eq ""} {
        set pick 0
        set members [dict get $leaves [lindex $names 0]]
        set best -1
        set best_y -1e30
        for {set i 0} {$i < [llength $members]} {incr i} {
          set y [lindex [scan_order_location [lindex $members $i]] 1]
          if {$y > $best_y} {
            set best $i
            set best_y $y
          }
        }
      } else {
        lassign [scan_order_location $last] lx ly
        set pick 0
        set best 0
        set best_distance 1e30
        for {set n 0} {$n < [llength $names]} {incr n} {
          lassign [scan_order_nearest [dict get $leaves [lindex $names $n]] $lx $ly] i distance
          if {$distance < $best_distance} {
            set pick $n
            set best $i
            set best_distance $distance
          }
        }
        set members [dict get $leaves [lindex $names $pick]]
      }
      set names [lreplace $names $pick $pick]
      # Inside the leaf group, each next flop is the nearest one left
      while {[llength $members]} {
        set last [lindex $members $best]
        lappend ordered $last
        set members [lreplace $members $best $best]
        if {[llength $members]} {
          lassign [scan_order_location $last] lx ly
          set best [lindex [scan_order_nearest $members $lx $ly] 0]
        }
      }
    }
  }
  return $ordered
}

# The last flop that is no synchronizer's first stage goes to the end
proc scan_order_avoid_sync_end {chain} {
  for {set index [expr {[llength $chain] - 1}]} {$index > 0} {incr index -1} {
    if {![string match $::sync_first_stage [[lindex $chain $index] getName]]} break
  }
  return [concat [lreplace $chain $index $index] [list [lindex $chain $index]]]
}

# Removes a buffer or delay cell left without loads, and any behind it that
# is then left without loads too. A flop's output net is never removed.
proc scan_order_remove_dead {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL" || [llength [$net getBTerms]]} return
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} return
    if {![regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} return
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    $iterm disconnect
    set inputs {}
    foreach input [$inst getITerms] {
      set input_net [$input getNet]
      if {$input_net eq "NULL" || [$input isSpecial] || [[$input getMTerm] getIoType] ne "INPUT"} continue
      $input disconnect
      lappend inputs [$input_net getName]
    }
    odb::dbInst_destroy $inst
    incr ::scan_order_removed
    foreach input_net $inputs {
      scan_order_remove_dead $input_net
    }
  }
  odb::dbNet_destroy $net
}

proc scan_order_output {inst} {
  return [[$inst findITerm QN] getNet]
}

set scan_order_removed 0
set scan_order_links {0 0 0}
set scan_order_chains [scan_order_read $run_dir/scan_chains.txt]
if {[llength $scan_order_chains] != $scan_core_chains + 1} {
  error "scan_order: [llength $scan_order_chains] chains in scan_chains.txt, not [expr {$scan_core_chains + 1}]"
}
set channel [open $run_dir/6_scan_chains.txt w]
puts $channel "# chain clock scan_in scan_out length; then each flop from scan_in to scan_out (SDFH, QN to SI, so every stage inverts)"
puts $channel "# ordered by clock leaf after the tree (flow/scan_order.tcl)"
foreach entry $scan_order_chains {
  lassign $entry index clock old
  set new [scan_order_avoid_sync_end [scan_order_chain $old]]
  if {[llength $new] != [llength $old] || [lsort [lmap inst $new {$inst getName}]] ne [lsort [lmap inst $old {$inst getName}]]} {
    error "scan_order: chain $index lost or gained flops"
  }
  # The chain's input net stays where placement and port buffering left it
  set first_net [[[lindex $old 0] findITerm SI] getNet]
  # The scan_out port's driver moves to the new last flop
  set out_net [[[ord::get_db_block] findBTerm "scan_out\[$index\]"] getNet]
  set out_driver [[$out_net getFirstOutput] getInst]
  if {[string match SDFH* [[$out_driver getMaster] getName]]} {
    error "scan_order: scan_out\[$index\] has no port buffer"
  }
  set out_input [$out_driver findITerm A]
  set old_out_net [$out_input getNet]

  set dead {}
  set previous $first_net
  foreach inst $new {
    set si [$inst findITerm SI]
    set old_net [$si getNet]
    if {$old_net ne $previous} {
      $si disconnect
      $si connect $previous
      if {$old_net ne "NULL"} {
        lappend dead [$old_net getName]
      }
    }
    set previous [scan_order_output $inst]
  }
  if {$old_out_net ne $previous} {
    $out_input disconnect
    $out_input connect $previous
    lappend dead [$old_out_net getName]
  }
  foreach name [lsort -unique $dead] {
    scan_order_remove_dead $name
  }

  set same 0
  set siblings 0
  set across 0
  for {set i 1} {$i < [llength $new]} {incr i} {
    set net [[[lindex $new $i] findITerm CLK] getNet]
    set previous_net [[[lindex $new [expr {$i - 1}]] findITerm CLK] getNet]
    if {[$net getName] eq [$previous_net getName]} {
      incr same
    } elseif {[scan_order_parent $net] eq [scan_order_parent $previous_net]} {
      incr siblings
    } else {
      incr across
    }
  }
  lset scan_order_links 0 [expr {[lindex $scan_order_links 0] + $same}]
  lset scan_order_links 1 [expr {[lindex $scan_order_links 1] + $siblings}]
  lset scan_order_links 2 [expr {[lindex $scan_order_links 2] + $across}]
  puts $channel "chain $index $clock scan_in\[$index\] scan_out\[$index\] [llength $new]"
  foreach inst $new {
    puts $channel "  [$inst getName]"
  }
  puts "scan_order: chain $index in $clock, [llength $new] flops, $same links within one leaf net, $siblings between leaf nets under one net, $across others"
}
close $channel
puts "scan_order: [lindex $scan_order_links 0] links within one leaf net, [lindex $scan_order_links 1] between leaf nets under one net, [lindex $scan_order_links 2] others; $scan_order_removed cells left without loads removed"
