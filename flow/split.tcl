source flow/common.tcl
source flow/hold_margins.tcl

# Net split on the routed database: a net whose pins miss the slew limit
# after the threshold ECO gets its loads shared among new buffers, and only
# the changed nets are routed again.
#
# A plain detailed route after inserting cells goes over the whole die here
# (it had done 10% of its first pass after 30 minutes). So the route session
# holds every other net's wires as they are. For the session, each unchanged
# net is made special, with a copy of its wire's shapes and of its patches
# (read from the database's DEF, since the path shapes leave them out) as
# special wires, which the router keeps clear of and never moves; its own
# wire is detached from it while the router runs, since the router removes
# the wires of the nets that it does not route, and its guides are dropped.
# Only the changed nets are then globally and detailed routed. Afterwards
# the copies are removed, the wires attached again and the nets made regular;
# each held net's wire is compared with a checksum taken before (shapes,
# coordinates, via names, decoded steps), and any difference, any router
# marker or any unrouted changed net stops the stage.
#
# The router's count in that session misses spacing between a changed net
# and a held one (three corner-spacing markers were first found so, by the
# sign-off command's routing check), so a session of its own runs the
# router's check over the changed nets' region with every net regular. The
# other net of each marker between a changed net and another is then routed
# again with the changed nets, in a new round from the edited database, up
# to four rounds. A marker on a changed net alone is counted and left.
#
# The stage runs as sessions, SPLIT_STEP naming each:
#   find     SS and FF: the nets with a pin over its slew limit
#   clock    TT: the buffers that drive a clock pin over the clock slew
#            target, and the size that each is given
#   skew     SS and FF: the clock step's sizes applied, then the buffers
#            that drive the latest clk_core register while the spread is
#            over the skew target, and a larger size for each
#   hold     SS alone, then FF alone: the endpoints under the hold margin
#   edit     the clock buffers resized and placed again near their old
#            place, the buffers placed at the centres of their load groups,
#            and delay cells ahead of the hold endpoints, on free sites
#            without wires of other nets on M1, V1 or M2 above them; the
#            changed nets' wires removed
#   route    one round (SPLIT_ROUND): the changed nets routed around the
#            held nets
#   check    the router's check of the round's result, every net regular
#   extract  extraction, in a session whose database is not written
#   setup    FF alone: each cell's hold slack; then SS alone: endpoints
#            under the setup margin get faster flavours where FF hold
#            allows
#   report   SS, FF and TT, each alone: timing and slew after the split,
#            and at TT the clock pins' slew

set step $::env(SPLIT_STEP)
set reports $run_dir/reports
set block ""

# Loads a split buffer drives at most, and the buffer
set split_loads 26
set split_buffer BUFx6f_ASAP7_75t_L
# Nets with fewer loads are not split (a slew miss there is a driver matter)
set split_min_loads 16
# Hold margin that delay cells restore after the swaps. Flat timing of a
# top that places a block reads hold inside it 4 to 6 ps worse than the block
# alone, so the block keeps 10 ps.
set split_hold_margin_ps 10.0
# Scan-in links keep split_scan_hold_margin_ps (flow/hold_margins.tcl)
set hold_cell BUFx2_ASAP7_75t_R
# One cell's delay at FF with a single load, for the chain length
set hold_cell_ps 8.0
# A delay cell costs a data endpoint about this much setup at SS, with its
# wires: one took u_bit_packer.enc_data[8] from +15.1 to -16.2 ps (run
# base-7). An endpoint whose hold is already met keeps its slack instead when
# the cells would leave less than the timing ECO's 5 ps of setup.
set hold_cell_ss_ps 32.0
set split_setup_margin_ps 5.0
# Setup after the split. The skew step's larger drivers bring their
# registers' clocks earlier, and no later stage repairs setup: on run
# base-10's database, leaf 25's BUFx12f took the gaze port registers' setup
# at SS from +3.1 to -12.6 ps, while their hold at FF kept +77.5 ps behind
# three hold buffers. So once the split is routed and extracted, each
# endpoint under split_setup_margin_ps at SS gets the cells of its worst
# path one flavour faster, in path order, where the paths through the cell
# kept split_swap_hold_reserve_ps of hold at FF (timed on the same database
# in a session of its own, scan_en free). A swap moves no wire.
set split_swap_hold_reserve_ps 20.0
# Sign-off holds the slew at every clock pin to 60 ps at TT, where the
# library's own limit and the SDC's bind nowhere near. A clock net with a
# sink over the target at TT gets its buffer driver resized up the ladder,
# in its own flavour: the smallest size whose slew, estimated on the same
# parasitics, meets the target, else the largest. On run base-9 three
# leaves of the free registers' tree (BUFx8, 30 to 32 loads over up to
# 70 um) reached 64.4, 60.2 and 57.8 ps; most of that is the wire, so
# BUFx24 takes the worst to 55.0 ps only. The margin of 8 ps covers the new
# routes of the driver's two nets (with a target of 56 ps, leaf 10's BUFx10
# came out at 58.1 ps against its estimate of 54.6) and the scan flop that
# ECO 2 puts on that leaf.
set clock_slew_limit_ps 60.0
set clock_slew_target_ps 52.0
set clock_drive_ladder {BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}
# The flow's clock report holds the spread of clk_core's register arrivals
# to 30 ps at SS and at FF. The timing ECO's balance swaps flavours only, so
# a leaf whose driver and the cells above it are SL already stays late. On
# run base-10 one leaf of the free registers' tree (clknet_leaf_25: BUFx8 SL
# behind two SL buffers, 32 loads) held the latest arrival at both corners,
# 249.5 ps at FF against the earliest register's 217.4 ps (32.0 ps); with a
# BUFx12f the same wires gave an estimate of 28.3 ps. The skew step takes
# the latest register's net at the corner with the wider spread and gives
# its buffer driver the ladder's size that narrows the spread most, at least
# by clock_skew_gain_ps, up to clock_skew_nets nets. Its target keeps 2 ps
# for the new routes of the drivers' nets.
set clock_skew_target_ps 28.0
set clock_skew_gain_ps 0.5
set clock_skew_nets 4
# Site search around a load group's centre (um)
set search_dx 4.0
set search_dy 3.0
# Layers above a new cell that must hold no wire of another net
set clear_layers {M1 V1 M2}
# Route rounds at most, and the margin of the router's check around the
# changed nets (um)
set max_rounds 4
set check_margin 1.0

