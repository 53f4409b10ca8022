# Routing of changed nets on a routed database, around the held wires of all
# other nets, and the router's check of the result. The split stage uses the
# same method; see flow/split.tcl for why each net is held as special wires.
# The caller sets ::block, ::reports, ::run_dir, ::clear_layers,
# ::check_margin and ::route_tag (a prefix for reports and the database
# written on a failure), and defines note.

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

proc load_timing {db spef corner} {
  global block run_dir
  read_db $run_dir/$db
  read_one_corner $corner
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FUNC)
  read_spef -corner $corner $run_dir/$spef
  set block [ord::get_db_block]
}

# Every shape of a net's routed wire: {layer xmin ymin xmax ymax via}
proc wire_shapes {wire} {
  set shapes {}
  set itr [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $itr begin $wire
  while {[$itr getNextPath $path]} {
    while {[$itr getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lassign [$shape getViaXY] x y
        lappend shapes [list via $via $x $y]
      } else {
        lappend shapes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  return $shapes
}

# Cut and metal boxes of a via placed at x y: {layer xmin ymin xmax ymax}
proc via_boxes {via x y} {
  set boxes {}
  foreach box [$via getBoxes] {
    set layer [$box getTechLayer]
    if {$layer eq "NULL"} continue
    lappend boxes [list [$layer getName] [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] \
      [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]]
  }
  return $boxes
}

proc boxes_of {shapes} {
  set boxes {}
  foreach shape $shapes {
    if {[lindex $shape 0] eq "via"} {
      lassign $shape - via x y
      lappend boxes {*}[via_boxes $via $x $y]
    } else {
      lappend boxes $shape
    }
  }
  return $boxes
}

proc overlaps {a b} {
  lassign $a - ax0 ay0 ax1 ay1
  lassign $b - bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc changed_patches {patches changed} {
  set count 0
  foreach name $changed {
    if {[dict exists $patches $name]} {
      incr count [llength [dict get $patches $name]]
    }
  }
  return $count
}

# Boxes of other nets' wires on the clear layers near a window: {layer x0 y0
# x1 y1 net}. Every net's wires count, with the router's patches, as in the
# route rounds' check of new cells: on run base-9's ECO 1 database, ECO 2's
# flop u_reg_file.guard_set was placed under an M2 wire of a net with no pin
# within 6 um of it, which the nets of nearby cells alone left out, and the
# route round stopped on the clash. The boxes are gathered once a session,
# before any new cell has a wire.
proc window_wire_boxes {window} {
  if {![info exists ::clear_wire_boxes]} {
    set ::clear_wire_boxes {}
    set def $::run_dir/clear_wires.def
    write_def $def
    set patches [def_patches $def]
    file delete $def
    foreach net [$::block getNets] {
      if {[$net isSpecial]} continue
      set wire [$net getWire]
      if {$wire eq "NULL"} continue
      set shapes [wire_shapes $wire]
      if {[dict exists $patches [$net getName]]} {
        lappend shapes {*}[dict get $patches [$net getName]]
      }
      foreach box [boxes_of $shapes] {
        if {[lsearch -exact $::clear_layers [lindex $box 0]] < 0} continue
        lappend ::clear_wire_boxes [concat $box [list [$net getName]]]
      }
    }
  }
  lassign $window wx0 wy0 wx1 wy1
  set boxes {}
  foreach box $::clear_wire_boxes {
    if {[overlaps [list - $wx0 $wy0 $wx1 $wy1] $box]} {
      lappend boxes $box
    }
  }
  return $boxes
}

# The router's patches (RECT in a wire) are not among the path shapes, so
# they are read from the database's DEF: {net {{layer x0 y0 x1 y1} ...}}
proc def_patches {file} {
  set patches [dict create]
  set channel [open $file]
  set in_nets 0
  set net ""
  while {[gets $channel line] >= 0} {
    if {!$in_nets} {
      if {[regexp {^NETS } $line]} {
        set in_nets 1
      }
      continue
    }
    if {[regexp {^END NETS} $line]} break
    if {[regexp {^\s*- (\S+)} $line -> name]} {
      set net $name
    }
    if {[string first RECT $line] < 0} continue
    if {![regexp {(?:NEW|ROUTED) (\S+)(?: TAPER| TAPERRULE \S+)? \( (-?\d+) (-?\d+)(?: -?\d+)? \) RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)} \
          $line -> layer x y dx0 dy0 dx1 dy1]} {
      close $channel
      error "route: unparsed patch in $file: $line"
    }
    dict lappend patches $net [list $layer [expr {$x + $dx0}] [expr {$y + $dy0}] [expr {$x + $dx1}] [expr {$y + $dy1}]]
  }
  close $channel
  if {!$in_nets} {
    error "route: no NETS section in $file"
  }
  return $patches
}

# Number of decoded steps of a wire, patches included
proc wire_steps {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set steps 0
  while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
    incr steps
  }
  return $steps
}

# Checksum of a net's wire: shape count and coordinate sums, vias by name,
# and the number of decoded steps
proc wire_signature {wire} {
  set count [wire_steps $wire]
  set sum 0
  set names ""
  foreach shape [wire_shapes $wire] {
    incr count
    if {[lindex $shape 0] eq "via"} {
      lassign $shape - via x y
      append names [$via getName]
      set sum [expr {$sum + $x * 3 + $y * 7}]
    } else {
      lassign $shape layer x0 y0 x1 y1
      append names $layer
      set sum [expr {$sum + $x0 + 3 * $y0 + 5 * $x1 + 7 * $y1}]
    }
  }
  return [list $count $sum [zlib crc32 $names]]
}

# A net routed in an earlier round may run over the new cells it connects
proc net_reaches {net inst_name} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getInst] getName] eq $inst_name} {
      return 1
    }
  }
  return 0
}

