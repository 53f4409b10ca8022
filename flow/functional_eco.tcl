source flow/common.tcl
source flow/held_route.tcl

# A functional ECO on a routed database. The change is a small module of
# logic (eco/NAME_patch.v), mapped to cells by flow/eco_patch.tcl, whose
# ports eco/NAME.tcl ties to nets and pins of the start database found by
# name; new flops are scan flops on the clock leaf and scan enable of a
# named neighbour and go into its chain just ahead of it. New cells take
# free sites near the pins that they connect, where only filler lies and no
# other net's wire runs on M1, V1 or M2; the filler there is removed and no
# base cell moves. Only the nets whose pins changed are routed again, around
# the held wires of all others, as in the split stage.
#
# The stage runs as sessions, ECO_STEP naming each:
#   edit     the new cells placed and connected, the changed nets' wires
#            removed
#   route    one round (ECO_ROUND) of routing the changed nets
#   check    the router's check of the round's result, every net regular
#   extract  extraction, in a session whose database is not written
#   report   one corner (ECO_CORNER): timing, slew and the new paths

set step $::env(ECO_STEP)
set eco $::env(ECO_NAME)
set reports $run_dir/reports
set block ""
set route_tag $eco

# Search window around a cell's target (um), widened up to three times
set search_dx 6.0
set search_dy 3.0
set clear_layers {M1 V1 M2}
set check_margin 1.0
set max_rounds 6
set scan_flop SDFHx1_ASAP7_75t_R
# Delay cells on the scan link from a new flop to its neighbour, which share
# a clock leaf: the link would otherwise have no delay beyond clock to QN
set link_cell BUFx2_ASAP7_75t_R
set link_cells 2
set fillers {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
             FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

proc note {line} {
  set channel [open $::reports/$::eco.txt a]
  puts $channel $line
  close $channel
  puts $line
}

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

proc read_changed_nets {file} {
  set names {}
  set channel [open $::run_dir/$file]
  foreach line [split [read $channel] \n] {
    if {[string trim $line] ne ""} {
      lappend names [lindex $line 0]
    }
  }
  close $channel
  return $names
}

# Database objects by name. Bus bits are escaped in the database's names.
proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$::block findInst [string map {\[ \\\[ \] \\\]} $name]]
  }
  if {$inst eq "NULL"} {
    error "eco: no instance $name"
  }
  return $inst
}

proc pin_net {name mterm} {
  set iterm [[find_inst $name] findITerm $mterm]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "eco: $name/$mterm has no net"
  }
  return [$iterm getNet]
}

proc output_net {name} {
  foreach iterm [[find_inst $name] getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  error "eco: the output of $name has no net"
}

proc named_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    error "eco: no net $name"
  }
  return $net
}

# Flops that reach a pin through logic alone
proc fanin_flops {name mterm} {
  set found {}
  set seen [dict create]
  set queue [list [pin_net $name $mterm]]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[[$inst getMaster] isSequential]} {
        lappend found [string map {\\ ""} [$inst getName]]
        continue
      }
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend queue [$input getNet]
        }
      }
    }
  }
  return [lsort -unique $found]
}

# The table's calls
set port_nets [dict create]
set rewires {}
set new_flops {}
set has_patch 1
set changed [dict create]

proc changed_net {net} {
  dict set ::changed [$net getName] 1
}

proc patch_input {port bit net} {
  dict set ::port_nets $port $bit $net
}

# An output drives the pin in place of its old net, or only names its net
proc patch_output {port bit {name ""} {mterm ""}} {
  lappend ::rewires [list $port $bit $name $mterm]
}