proc note {line} {
  set channel [open $::reports/split.txt a]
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

proc load_timing {db spef corner} {
  global block run_dir
  read_db $run_dir/$db
  read_one_corner $corner
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FUNC)
  read_spef -corner $corner $run_dir/$spef
  set block [ord::get_db_block]
}

# The same with the parasitics read ahead of the SDC, as sign-off reads
# them: the SDC's helper then picks the register from which the port budgets
# count on the extracted clock arrivals. (Read after the SDC, the routed
# enc_valid_q port path of run base-9 showed +7.4 ps of setup at SS where
# sign-off showed +0.04.)
proc load_timing_signoff {db spef corner} {
  global block run_dir
  read_db $run_dir/$db
  read_one_corner $corner
  set ::clock_tree_built 1
  read_spef -corner $corner $run_dir/$spef
  read_sdc $::env(SDC_FUNC)
  set block [ord::get_db_block]
}

# Threshold flavour one step faster, on the same outline; 1 if swapped
proc flavour_faster {inst} {
  set master [[$inst getMaster] getName]
  if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $master -> base vt]} {
    return 0
  }
  set new [[ord::get_db] findMaster ${base}[dict get {R L L SL} $vt]]
  if {$new eq "NULL"} {
    return 0
  }
  if {[$new getWidth] != [[$inst getMaster] getWidth] || [$new getHeight] != [[$inst getMaster] getHeight]} {
    error "split: $master and [$new getName] differ in outline"
  }
  $inst swapMaster $new
  return 1
}

# Worst slack of the paths through a cell's outputs (ps)
proc cell_output_slack {inst min_max} {
  set worst 1e30
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
    if {$pin eq ""} continue
    set slack [get_property $pin slack_$min_max]
    if {[string is double -strict $slack]} {
      set worst [expr {min($worst, $slack)}]
    }
  }
  return $worst
}