# One route round: every net but the changed ones held, the changed nets
# routed, the held nets released and compared with their checksums
proc route_round {changed new_cells patches round} {
  set block $::block
  set held {}
  set special_iterms {}
  set signatures [dict create]
  set boxes 0
  set patch_count 0
  set clashes {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    if {[lsearch -exact $changed [$net getName]] >= 0} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      set shapes [wire_shapes $wire]
      dict set signatures [$net getName] [wire_signature $wire]
      if {[dict exists $patches [$net getName]]} {
        lappend shapes {*}[dict get $patches [$net getName]]
        incr patch_count [llength [dict get $patches [$net getName]]]
      }
      set swire [odb::dbSWire_create $net ROUTED]
      foreach shape $shapes {
        if {[lindex $shape 0] eq "via"} {
          lassign $shape - via x y
          odb::dbSBox_create $swire $via $x $y NONE
        } else {
          lassign $shape layer x0 y0 x1 y1
          odb::dbSBox_create $swire [[ord::get_db_tech] findLayer $layer] $x0 $y0 $x1 $y1 NONE
        }
        incr boxes
      }
      foreach box [boxes_of $shapes] {
        if {[lsearch -exact $::clear_layers [lindex $box 0]] < 0} continue
        foreach cell $new_cells {
          if {[overlaps $box [lindex $cell 1]] && ![net_reaches $net [lindex $cell 0]]} {
            lappend clashes "[lindex $cell 0] under [$net getName] on [lindex $box 0]"
          }
        }
      }
    }
    # The router reads every net's guides from the database; a held net
    # keeps its wires and loses only its guides, which nothing after
    # routing reads
    $net clearGuides
    $net setSpecial
    foreach iterm [$net getITerms] {
      if {![$iterm isSpecial]} {
        $iterm setSpecial
        lappend special_iterms $iterm
      }
    }
    lappend held $net
  }
  note "route round $round: [llength $held] nets held with $boxes shapes ($patch_count patches), [llength $changed] nets to route"
  if {$patch_count != [expr {[dict size $patches] ? [llength [concat {*}[dict values $patches]]] : 0}] - [changed_patches $patches $changed]} {
    error "route: patches of unknown nets in the DEF"
  }
  if {[llength $clashes]} {
    error "route: new cells under other nets' wires: [lrange $clashes 0 9]"
  }
  global_route -allow_congestion -verbose
  set report $::reports/${::route_tag}_drc_$round.rpt
  file delete $report
  # The router writes new access points; with the old ones of the routed
  # database in place it stops with a segmentation fault
  foreach ap [$block getAccessPoints] {
    odb::dbAccessPoint_destroy $ap
  }
  # The router removes the wires of every net that it did not route, so
  # the held wires are detached from their nets while it runs
  set detached {}
  foreach net $held {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      $wire detach
      lappend detached $net $wire
    }
  }
  detailed_route -output_drc $report -verbose 1
  foreach {net wire} $detached {
    if {[$net getWire] ne "NULL"} {
      error "route: the router gave the held net [$net getName] a wire"
    }
    $wire attach $net
  }
  set markers 0
  if {[file exists $report]} {
    set channel [open $report]
    foreach line [split [read $channel] \n] {
      if {[string match "violation type:*" [string trim $line]]} {
        incr markers
      }
    }
    close $channel
  }
  # Release the held nets and compare their wires with the checksums
  foreach iterm $special_iterms {
    $iterm clearSpecial
  }
  set differ {}
  foreach net $held {
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    $net clearSpecial
    set wire [$net getWire]
    set signature [expr {$wire eq "NULL" ? "" : [wire_signature $wire]}]
    set before [expr {[dict exists $signatures [$net getName]] ? [dict get $signatures [$net getName]] : ""}]
    if {$signature ne $before} {
      lappend differ [$net getName]
    }
  }
  set unrouted {}
  foreach name $changed {
    if {[[$block findNet $name] getWire] eq "NULL"} {
      lappend unrouted $name
    }
  }
  note "route round $round: router markers $markers, held nets changed [llength $differ], changed nets unrouted [llength $unrouted]"
  if {[llength $differ] || [llength $unrouted] || $markers} {
    write_db $::run_dir/${::route_tag}_failed.odb
    error "route: held nets changed: [lrange $differ 0 9]; unrouted: $unrouted; markers: $markers"
  }
}