# A new scan flop on the clock leaf and scan enable of its neighbour, ahead
# of it in its chain
proc new_flop {name beside} {
  global block eco link_cells
  set neighbour [find_inst $beside]
  set flop [odb::dbInst_create $block $::flop_master $name]
  lappend ::flop_insts $flop
  lappend ::new_flops $name
  lassign [inst_centre $neighbour] cx cy
  place_new $flop $cx $cy
  foreach mterm {CLK SE} {
    set net [pin_net $beside $mterm]
    [$flop findITerm $mterm] connect $net
    changed_net $net
  }
  set qn [odb::dbNet_create $block ${eco}_[string map {. _ \[ _ \] _} $name]_qn]
  [$flop findITerm QN] connect $qn
  changed_net $qn

  # The neighbour's scan input moves to the new flop, and the new flop's QN
  # reaches the neighbour through the link cells
  set scan_in [[$neighbour findITerm SI] getNet]
  [$neighbour findITerm SI] disconnect
  [$flop findITerm SI] connect $scan_in
  changed_net $scan_in
  set source $qn
  for {set link 0} {$link < $link_cells} {incr link} {
    set cell [odb::dbInst_create $block $::link_master ${eco}_scan_link_[llength $::flop_insts]_$link]
    lappend ::link_insts $cell
    place_new $cell $cx $cy
    set link_net [odb::dbNet_create $block [$cell getName]_net]
    [$cell findITerm A] connect $source
    [$cell findITerm Y] connect $link_net
    changed_net $link_net
    set source $link_net
  }
  [$neighbour findITerm SI] connect $source
  set ::chains [chain_insert $::chains $name $beside]
  note "flop $name on [[pin_net $beside CLK] getName] beside $beside, ahead of it in its chain"
}

# A pin of a new flop on an existing net, for a trial without a patch
proc tie_pin {name mterm net} {
  [[find_inst $name] findITerm $mterm] connect $net
  changed_net $net
}

# Placement
proc filler_master {master} {
  return [expr {[lsearch -exact $::fillers [$master getName]] >= 0}]
}