# A cell that drives a clock net
proc drives_clock {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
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

proc read_split_nets {} {
  set names {}
  set channel [open $::run_dir/7_split_nets.txt]
  foreach line [split [read $channel] \n] {
    if {[string match "#*" $line] || [string trim $line] eq ""} continue
    lappend names [lindex $line 0]
  }
  close $channel
  return $names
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

proc read_changed_nets {{file 7_split_changed.txt}} {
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

# k groups of load pins by location (Lloyd's iterations from a start spread
# along y; deterministic)
proc group_loads {loads k} {
  set points {}
  foreach iterm $loads {
    lassign [$iterm getAvgXY] ok x y
    if {!$ok} {
      set box [[$iterm getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    lappend points [list $iterm $x $y]
  }
  set sorted [lsort -integer -index 2 $points]
  set centres {}
  for {set i 0} {$i < $k} {incr i} {
    set point [lindex $sorted [expr {int(($i + 0.5) * [llength $sorted] / $k)}]]
    lappend centres [list [lindex $point 1] [lindex $point 2]]
  }
  for {set round 0} {$round < 30} {incr round} {
    set groups [lrepeat $k {}]
    foreach point $points {
      lassign $point iterm x y
      set best 0
      set best_d 1e30
      for {set i 0} {$i < $k} {incr i} {
        lassign [lindex $centres $i] cx cy
        set d [expr {abs($x - $cx) + abs($y - $cy)}]
        if {$d < $best_d} {
          set best_d $d
          set best $i
        }
      }
      lset groups $best [concat [lindex $groups $best] [list $point]]
    }
    set moved 0
    for {set i 0} {$i < $k} {incr i} {
      set group [lindex $groups $i]
      if {![llength $group]} continue
      set sx 0
      set sy 0
      foreach point $group {
        set sx [expr {$sx + [lindex $point 1]}]
        set sy [expr {$sy + [lindex $point 2]}]
      }
      set centre [list [expr {round(double($sx) / [llength $group])}] [expr {round(double($sy) / [llength $group])}]]
      if {$centre ne [lindex $centres $i]} {
        set moved 1
        lset centres $i $centre
      }
    }
    if {!$moved} break
  }
  set result {}
  for {set i 0} {$i < $k} {incr i} {
    set group [lindex $groups $i]
    if {![llength $group]} continue
    set iterms {}
    foreach point $group {
      lappend iterms [lindex $point 0]
    }
    lappend result [list [lindex $centres $i] $iterms]
  }
  return $result
}

# Boxes of other nets' wires on the clear layers near a window. Every
# regular net's wires and router patches on those layers are gathered once
# a session (the nets of nearby cells alone missed a wire that passes over
# from farther away); wires removed after that still count, which only
# makes the search stricter.
proc window_wire_boxes {window} {
  if {![info exists ::clear_wire_boxes]} {
    set ::clear_wire_boxes {}
    set def $::run_dir/7_split_clear_wires.def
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

# The nearest free site for a cell of the master near x y: inside a row,
# clear of every cell and blockage, and with no other net's wire on the
# clear layers over the cell; a cell without a placement (a resized one
# that is being placed again) is no obstacle
# The nearest free site in the search window, else in a window twice and
# then three times as wide and tall: on run base-5 a load group of net13530
# at 178.1, 84.0 um had no free site within the first
proc find_site {master cx cy placed} {
  foreach scale {1 2 3} {
    set site [find_site_within $master $cx $cy $placed [expr {$scale * $::search_dx}] [expr {$scale * $::search_dy}]]
    if {$site ne ""} {
      if {$scale > 1} {
        note [format "site for %s at %.3f %.3f um found in the window %d times as large" \
          [$master getName] [microns $cx] [microns $cy] $scale]
      }
      return $site
    }
  }
  return ""
}

proc find_site_within {master cx cy placed search_dx search_dy} {
  set width [$master getWidth]
  set height [$master getHeight]
  set dx [dbu $search_dx]
  set dy [dbu $search_dy]
  set window [list [expr {$cx - $dx - $width}] [expr {$cy - $dy - $height}] [expr {$cx + $dx + $width}] [expr {$cy + $dy + $height}]]
  lassign $window wx0 wy0 wx1 wy1
  set cells {}
  foreach inst [$::block getInsts] {
    if {![$inst isPlaced]} continue
    set box [$inst getBBox]
    if {[$box xMax] <= $wx0 || [$box xMin] >= $wx1 || [$box yMax] <= $wy0 || [$box yMin] >= $wy1} continue
    lappend cells [list - [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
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
    if {$free} {
      return [list $x $y $orient]
    }
  }
  return ""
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
      error "split: unparsed patch in $file: $line"
    }
    dict lappend patches $net [list $layer [expr {$x + $dx0}] [expr {$y + $dy0}] [expr {$x + $dx1}] [expr {$y + $dy1}]]
  }
  close $channel
  if {!$in_nets} {
    error "split: no NETS section in $file"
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
          if {[overlaps $box [lindex $cell 1]]} {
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
    error "split: patches of unknown nets in the DEF"
  }
  if {[llength $clashes]} {
    error "split: new cells under other nets' wires: [lrange $clashes 0 9]"
  }
  global_route -allow_congestion -verbose
  set report $::reports/split_drc_$round.rpt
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
      error "split: the router gave the held net [$net getName] a wire"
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
    write_db $::run_dir/7_split_failed.odb
    error "split: held nets changed: [lrange $differ 0 9]; unrouted: $unrouted; markers: $markers"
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
    set report $::reports/split_check_${round}_$index.rpt
    file delete $report
    drt::check_drc -box $box -output_file $report -marker_name split_check_${round}_$index
    if {![file exists $report]} {
      error "split: the router's check wrote no report"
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
    error "split: no changed net has a wire to check"
  }
  return [list $pairs $own]
}

# Endpoints under the hold margin with scan_en free, which covers the shift
# paths too: {pin slack_ps}
# The path ends are read to the end before any other timing query: a query
# in between (the pin's slack) can free them, and reading one after that
# stopped the session with a segmentation fault in Path::vertex (run base-5).
proc hold_endpoints {margin} {
  set pins {}
  foreach end [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
                 -slack_max [expr {$margin - 0.001}] -sort_by_slack] {
    lappend pins [[$end path] pin]
  }
  set found {}
  foreach pin $pins {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL"} {
      error "split: hold endpoint [get_full_name $pin] is no instance pin"
    }
    lappend found [list [[$iterm getInst] getName] [[$iterm getMTerm] getName] [get_property $pin slack_min]]
  }
  return $found
}

# The margin of a hold endpoint by its kind: a scan flop's SI, or any other
proc hold_margin_of {mterm} {
  return [expr {$mterm eq "SI" ? $::split_scan_hold_margin_ps : $::split_hold_margin_ps}]
}

# Endpoints under the margin of their kind: {instance pin slack_ps}
proc hold_endpoints_by_kind {} {
  set found {}
  foreach endpoint [hold_endpoints [expr {max($::split_hold_margin_ps, $::split_scan_hold_margin_ps)}]] {
    lassign $endpoint inst mterm slack
    if {$slack < [hold_margin_of $mterm]} {
      lappend found $endpoint
    }
  }
  return $found
}

# Hold endpoints of both corners' files: {{instance pin} worst_slack_ps}
proc read_hold_endpoints {} {
  set worst [dict create]
  foreach corner {ss ff} {
    set channel [open $::run_dir/7_split_hold_$corner.txt]
    foreach line [split [read $channel] \n] {
      if {[string match "#*" $line] || [string trim $line] eq ""} continue
      lassign $line inst mterm slack
      set pin [list $inst $mterm]
      if {![dict exists $worst $pin] || $slack < [dict get $worst $pin]} {
        dict set worst $pin $slack
      }
    }
    close $channel
  }
  return $worst
}

# Worst slew at the clock pins of registers and SRAMs, by the net that
# feeds them: {net {worst_ps pin}}
proc clock_pin_slews {} {
  set worst [dict create]
  foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL"} {
      error "split: clock pin [get_full_name $pin] is no instance pin"
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set slew [get_property $pin slew_max]
    set name [$net getName]
    if {![dict exists $worst $name] || $slew > [lindex [dict get $worst $name] 0]} {
      dict set worst $name [list $slew [get_full_name $pin]]
    }
  }
  return $worst
}

# Worst slew at a net's input pins
proc net_sink_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}

# Spread of clk_core's register arrivals: {corner {low high latest_pin}}
# at each loaded corner named (ps)
proc clock_spread {{loaded {ss ff}}} {
  lassign [::clock_arrival::measure clk_core] name pins means
  if {![dict size $pins]} {
    error "split: no propagated clk_core arrival at a register"
  }
  set result [dict create]
  foreach corner $loaded {
    set low ""
    set high ""
    set latest ""
    dict for {pin corners} $pins {
      set arrival [expr {[dict get $corners $corner] * 1e12}]
      if {$low eq "" || $arrival < $low} {
        set low $arrival
      }
      if {$high eq "" || $arrival > $high} {
        set high $arrival
        set latest $pin
      }
    }
    dict set result $corner [list $low $high $latest]
  }
  return $result
}

# The wider of the two corners' spreads (ps)
proc spread_of {spread} {
  set worst 0.0
  dict for {corner row} $spread {
    lassign $row low high
    set worst [expr {max($worst, $high - $low)}]
  }
  return $worst
}

proc spread_line {spread} {
  set line ""
  dict for {corner row} $spread {
    lassign $row low high
    append line [format " %s %.1f to %.1f ps (%.1f);" $corner $low $high [expr {$high - $low}]]
  }
  return [string trimright $line ";"]
}

# The clock drivers that the clock and skew steps resized: {net inst old new}
proc read_clock_resizes {} {
  set rows {}
  if {![file exists $::run_dir/7_split_clock.txt]} {
    error "split: 7_split_clock.txt is missing: the clock step has not run"
  }
  set channel [open $::run_dir/7_split_clock.txt]
  foreach line [split [read $channel] \n] {
    if {[string match "#*" $line] || [string trim $line] eq ""} continue
    lappend rows [lrange $line 0 3]
  }
  close $channel
  return $rows
}

switch -- $step {
  find {
    file delete $reports/split.txt
    set nets [dict create]
    # Slew needs no clock latency, so both corners are loaded at once
    read_db $run_dir/7_eco.odb
    read_corner_libs
    set ::clock_tree_built 1
    read_sdc $::env(SDC_FUNC)
    foreach corner {ss ff} {
      read_spef -corner $corner $run_dir/7_eco.spef
    }
    set block [ord::get_db_block]
    if {$::env(FLOW_ECO) eq "0"} {
      # FLOW_ECO=0 keeps the routed database as it is
      set channel [open $run_dir/7_split_nets.txt w]
      puts $channel "# FLOW_ECO=0: no net is split"
      close $channel
      note "FLOW_ECO=0: no net is split"
      exit
    }
    report_check_types -max_slew -violators > $reports/split_slew_before.txt
    set channel [open $reports/split_slew_before.txt]
    set pins 0
    foreach line [split [read $channel] \n] {
      if {![string match "*VIOLATED*" $line]} continue
      set pin [get_pins -quiet [lindex $line 0]]
      if {$pin eq ""} {
        error "split: unparsed slew line: $line"
      }
      incr pins
      set net [[sta::sta_to_db_pin $pin] getNet]
      dict incr nets [$net getName]
    }
    close $channel
    set channel [open $run_dir/7_split_nets.txt w]
    puts $channel "# net, pins over the slew limit, loads"
    dict for {name count} $nets {
      set net [$block findNet $name]
      set loads [expr {[llength [$net getITerms]] - 1}]
      if {$loads < $split_min_loads} {
        note "slew: $name has $count pins over the limit but only $loads loads; not split"
        continue
      }
      puts $channel "$name $count $loads"
      note "slew: $name has $count pins over the limit and $loads loads; split"
    }
    close $channel
    note "slew before the split: $pins pins over the limit"
  }
  clock {
    # Clock-pin slew at TT, and each clock net's buffer driver resized
    # where a sink is over the target
    set channel [open $run_dir/7_split_clock.txt w]
    puts $channel "# clock net, driver, master, new master, worst clock-pin slew at tt (ps), estimate with the new master (ps)"
    if {$::env(FLOW_ECO) eq "0"} {
      close $channel
      note "FLOW_ECO=0: no clock driver is resized"
      exit
    }
    load_timing 7_eco.odb 7_eco.spef tt
    set slews [clock_pin_slews]
    set over 0
    set resized 0
    dict for {name worst} $slews {
      lassign $worst slew pin
      if {$slew > $clock_slew_limit_ps} {
        incr over
      }
      if {$slew <= $clock_slew_target_ps} continue
      set net [$block findNet $name]
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq ""} {
        note [format "clock: %s reaches %.1f ps at %s and has no cell driver; not resized" $name $slew $pin]
        continue
      }
      set old [[$driver getMaster] getName]
      if {![regexp {^(BUFx[0-9a-z]+)_ASAP7_75t_([A-Z]+)$} $old -> size flavour] || [lsearch -exact $clock_drive_ladder $size] < 0} {
        note [format "clock: %s reaches %.1f ps at %s; its driver %s (%s) is no buffer of the ladder; not resized" \
          $name $slew $pin [$driver getName] $old]
        continue
      }
      set estimate $slew
      set new $old
      foreach larger [lrange $clock_drive_ladder [expr {[lsearch -exact $clock_drive_ladder $size] + 1}] end] {
        set new ${larger}_ASAP7_75t_$flavour
        replace_cell [get_cells [$driver getName]] $new
        set estimate [net_sink_slew $net]
        if {$estimate <= $clock_slew_target_ps} break
      }
      if {$new eq $old} {
        note [format "clock: %s reaches %.1f ps at %s; its driver %s is the ladder's largest; not resized" \
          $name $slew $pin [$driver getName]]
        continue
      }
      puts $channel [format "%s %s %s %s %.1f %.1f" $name [$driver getName] $old $new $slew $estimate]
      note [format "clock: %s reaches %.1f ps at %s; %s from %s to %s, estimate %.1f ps%s" $name $slew $pin \
        [$driver getName] $old $new $estimate [expr {$estimate > $clock_slew_target_ps ? " (still over the target)" : ""}]]
      incr resized
    }
    close $channel
    note "clock tt: [dict size $slews] clock nets, $over with a pin over $clock_slew_limit_ps ps, $resized drivers resized for the target of $clock_slew_target_ps ps"
  }
  skew {
    # clk_core's spread at SS and FF with the clock step's sizes; the
    # latest register's driver resized while the spread is over the target.
    # Clock latency through buffers needs both corners' delays only, so
    # both are loaded at once, as in the timing ECO's balance.
    if {$::env(FLOW_ECO) eq "0"} {
      note "FLOW_ECO=0: no clock driver is resized for skew"
      exit
    }
    read_db $run_dir/7_eco.odb
    read_corner_libs
    set ::clock_tree_built 1
    read_sdc $::env(SDC_FUNC)
    foreach corner {ss ff} {
      read_spef -corner $corner $run_dir/7_eco.spef
    }
    set block [ord::get_db_block]
    # Rows of the clock step, kept whole, by net
    set rows [dict create]
    set order {}
    set channel [open $run_dir/7_split_clock.txt]
    set header ""
    foreach line [split [read $channel] \n] {
      if {[string match "#*" $line]} {
        set header $line
        continue
      }
      if {[string trim $line] eq ""} continue
      dict set rows [lindex $line 0] $line
      lappend order [lindex $line 0]
      replace_cell [get_cells [lindex $line 1]] [lindex $line 3]
    }
    close $channel
    if {$header eq ""} {
      error "split: 7_split_clock.txt has no header: the clock step has not run"
    }
    set spread [clock_spread]
    note "skew before:[spread_line $spread] (target $clock_skew_target_ps ps)"
    set count 0
    while {$count < $clock_skew_nets && [spread_of $spread] > $clock_skew_target_ps} {
      set corner ss
      lassign [dict get $spread ss] low high
      lassign [dict get $spread ff] ff_low ff_high
      if {$ff_high - $ff_low > $high - $low} {
        set corner ff
      }
      set pin [lindex [dict get $spread $corner] 2]
      set net [[sta::sta_to_db_pin $pin] getNet]
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq ""} {
        note "skew: [get_full_name $pin] is latest at $corner and its net [$net getName] has no cell driver; stopped"
        break
      }
      set current [[$driver getMaster] getName]
      if {![regexp {^(BUFx[0-9a-z]+)_ASAP7_75t_([A-Z]+)$} $current -> size flavour] || [lsearch -exact $clock_drive_ladder $size] < 0} {
        note "skew: [get_full_name $pin] is latest at $corner; its driver [$driver getName] ($current) is no buffer of the ladder; stopped"
        break
      }
      set before [spread_of $spread]
      set best ""
      set best_spread $before
      foreach larger [lrange $clock_drive_ladder [expr {[lsearch -exact $clock_drive_ladder $size] + 1}] end] {
        set master ${larger}_ASAP7_75t_$flavour
        replace_cell [get_cells [$driver getName]] $master
        set trial [clock_spread]
        note [format "  skew trial: %s as %s:%s" [$driver getName] $master [spread_line $trial]]
        if {[spread_of $trial] < $best_spread - $clock_skew_gain_ps} {
          set best $master
          set best_spread [spread_of $trial]
        }
      }
      if {$best eq ""} {
        replace_cell [get_cells [$driver getName]] $current
        note [format "skew: %s is latest at %s; no larger size of %s narrows the spread by %.1f ps; stopped" \
          [get_full_name $pin] $corner [$driver getName] $clock_skew_gain_ps]
        break
      }
      replace_cell [get_cells [$driver getName]] $best
      set spread [clock_spread]
      set name [$net getName]
      if {[dict exists $rows $name]} {
        set row [dict get $rows $name]
        dict set rows $name [concat [lrange $row 0 2] [list $best] [lrange $row 4 end] \
          [list skew $corner [format %.1f $before] [format %.1f [spread_of $spread]]]]
      } else {
        dict set rows $name [list $name [$driver getName] $current $best - - \
          skew $corner [format %.1f $before] [format %.1f [spread_of $spread]]]
        lappend order $name
      }
      note [format "skew: %s is latest at %s; %s from %s to %s; spread %.1f to %.1f ps" \
        [get_full_name $pin] $corner [$driver getName] $current $best $before [spread_of $spread]]
      incr count
    }
    note "skew after $count resized:[spread_line $spread] (estimate on the routed wires)"
    set channel [open $run_dir/7_split_clock.txt w]
    puts $channel "$header; rows of the skew step end in: skew, the corner, the wider spread before and after (ps)"
    foreach name $order {
      puts $channel [dict get $rows $name]
    }
    close $channel
  }
  hold {
    # Hold needs the clock latency of one corner, so each corner has a
    # session of its own
    set corner $::env(SPLIT_CORNER)
    set channel [open $run_dir/7_split_hold_$corner.txt w]
    puts $channel "# endpoint, hold slack (ps) at $corner with scan_en free, under $split_hold_margin_ps ps (SI: $split_scan_hold_margin_ps ps)"
    if {$::env(FLOW_ECO) eq "0"} {
      close $channel
      note "FLOW_ECO=0: no delay cells at $corner"
      exit
    }
    load_timing 7_eco.odb 7_eco.spef $corner
    unset_case_analysis [get_ports scan_en]
    set endpoints [hold_endpoints_by_kind]
    foreach endpoint $endpoints {
      puts $channel $endpoint
      lassign $endpoint inst mterm slack
      note [format "hold %s: %s/%s at %.1f ps" $corner $inst $mterm $slack]
    }
    close $channel
    note "hold $corner: [llength $endpoints] endpoints under $split_hold_margin_ps ps (SI: $split_scan_hold_margin_ps ps)"

    # Setup at SS of the endpoints that a delay cell could take under the
    # margin, in func mode
    if {$corner eq "ss"} {
      set_case_analysis 0 [get_ports scan_en]
      set room [expr {$split_setup_margin_ps + 3 * $hold_cell_ss_ps}]
      set pins {}
      foreach end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
                     -slack_max $room -sort_by_slack] {
        lappend pins [[$end path] pin]
      }
      set channel [open $run_dir/7_split_setup_ss.txt w]
      puts $channel "# endpoint, setup slack (ps) at ss in func mode, under $room ps"
      foreach pin $pins {
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm ne "NULL"} {
          puts $channel [list [[$iterm getInst] getName] [[$iterm getMTerm] getName] [get_property $pin slack_max]]
        }
      }
      close $channel
      note "setup ss: [llength $pins] endpoints under $room ps"
    }
  }
  edit {
    read_db $run_dir/7_eco.odb
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $split_buffer]
    set changed {}
    set placed {}
    set count 0
    # Clock drivers resized: both nets' wires removed first, so that they
    # hold no site; the cell placed again on the free site nearest its old
    # centre
    foreach row [read_clock_resizes] {
      lassign $row name inst_name old new
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL" || [[$inst getMaster] getName] ne $old} {
        error "split: clock driver $inst_name is not a $old in the database"
      }
      set new_master [[ord::get_db] findMaster $new]
      set box [$inst getBBox]
      set cx [expr {([$box xMin] + [$box xMax]) / 2}]
      set cy [expr {([$box yMin] + [$box yMax]) / 2}]
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
          odb::dbWire_destroy $wire
        }
        if {[lsearch -exact $changed [$net getName]] < 0} {
          lappend changed [$net getName]
        }
      }
      if {![$inst swapMaster $new_master]} {
        error "split: $inst_name cannot take $new"
      }
      $inst setPlacementStatus NONE
      set site [find_site $new_master $cx $cy $placed]
      if {$site eq ""} {
        error "split: no free site near [microns $cx] [microns $cy] um for $inst_name ($new)"
      }
      lassign $site x y orient
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      lappend placed [list - $x $y [expr {$x + [$new_master getWidth]}] [expr {$y + [$new_master getHeight]}]]
      note [format "clock: %s from %s to %s at %.3f %.3f um %s (was centred at %.3f %.3f um)" \
        $inst_name $old $new [microns $x] [microns $y] $orient [microns $cx] [microns $cy]]
    }
    set resized [llength [read_clock_resizes]]
    foreach name [read_split_nets] {
      set net [$block findNet $name]
      set loads {}
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          lappend loads $iterm
        }
      }
      if {[llength [$net getBTerms]]} {
        error "split: $name reaches a port"
      }
      if {[lsearch -exact $changed $name] >= 0} {
        error "split: $name is a net of a resized clock driver"
      }
      set k [expr {([llength $loads] + $split_loads - 1) / $split_loads}]
      set index 0
      foreach group [group_loads $loads $k] {
        lassign $group centre iterms
        lassign $centre cx cy
        set site [find_site $master $cx $cy $placed]
        if {$site eq ""} {
          error "split: no free site near [microns $cx] [microns $cy] um for $name"
        }
        lassign $site x y orient
        set inst_name split_${name}_$index
        set inst [odb::dbInst_create $block $master $inst_name]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        lappend placed [list - $x $y [expr {$x + [$master getWidth]}] [expr {$y + [$master getHeight]}]]
        set new_net [odb::dbNet_create $block ${name}_split$index]
        [$inst findITerm A] connect $net
        [$inst findITerm Y] connect $new_net
        foreach iterm $iterms {
          $iterm disconnect
          $iterm connect $new_net
        }
        lappend changed [$new_net getName]
        note [format "%s: %s at %.3f %.3f um %s drives %d loads (group centre %.3f %.3f um)" \
          $name $inst_name [microns $x] [microns $y] $orient [llength $iterms] [microns $cx] [microns $cy]]
        incr index
        incr count
      }
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      lappend changed $name
    }
    # Delay cells ahead of each hold endpoint, the chain's length from the
    # worst corner's deficit
    set hold_master [[ord::get_db] findMaster $hold_cell]
    set hold_count 0
    set hold_index 0
    set setup_ss [dict create]
    if {[file exists $run_dir/7_split_setup_ss.txt]} {
      set channel [open $run_dir/7_split_setup_ss.txt]
      foreach line [split [read $channel] \n] {
        if {[string match "#*" $line] || [string trim $line] eq ""} continue
        lassign $line inst_name mterm setup
        dict set setup_ss [list $inst_name $mterm] $setup
      }
      close $channel
    }
    dict for {endpoint slack} [read_hold_endpoints] {
      lassign $endpoint inst_name mterm
      set pin $inst_name/$mterm
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL" || [$inst findITerm $mterm] eq "NULL"} {
        error "split: hold endpoint $pin is not in the database"
      }
      set iterm [$inst findITerm $mterm]
      set net [$iterm getNet]
      if {[lsearch -exact $changed [$net getName]] >= 0} {
        error "split: hold endpoint $pin lies on a split net"
      }
      set cells [expr {max(1, int(ceil(([hold_margin_of $mterm] - $slack) / $hold_cell_ps)))}]
      if {[dict exists $setup_ss $endpoint] && $slack >= 0} {
        set setup [dict get $setup_ss $endpoint]
        if {$setup - $cells * $hold_cell_ss_ps < $split_setup_margin_ps} {
          note [format "hold: %s at %.1f ps keeps its slack, setup at ss %.1f ps has no room for %d delay cells" \
                  $pin $slack $setup $cells]
          continue
        }
      }
      lassign [$iterm getAvgXY] ok px py
      if {!$ok} {
        error "split: hold endpoint $pin has no shape"
      }
      set source $net
      set names {}
      for {set link 0} {$link < $cells} {incr link} {
        set site [find_site $hold_master $px $py $placed]
        if {$site eq ""} {
          error "split: no free site near [microns $px] [microns $py] um for $pin"
        }
        lassign $site x y orient
        set inst [odb::dbInst_create $block $hold_master split_hold_${hold_index}_$link]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        lappend placed [list - $x $y [expr {$x + [$hold_master getWidth]}] [expr {$y + [$hold_master getHeight]}]]
        set link_net [odb::dbNet_create $block split_hold_${hold_index}_${link}_net]
        [$inst findITerm A] connect $source
        [$inst findITerm Y] connect $link_net
        lappend changed [$link_net getName]
        lappend names [format "%s at %.3f %.3f um" [$inst getName] [microns $x] [microns $y]]
        set source $link_net
        incr hold_count
      }
      $iterm disconnect
      $iterm connect $source
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      if {[lsearch -exact $changed [$net getName]] < 0} {
        lappend changed [$net getName]
      }
      note [format "hold: %s at %.1f ps gets %d delay cells (%s)" $pin $slack $cells [join $names ", "]]
      incr hold_index
    }

    add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
    add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
    global_connect
    set channel [open $run_dir/7_split_changed.txt w]
    foreach name $changed {
      puts $channel [list $name]
    }
    close $channel
    note "edit: $resized clock drivers resized, $count buffers, $hold_count delay cells, [llength $changed] nets to route"
    write_db $run_dir/7_split_edit.odb
  }
  route {
    # One round: the nets of the edit, and those that earlier rounds' checks
    # added, routed around all others
    set round $::env(SPLIT_ROUND)
    read_db $run_dir/7_split_edit.odb
    set block [ord::get_db_block]
    set changed [read_changed_nets]
    if {[file exists $run_dir/7_split_extra.txt]} {
      set channel [open $run_dir/7_split_extra.txt]
      foreach line [split [read $channel] \n] {
        if {[string trim $line] eq ""} continue
        set name [lindex $line 0]
        if {[$block findNet $name] eq "NULL"} {
          error "split: $name of the router's check is no net"
        }
        if {[lsearch -exact $changed $name] < 0} {
          lappend changed $name
        }
      }
      close $channel
    }
    set channel [open $run_dir/7_split_routed.txt w]
    foreach name $changed {
      puts $channel [list $name]
    }
    close $channel
    if {![llength $changed]} {
      note "route: no changed nets"
      write_db $run_dir/7_split.odb
      exit
    }
    # New and resized cells, for the clash check
    set new_cells {}
    set moved {}
    foreach row [read_clock_resizes] {
      lappend moved [lindex $row 1]
    }
    foreach inst [$block getInsts] {
      if {[string match split_* [$inst getName]] || [lsearch -exact $moved [$inst getName]] >= 0} {
        set box [$inst getBBox]
        lappend new_cells [list [$inst getName] [list - [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
      }
    }
    write_def $run_dir/7_split_edit.def
    set patches [def_patches $run_dir/7_split_edit.def]
    set_routing_layers -signal $signal_layers -clock $clock_layers
    set_global_routing_layer_adjustment M2 0.60
    set_global_routing_layer_adjustment M3 0.50
    set_global_routing_layer_adjustment M4 0.40
    set_global_routing_layer_adjustment M5-M6 0.10
    set_global_routing_layer_adjustment M7 0.30
    foreach name $changed {
      set wire [[$block findNet $name] getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
    route_round $changed $new_cells $patches $round
    write_db $run_dir/7_split.odb
  }
  check {
    # The router's own count in the route session holds the changed nets
    # against special wires, and its check in that session reads the same
    # held view, so the routed database is checked again in a session of its
    # own, every net regular. A marker between a changed net and another
    # sends the other net into the next round (exit status 3).
    set round $::env(SPLIT_ROUND)
    read_db $run_dir/7_split.odb
    set block [ord::get_db_block]
    set changed [read_changed_nets 7_split_routed.txt]
    if {![llength $changed]} {
      note "check: no changed nets"
      exit
    }
    lassign [region_markers $changed $round] pairs own
    note "route round $round: [llength $pairs] router-check markers between a changed net and another, $own on a changed net alone"
    if {![llength $pairs]} {
      exit
    }
    if {$round >= $max_rounds} {
      error "split: markers left after $round rounds: [lrange $pairs 0 9]"
    }
    set channel [open $run_dir/7_split_extra.txt a]
    foreach pair $pairs {
      foreach name $pair {
        if {[lsearch -exact $changed $name] < 0} {
          puts $channel [list $name]
        }
      }
    }
    close $channel
    exit 3
  }
  extract {
    read_db $run_dir/7_split.odb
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
      error "split: no via resistance in the platform's setRC.tcl"
    }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $run_dir/7_split.spef
  }
  setup {
    set corner $::env(SPLIT_CORNER)
    if {$::env(FLOW_ECO) eq "0"} {
      note "FLOW_ECO=0: no setup swaps at $corner"
      exit
    }
    load_timing_signoff 7_split.odb 7_split.spef $corner
    if {$corner eq "ff"} {
      # Hold through each cell at FF, in both modes
      unset_case_analysis [get_ports scan_en]
      set channel [open $run_dir/7_split_hold_ff_cells.txt w]
      foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] ne "CORE"} continue
        puts $channel [list [$inst getName] [cell_output_slack $inst min]]
      }
      close $channel
      note [format "setup ff: hold %.1f ps at ff, cells' hold written" [sta::worst_slack -scene $corner -min]]
      exit
    }
    set hold_ff [dict create]
    set channel [open $run_dir/7_split_hold_ff_cells.txt]
    foreach line [split [read $channel] \n] {
      if {[llength $line] == 2} {
        dict set hold_ff {*}$line
      }
    }
    close $channel
    if {![dict size $hold_ff]} {
      error "split: 7_split_hold_ff_cells.txt holds no cell"
    }
    set_case_analysis 0 [get_ports scan_en]
    note [format "setup ss before the swaps: %.1f ps" [sta::worst_slack -scene $corner -max]]
    set swaps {}
    for {set pass 1} {$pass <= 4} {incr pass} {
      set ends [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
        -slack_max [expr {$split_setup_margin_ps - 0.001}] -sort_by_slack]
      if {![llength $ends]} break
      # Path ends die with the first swap, so their cells are listed first
      set work {}
      foreach end $ends {
        set cells {}
        foreach pin [[$end path] pins] {
          set name [get_full_name $pin]
          set slash [string last / $name]
          if {$slash < 0} continue
          set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
          if {$inst eq "NULL" || [lsearch -exact $cells $inst] >= 0} continue
          if {[[$inst getMaster] getType] ne "CORE" || [drives_clock $inst]} continue
          lappend cells $inst
        }
        lappend work [list [get_full_name [[$end path] pin]] $cells]
      }
      set changed 0
      foreach item $work {
        lassign $item endpoint cells
        set pin [get_pins -quiet $endpoint]
        if {$pin eq ""} {
          set pin [get_ports $endpoint]
        }
        foreach inst $cells {
          if {[get_property $pin slack_max] >= $split_setup_margin_ps} break
          set name [$inst getName]
          if {![dict exists $hold_ff $name] || [dict get $hold_ff $name] < $split_swap_hold_reserve_ps} continue
          set master [[$inst getMaster] getName]
          if {![flavour_faster $inst]} continue
          lappend swaps [list $name $master [[$inst getMaster] getName] $endpoint]
          incr changed
        }
      }
      note "setup ss pass $pass: [llength $work] endpoints under $split_setup_margin_ps ps, $changed swaps"
      if {!$changed} break
    }
    set channel [open $reports/split_setup_swaps.txt w]
    puts $channel "# cell, master, new master, the endpoint it was swapped for"
    foreach swap $swaps {
      puts $channel $swap
    }
    close $channel
    note [format "setup ss after %d swaps: %.1f ps" [llength $swaps] [sta::worst_slack -scene $corner -max]]
    foreach end [find_timing_paths -path_delay max -group_path_count 10 -endpoint_path_count 1 \
                   -slack_max [expr {$split_setup_margin_ps - 0.001}] -sort_by_slack] {
      note [format "  setup ss still under the margin: %s %.1f ps" [get_full_name [[$end path] pin]] [get_property [[$end path] pin] slack_max]]
    }
    write_db $run_dir/7_split.odb
  }
  report {
    set corner $::env(SPLIT_CORNER)
    load_timing_signoff 7_split.odb 7_split.spef $corner
    if {$corner eq "tt"} {
      # Clock-pin slew, which sign-off judges at TT
      set worst 0.0
      set worst_pin ""
      set over 0
      dict for {name row} [clock_pin_slews] {
        lassign $row slew pin
        if {$slew > $worst} {
          set worst $slew
          set worst_pin $pin
        }
      }
      foreach pin [all_registers -clock_pins] {
        if {[get_property $pin slew_max] > $clock_slew_limit_ps} {
          incr over
        }
      }
      note [format "after the split tt: clock pins' worst slew %.1f ps at %s, %d pins over %.0f ps" $worst $worst_pin $over $clock_slew_limit_ps]
      foreach row [read_clock_resizes] {
        lassign $row name inst_name old new
        note [format "  tt %s (%s): worst clock-pin slew %.1f ps" $name $new [net_sink_slew [$block findNet $name]]]
      }
      exit
    }
    lassign [dict get [clock_spread $corner] $corner] low high
    note [format "after the split %s: clk_core registers' arrivals %.1f to %.1f ps (%.1f)" $corner $low $high [expr {$high - $low}]]
    set_case_analysis 0 [get_ports scan_en]
    set setup [sta::worst_slack -scene $corner -max]
    set hold_func [sta::worst_slack -scene $corner -min]
    unset_case_analysis [get_ports scan_en]
    set hold [sta::worst_slack -scene $corner -min]
    report_check_types -max_slew -violators > $reports/split_slew_$corner.txt
    set line [format "after the split %s: setup %7.1f ps, hold %6.1f ps (scan_en 0: %6.1f), slew violations %d, cap violations %d" \
      $corner $setup $hold $hold_func [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
    note $line
    set under [hold_endpoints_by_kind]
    note "after the split $corner: [llength $under] endpoints under the hold margin of $split_hold_margin_ps ps (SI: $split_scan_hold_margin_ps ps)"
    foreach endpoint $under {
      note [format "  %s %s/%s: hold %.1f ps" $corner {*}$endpoint]
    }
    set changed [read_changed_nets 7_split_routed.txt]
    foreach name $changed {
      set worst 0
      foreach iterm [[$block findNet $name] getITerms] {
        set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        set worst [expr {max($worst, [get_property $pin slew_max])}]
      }
      note [format "  %s %s: worst slew %.1f ps" $corner $name $worst]
    }
    if {[llength $changed]} {
      report_checks -path_delay max -through [get_pins split_*/Y] -digits 1 -fields {slew cap fanout} > $reports/split_setup_path_$corner.txt
    }
  }
  default {
    error "split: unknown SPLIT_STEP $step"
  }
}
