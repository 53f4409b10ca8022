# Scan chains stitched by location: eight in clk_core and one in clk_reg, each
# inside one domain, so no lockup latch is needed. Flops behind clock gates
# follow their root clock.

set block [ord::get_db_block]

proc scan_flops {clock} {
  set found {}
  foreach cell [all_registers -clock $clock -edge_triggered] {
    set inst [sta::sta_to_db_inst $cell]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return $found
}

proc location {inst} {
  set box [$inst getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# North to south in bands of 5 um, alternating direction, so every chain ends
# in the south near the scan pins.
proc snake {insts} {
  set keyed {}
  foreach inst $insts {
    lassign [location $inst] x y
    set band [expr {int($y / 5.0)}]
    set along [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $along $inst]
  }
  set ordered {}
  foreach entry [lsort -integer -decreasing -index 0 [lsort -real -index 1 $keyed]] {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}

# A chain never ends on a synchronizer's first stage: its output would then
# drive scan_out directly, beside the scan muxes that case analysis holds.
proc avoid_sync_end {chain} {
  for {set index [expr {[llength $chain] - 1}]} {$index > 0} {incr index -1} {
    if {![string match $::sync_first_stage [[lindex $chain $index] getName]]} break
  }
  return [concat [lreplace $chain $index $index] [list [lindex $chain $index]]]
}

# Removes a driver left without loads, and the tie cell behind it
proc remove_dead_driver {net} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    $iterm disconnect
    foreach input [$inst getITerms] {
      set input_net [$input getNet]
      if {$input_net eq "NULL" || [$input isSpecial] || [[$input getMTerm] getIoType] ne "INPUT"} continue
      $input disconnect
      if {[llength [$input_net getITerms]] == 1 && [llength [$input_net getBTerms]] == 0} {
        remove_dead_driver $input_net
      }
    }
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
}

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $bterm connect $net
  }
  return $net
}

proc stitch {index chain} {
  set previous [port_net "scan_in\[$index\]"]
  foreach inst $chain {
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  set scan_output [[ord::get_db_block] findBTerm "scan_out\[$index\]"]
  set old_net [$scan_output getNet]
  $scan_output disconnect
  if {$old_net ne "NULL"} {
    remove_dead_driver $old_net
  }
  $scan_output connect $previous
}

set core_flops [scan_flops clk_core]
set reg_flops [scan_flops clk_reg]

# Every scan flop in exactly one domain
set domain {}
foreach inst $core_flops { dict lappend domain [$inst getName] clk_core }
foreach inst $reg_flops { dict lappend domain [$inst getName] clk_reg }
set missing 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  if {![dict exists $domain [$inst getName]] || [llength [dict get $domain [$inst getName]]] != 1} {
    puts "scan_stitch: [$inst getName] is in domains {[expr {[dict exists $domain [$inst getName]] ? [dict get $domain [$inst getName]] : {}}]}"
    incr missing
  }
}
if {$missing} {
  error "scan_stitch: $missing scan flops are not in exactly one domain"
}

# Eight west-to-east strips of equal count in clk_core
set by_x {}
foreach inst $core_flops {
  lappend by_x [list [lindex [location $inst] 0] $inst]
}
set by_x [lsort -real -index 0 $by_x]
set chains {}
set total [llength $by_x]
for {set i 0} {$i < $scan_core_chains} {incr i} {
  set first [expr {$i * $total / $scan_core_chains}]
  set last [expr {($i + 1) * $total / $scan_core_chains - 1}]
  set strip {}
  foreach entry [lrange $by_x $first $last] {
    lappend strip [lindex $entry 1]
  }
  lappend chains [avoid_sync_end [snake $strip]]
}
lappend chains [avoid_sync_end [snake $reg_flops]]

set channel [open $run_dir/scan_chains.txt w]
puts $channel "# chain clock scan_in scan_out length; then each flop from scan_in to scan_out (SDFH, QN to SI, so every stage inverts)"
set index 0
foreach chain $chains {
  set clock [expr {$index == $scan_reg_chain ? "clk_reg" : "clk_core"}]
  stitch $index $chain
  puts $channel "chain $index $clock scan_in\[$index\] scan_out\[$index\] [llength $chain]"
  foreach inst $chain {
    puts $channel "  [$inst getName]"
  }
  puts "scan_stitch: chain $index in $clock, [llength $chain] flops"
  incr index
}
close $channel