# The nearest site near cx cy inside a row on which only filler lies, with
# no other net's wire on the clear layers over the cell: {x y orient
# fillers}, or "" when the window holds none
proc find_free_site {master cx cy placed scale} {
  set width [$master getWidth]
  set height [$master getHeight]
  set dx [dbu [expr {$::search_dx * $scale}]]
  set dy [dbu [expr {$::search_dy * $scale}]]
  set window [list [expr {$cx - $dx - $width}] [expr {$cy - $dy - $height}] [expr {$cx + $dx + $width}] [expr {$cy + $dy + $height}]]
  lassign $window wx0 wy0 wx1 wy1
  set cells {}
  set filler_cells {}
  foreach inst [$::block getInsts] {
    set box [$inst getBBox]
    if {[$box xMax] <= $wx0 || [$box xMin] >= $wx1 || [$box yMax] <= $wy0 || [$box yMin] >= $wy1} continue
    set entry [list - [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[filler_master [$inst getMaster]]} {
      lappend filler_cells [list $inst $entry]
    } else {
      lappend cells $entry
    }
  }
  foreach box $placed {
    lappend cells $box
  }
  foreach blockage [$::block getBlockages] {
    set box [$blockage getBBox]
    lappend cells [list - [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set wires [window_wire_boxes $window]
  set candidates {}
  foreach row [$::block getRows] {
    set rbox [$row getBBox]
    if {[$rbox yMax] <= $wy0 || [$rbox yMin] >= $wy1} continue
    set site_width [[$row getSite] getWidth]
    set ry [$rbox yMin]
    set x0 [expr {max([$rbox xMin], $wx0)}]
    set first [expr {[$rbox xMin] + (($x0 - [$rbox xMin] + $site_width - 1) / $site_width) * $site_width}]
    for {set x $first} {$x + $width <= min([$rbox xMax], $wx1)} {incr x $site_width} {
      set d [expr {abs($x + $width / 2 - $cx) + abs($ry + $height / 2 - $cy)}]
      lappend candidates [list $d $x $ry [$row getOrient]]
    }
  }
  foreach candidate [lsort -integer -index 0 $candidates] {
    lassign $candidate d x y orient
    set box [list - $x $y [expr {$x + $width}] [expr {$y + $height}]]
    set free 1
    foreach cell $cells {
      if {[overlaps $box $cell]} {
        set free 0
        break
      }
    }
    if {!$free} continue
    foreach wire $wires {
      if {[overlaps $box $wire]} {
        set free 0
        break
      }
    }
    if {!$free} continue
    set under {}
    foreach filler $filler_cells {
      if {[overlaps $box [lindex $filler 1]]} {
        lappend under [lindex $filler 0]
      }
    }
    return [list $x $y $orient $under]
  }
  return ""
}

proc place_new {inst cx cy} {
  set master [$inst getMaster]
  foreach scale {1 2 4 8} {
    set site [find_free_site $master $cx $cy $::placed $scale]
    if {$site ne ""} break
  }
  if {$site eq ""} {
    error "eco: no free site near [microns $cx] [microns $cy] um for [$inst getName]"
  }
  lassign $site x y orient under
  foreach filler $under {
    odb::dbInst_destroy $filler
    incr ::fillers_removed
  }
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend ::placed [list - $x $y [expr {$x + [$master getWidth]}] [expr {$y + [$master getHeight]}]]
  note [format "placed %s (%s) at %.3f %.3f um %s, %d fillers removed, target %.3f %.3f um" \
    [$inst getName] [$master getName] [microns $x] [microns $y] $orient [llength $under] [microns $cx] [microns $cy]]
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The scan chain record with a new flop ahead of its neighbour
proc chain_insert {chains name beside} {
  set lines {}
  set found 0
  set chain_line -1
  foreach line $chains {
    if {[string match "chain *" $line]} {
      set chain_line [llength $lines]
    }
    if {[string trim [string map {\\ ""} $line]] eq $beside} {
      if {$chain_line < 0} {
        error "eco: $beside lies before any chain line"
      }
      lappend lines "  [string map {\[ \\\[ \] \\\]} $name]"
      set header [lindex $lines $chain_line]
      lset header 5 [expr {[lindex $header 5] + 1}]
      lset lines $chain_line [join $header " "]
      incr found
    }
    lappend lines $line
  }
  if {$found != 1} {
    error "eco: $beside is in $found chains"
  }
  return $lines
}

switch -- $step {
  edit {
    file delete $reports/$eco.txt
    read_db $::env(ECO_START)
    set block [ord::get_db_block]
    set placed {}
    set fillers_removed 0
    set channel [open [file dirname $::env(ECO_START)]/6_scan_chains.txt]
    set chains [split [string trimright [read $channel] \n] \n]
    close $channel
    set flop_master [[ord::get_db] findMaster $scan_flop]
    set link_master [[ord::get_db] findMaster $link_cell]
    set flop_insts {}
    set link_insts {}

    # The ECO's flops, and its patch's ties to the start database
    source eco/$eco.tcl
    set channel [open $run_dir/6_scan_chains.txt w]
    puts $channel [join $chains \n]
    close $channel

    # The patch's cells, from the mapped module
    set cells {}
    if {$has_patch} {
      package require json
      set channel [open $run_dir/${eco}_patch.json]
      set netlist [json::json2dict [read $channel]]
      close $channel
      set module [dict get $netlist modules ${eco}_patch]
      set bit_nets [dict create]
      dict for {port info} [dict get $module ports] {
        set offset [expr {[dict exists $info offset] ? [dict get $info offset] : 0}]
        set index 0
        foreach bit [dict get $info bits] {
          set position [expr {$offset + $index}]
          incr index
          if {[dict get $info direction] eq "input"} {
            if {![dict exists $port_nets $port $position]} {
              error "eco: patch input $port\[$position\] is not tied to a net"
            }
            dict set bit_nets $bit [dict get $port_nets $port $position]
          }
        }
      }
      foreach rewire $rewires {
        lassign $rewire port position name mterm
        set info [dict get $module ports $port]
        set offset [expr {[dict exists $info offset] ? [dict get $info offset] : 0}]
        set bit [lindex [dict get $info bits] [expr {$position - $offset}]]
        if {[dict exists $bit_nets $bit]} {
          error "eco: patch output $port\[$position\] is an input or another output"
        }
        set net_name [expr {[llength [dict get $info bits]] > 1 ? "${eco}_${port}_$position" : "${eco}_$port"}]
        set net [odb::dbNet_create $block $net_name]
        dict set bit_nets $bit $net
        changed_net $net
        if {$name ne ""} {
          set iterm [[find_inst $name] findITerm $mterm]
          set old [$iterm getNet]
          if {$old ne "NULL"} {
            $iterm disconnect
            changed_net $old
          }
          $iterm connect $net
          note "rewired $name/$mterm from [expr {$old eq "NULL" ? "no net" : [$old getName]}] to $net_name"
        }
      }
      dict for {port info} [dict get $module ports] {
        if {[dict get $info direction] ne "output"} continue
        foreach bit [dict get $info bits] {
          if {![dict exists $bit_nets $bit]} {
            error "eco: patch output $port has no place in eco/$eco.tcl"
          }
        }
      }

      set index 0
      dict for {cell_name cell} [dict get $module cells] {
        set type [dict get $cell type]
        set master [[ord::get_db] findMaster $type]
        if {$master eq "NULL"} {
          error "eco: no master $type for $cell_name"
        }
        set inst [odb::dbInst_create $block $master ${eco}_cell_$index]
        incr index
        dict for {mterm bits} [dict get $cell connections] {
          set bit [lindex $bits 0]
          if {$bit in {0 1 x z}} {
            error "eco: $cell_name/$mterm is tied to $bit"
          }
          if {![dict exists $bit_nets $bit]} {
            dict set bit_nets $bit [odb::dbNet_create $block ${eco}_net_$bit]
          }
          set net [dict get $bit_nets $bit]
          [$inst findITerm $mterm] connect $net
          changed_net $net
        }
        lappend cells $inst
      }
    }

    # Targets: the centre of the base pins on a cell's nets, then of its
    # placed neighbours, for cells that meet only other new cells
    set target [dict create]
    foreach pass {1 2 3 4 5 6} {
      foreach inst $cells {
        if {[dict exists $target [$inst getName]]} continue
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
          foreach other [$net getITerms] {
            set other_inst [$other getInst]
            if {$other_inst eq $inst} continue
            if {[lsearch -exact $cells $other_inst] < 0} {
              if {$pass > 1} continue
              lassign [inst_centre $other_inst] x y
            } elseif {[dict exists $target [$other_inst getName]] && $pass > 1} {
              lassign [dict get $target [$other_inst getName]] x y
            } else {
              continue
            }
            lappend xs $x
            lappend ys $y
          }
        }
        if {[llength $xs]} {
          dict set target [$inst getName] [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
                                                [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
        }
      }
    }
    foreach inst $cells {
      if {![dict exists $target [$inst getName]]} {
        error "eco: [$inst getName] meets no placed pin"
      }
      place_new $inst {*}[dict get $target [$inst getName]]
    }

    # Wires of every changed net removed
    dict for {name -} $changed {
      set wire [[$block findNet $name] getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
    add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
    add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
    global_connect
    set channel [open $run_dir/${eco}_changed.txt w]
    foreach name [dict keys $changed] {
      puts $channel [list $name]
    }
    close $channel
    set channel [open $run_dir/${eco}_new_cells.txt w]
    foreach inst [concat $flop_insts $link_insts $cells] {
      puts $channel [list [$inst getName]]
    }
    close $channel
    file delete $run_dir/${eco}_extra.txt
    set flops [llength $new_flops]
    set links [expr {$flops * $link_cells}]
    note "edit: [llength $cells] logic cells, $flops flops, $links scan link cells ([expr {[llength $cells] + $flops + $links}] instances added), $fillers_removed fillers removed, [dict size $changed] nets to route"
    write_db $run_dir/${eco}_edit.odb
  }
  route {
    # Round 1 routes the edit's nets. A later round starts from the last
    # round's result and routes again only the nets of the markers that its
    # check found, changed and other alike, so that wires without a marker
    # stay as they are and the rounds settle.
    set round $::env(ECO_ROUND)
    if {$round == 1} {
      read_db $run_dir/${eco}_edit.odb
      set block [ord::get_db_block]
      set changed_names [read_changed_nets ${eco}_changed.txt]
      set routed_names $changed_names
    } else {
      read_db $run_dir/${eco}_routed.odb
      set block [ord::get_db_block]
      set changed_names [read_changed_nets ${eco}_extra.txt]
      set routed_names [read_changed_nets ${eco}_routed.txt]
      foreach name $changed_names {
        if {[$block findNet $name] eq "NULL"} {
          error "eco: $name of the router's check is no net"
        }
        if {[lsearch -exact $routed_names $name] < 0} {
          lappend routed_names $name
        }
      }
    }
    set channel [open $run_dir/${eco}_routed.txt w]
    foreach name $routed_names {
      puts $channel [list $name]
    }
    close $channel
    # The clash check of the new cells against held wires applies to the
    # start database's wires; later rounds hold wires that the router laid
    # with the cells in place
    set new_cells {}
    foreach name [expr {$round == 1 ? [read_changed_nets ${eco}_new_cells.txt] : {}}] {
      set box [[find_inst $name] getBBox]
      lappend new_cells [list $name [list - [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
    }
    write_def $run_dir/${eco}_round.def
    set patches [def_patches $run_dir/${eco}_round.def]
    set_routing_layers -signal $signal_layers -clock $clock_layers
    set_global_routing_layer_adjustment M2 0.60
    set_global_routing_layer_adjustment M3 0.50
    set_global_routing_layer_adjustment M4 0.40
    set_global_routing_layer_adjustment M5-M6 0.10
    set_global_routing_layer_adjustment M7 0.30
    foreach name $changed_names {
      set wire [[$block findNet $name] getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
    route_round $changed_names $new_cells $patches $round
    write_db $run_dir/${eco}_routed.odb
  }
  check {
    # Every marker that this round can have made lies on a net that it
    # routed, so the check covers those nets' region. Pairs left after the
    # last round are written down and left to the sign-off routing check,
    # whose checker also drops the false markers at its tiles' edges that
    # this one reports.
    set round $::env(ECO_ROUND)
    read_db $run_dir/${eco}_routed.odb
    set block [ord::get_db_block]
    set round_names [read_changed_nets [expr {$round == 1 ? "${eco}_changed.txt" : "${eco}_extra.txt"}]]
    lassign [region_markers $round_names $round] pairs own
    note "route round $round: [llength $pairs] router-check markers between a routed net and another, $own on a routed net alone"
    if {![llength $pairs]} {
      exit
    }
    if {$round >= $max_rounds} {
      note "route round $round: left for the sign-off routing check: [lsort -unique $pairs]"
      exit
    }
    set channel [open $run_dir/${eco}_extra.txt w]
    foreach name [lsort -unique [concat {*}$pairs]] {
      puts $channel [list $name]
    }
    close $channel
    exit 3
  }
  extract {
    # The finish stage reads the routed database and its parasitics under
    # the split stage's names
    read_db $run_dir/${eco}_routed.odb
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
    write_spef $run_dir/7_split.spef
    file copy -force $run_dir/${eco}_routed.odb $run_dir/7_split.odb
  }
  report {
    set corner $::env(ECO_CORNER)
    read_db $run_dir/7_split.odb
    read_one_corner $corner
    set ::clock_tree_built 1
    read_sdc $::env(SDC_FUNC)
    read_spef -corner $corner $run_dir/7_split.spef
    set block [ord::get_db_block]
    set setup [sta::worst_slack -scene $corner -max]
    set hold_func [sta::worst_slack -scene $corner -min]
    unset_case_analysis [get_ports scan_en]
    set hold [sta::worst_slack -scene $corner -min]
    note [format "after %s at %s: setup %7.1f ps, hold %6.1f ps (scan_en 0: %6.1f), slew violations %d, cap violations %d" \
      $eco $corner $setup $hold $hold_func [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
    set_case_analysis 0 [get_ports scan_en]
    set pins {}
    foreach name [read_changed_nets ${eco}_new_cells.txt] {
      set inst [find_inst $name]
      foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} continue
        lappend pins [sta::find_pin [$iterm getName]]
      }
    }
    set worst_setup 1e30
    set worst_hold 1e30
    foreach pin $pins {
      set worst_setup [expr {min($worst_setup, [get_property $pin slack_max])}]
      set worst_hold [expr {min($worst_hold, [get_property $pin slack_min])}]
    }
    note [format "  %s new cells' pins at %s, func mode: worst setup %.1f ps, worst hold %.1f ps over %d pins" \
      $eco $corner $worst_setup $worst_hold [llength $pins]]
    if {[llength $pins]} {
      report_checks -path_delay max -through $pins -digits 1 -fields {slew cap fanout} > $reports/${eco}_setup_$corner.txt
      report_checks -path_delay min -through $pins -digits 1 -fields {slew cap fanout} > $reports/${eco}_hold_$corner.txt
    }
  }
  default {
    error "eco: unknown ECO_STEP $step"
  }
}
