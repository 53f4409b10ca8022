source flow/common.tcl

set corner $::env(VIEW_CORNER)
set views $run_dir/views
file mkdir $views

read_db $run_dir/8_final.odb
set block [ord::get_db_block]

# One corner a session: with both loaded, the fast model takes the slow
# clock-to-output and hides hold at the top.
source $platform_dir/liberty_suppressions.tcl
set kit_corner [dict get {ss SS tt TT ff FF} $corner]
foreach vt {RVT LVT SLVT} {
  foreach lib [cell_libs $vt $kit_corner] {
    read_liberty $lib
  }
}
read_liberty $sram_lib

# Parasitics of the final layout, extracted after routing. The kit has one
# extraction model, so both corners read the same file.
read_spef $run_dir/8_final.spef
file copy -force $run_dir/8_final.spef $views/$top.spef

# The model counts the driving cell of the clock ports into every arc, so
# the clocks are read without one.
set sdc_text [read [open $::env(SDC_FUNC)]]
set model_sdc $views/${top}_model.sdc
set replaced [regsub {(set_driving_cell[^\n]*)\[all_inputs\]} $sdc_text {\1[all_inputs -no_clocks]} sdc_text]
if {!$replaced} {
  error "views: no set_driving_cell on all_inputs in $::env(SDC_FUNC)"
}
set channel [open $model_sdc w]
puts -nonewline $channel $sdc_text
close $channel
set ::clock_tree_built 1
read_sdc $model_sdc
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${top}_$corner -cell_name $top $views/${top}_$corner.lib

if {$corner ne "ss"} {
  exit
}

# Abstract. The bridge's tracks are obstructions for our own router only, so
# they are lifted before the abstract is written and the top sees them free.
foreach obstruction [$block getObstructions] {
  if {[[[$obstruction getBBox] getTechLayer] getName] eq "M7"} {
    odb::dbObstruction_destroy $obstruction
  }
}
write_abstract_lef -bloat_factor 0 $views/$top.lef

# The abstract keeps the pins and the M7 to M9 shapes as drawn, and covers M1
# to M6 with one obstruction each, since the bridge routes nothing there;
# drawn shape by shape they took over 100 MB. The cover stops short of the
# edges so that the pins stay open.
set cover_inset 0.3
set die [$block getDieArea]
set cover [format "%.3f %.3f %.3f %.3f" $cover_inset $cover_inset \
  [expr {[microns [$die xMax]] - $cover_inset}] [expr {[microns [$die yMax]] - $cover_inset}]]
set channel [open $views/$top.lef]
set drawn [split [read $channel] \n]
close $channel
set lines {}
set in_obs 0
set keep 0
foreach line $drawn {
  if {!$in_obs} {
    lappend lines $line
    if {[string trim $line] eq "OBS"} {
      set in_obs 1
      foreach layer {M1 M2 M3 M4 M5 M6} {
        lappend lines "    LAYER $layer ;" "     RECT  $cover ;"
      }
    }
    continue
  }
  if {[string trim $line] eq "END"} {
    lappend lines $line
    set in_obs 0
    continue
  }
  if {[regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
    set keep [expr {$layer in {M7 M8 M9}}]
  }
  if {$keep} {
    lappend lines $line
  }
}
set channel [open $views/$top.lef w]
puts -nonewline $channel [join $lines \n]
close $channel

# Netlist and constraints by mode
write_verilog -remove_cells {FILLER*_ASAP7_75t_* TAPCELL_ASAP7_75t_R} $views/$top.v
foreach sdc [list $::env(SDC_FUNC) $::env(SDC_SHIFT)] {
  file copy -force $sdc $views/[file tail $sdc]
}

# Reserved M7 tracks free in the abstract
set m7_reserved {}
for {set x $m7_offset} {$x < [microns [[$block getDieArea] xMax]]} {set x [expr {$x + $m7_reserved_pitch}]} {
  lappend m7_reserved [list [expr {$x - $m7_width / 2}] [expr {$x + $m7_width / 2}]]
}
set layer ""
set covered 0
set channel [open $views/$top.lef]
foreach line [split [read $channel] \n] {
  if {[regexp {^\s*LAYER\s+(\S+)} $line -> name]} {
    set layer $name
  } elseif {$layer eq "M7" && [regexp {^\s*RECT\s+([-\d.]+)\s+[-\d.]+\s+([-\d.]+)\s+[-\d.]+} $line -> left right]} {
    foreach track $m7_reserved {
      if {$left < [lindex $track 1] && $right > [lindex $track 0]} {
        incr covered
        break
      }
    }
  }
}
close $channel
set summary "abstract: $covered M7 shapes over the [llength $m7_reserved] reserved tracks"
puts $summary
set channel [open $run_dir/reports/views.txt w]
puts $channel $summary
close $channel
if {$covered} {
  error "views: $summary"
}