# The router's check over the changed nets' region, with every net regular:
# the pairs of nets of each marker that holds a changed net and another net,
# and the number of markers on a changed net alone
# Boxes around the changed nets' wires, merged where they overlap
proc changed_regions {changed} {
  set margin [dbu $::check_margin]
  set regions {}
  foreach name $changed {
    set wire [[$::block findNet $name] getWire]
    if {$wire eq "NULL"} continue
    set x0 1e12
    set y0 1e12
    set x1 -1e12
    set y1 -1e12
    foreach box [boxes_of [wire_shapes $wire]] {
      lassign $box - bx0 by0 bx1 by1
      set x0 [expr {min($x0, $bx0)}]
      set y0 [expr {min($y0, $by0)}]
      set x1 [expr {max($x1, $bx1)}]
      set y1 [expr {max($y1, $by1)}]
    }
    lappend regions [list - [expr {int($x0) - $margin}] [expr {int($y0) - $margin}] [expr {int($x1) + $margin}] [expr {int($y1) + $margin}]]
  }
  set merged 1
  while {$merged} {
    set merged 0
    set result {}
    foreach region $regions {
      set joined 0
      for {set i 0} {$i < [llength $result]} {incr i} {
        set other [lindex $result $i]
        if {[overlaps $region $other]} {
          lassign $region - ax0 ay0 ax1 ay1
          lassign $other - bx0 by0 bx1 by1
          lset result $i [list - [expr {min($ax0, $bx0)}] [expr {min($ay0, $by0)}] [expr {max($ax1, $bx1)}] [expr {max($ay1, $by1)}]]
          set joined 1
          set merged 1
          break
        }
      }
      if {!$joined} {
        lappend result $region
      }
    }
    set regions $result
  }
  return [lsort -integer -index 1 [lsort -integer -index 2 $regions]]
}

# The router's check over the changed nets' regions, with every net regular:
# the pairs of nets of each marker that holds a changed net and another net,
# and the number of markers on a changed net alone
proc region_markers {changed round} {
  set pairs {}
  set own 0
  set index 0
  foreach region [changed_regions $changed] {
    incr index
    set box [lrange $region 1 end]
    set report $::reports/${::route_tag}_check_${round}_$index.rpt
    file delete $report
    drt::check_drc -box $box -output_file $report -marker_name ${::route_tag}_check_${round}_$index
    if {![file exists $report]} {
      error "route: the router's check wrote no report"
    }
    set count 0
    set channel [open $report]
    foreach line [split [read $channel] \n] {
      if {[string match "violation type:*" [string trim $line]]} {
        incr count
      }
      if {![regexp {^\s*srcs:(.*)$} $line -> sources]} continue
      set nets {}
      foreach source [regexp -all -inline {\S+} $sources] {
        if {[regexp {^net:(.+)$} $source -> name]} {
          lappend nets $name
        }
      }
      set mine 0
      foreach name $nets {
        if {[lsearch -exact $changed $name] >= 0} {
          set mine 1
        }
      }
      if {!$mine} continue
      if {[llength [lsort -unique $nets]] > 1} {
        lappend pairs [lsort -unique $nets]
      } else {
        incr own
      }
    }
    close $channel
    note [format "route round %d: router check of %.1f %.1f %.1f %.1f um: %d markers" $round \
      [microns [lindex $box 0]] [microns [lindex $box 1]] [microns [lindex $box 2]] [microns [lindex $box 3]] $count]
  }
  if {!$index} {
    error "route: no changed net has a wire to check"
  }
  return [list $pairs $own]
}
