source flow/common.tcl

read_platform_lefs
foreach lib [cell_libs RVT SS] {
  read_liberty $lib
}
read_liberty $sram_lib
read_verilog $run_dir/1_synth.v
link_design $top
set block [ord::get_db_block]

# Cells by kind
proc cell_kind {master} {
  set name [$master getName]
  if {[$master isBlock]} { return macros }
  if {[string match TAPCELL* $name]} { return taps }
  if {[string match ICG* $name]} { return clock_gates }
  if {[$master isSequential]} { return flops }
  return logic
}

proc report_cells {title file} {
  set count [dict create logic 0 flops 0 clock_gates 0 macros 0 taps 0]
  set area [dict create logic 0.0 flops 0.0 clock_gates 0.0 macros 0.0 taps 0.0]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set kind [cell_kind $master]
    dict incr count $kind
    dict set area $kind [expr {[dict get $area $kind] + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  set channel [open $file w]
  puts $channel "$title"
  puts $channel [format "%-12s %8s %12s" kind cells area_um2]
  set total_count 0
  set total_area 0.0
  foreach kind {logic flops clock_gates macros taps} {
    puts $channel [format "%-12s %8d %12.1f" $kind [dict get $count $kind] [dict get $area $kind]]
    incr total_count [dict get $count $kind]
    set total_area [expr {$total_area + [dict get $area $kind]}]
  }
  puts $channel [format "%-12s %8d %12.1f" total $total_count $total_area]
  close $channel
  puts [exec cat $file]
  return $area
}

report_cells "Synthesized netlist" $run_dir/reports/cells_synth.txt

# Scan flops
source flow/scan_insert.tcl
set area [report_cells "After scan insertion" $run_dir/reports/cells_scan.txt]

# Die and core
set cell_area [expr {[dict get $area logic] + [dict get $area flops] + [dict get $area clock_gates]}]
set macro_area [dict get $area macros]
set core_target [expr {($cell_area + $macro_area) / $utilization}]
set core_height [expr {sqrt($core_target / $aspect_ratio)}]
# Core width on a multiple of both the site (0.054 um) and the bridge grid (0.192 um)
set width_grid 1.728
set core_width [expr {round($core_height * $aspect_ratio / $width_grid) * $width_grid}]
set core_height [expr {round($core_height / $row_height) * $row_height}]
set die_width [expr {$core_width + 2 * $core_margin_x}]
set die_height [expr {$core_height + 2 * $core_margin_y}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y [expr {$core_margin_x + $core_width}] [expr {$core_margin_y + $core_height}]]
puts [format "floorplan: core %.3f x %.3f um, die %.3f x %.3f um, utilization %.1f%%" \
  $core_width $core_height $die_width $die_height [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

source $platform_dir/openRoad/make_tracks.tcl

# Every third M7 track is kept for the bridge's own wires over the block
set m7 [[ord::get_db_tech] findLayer M7]
set reserved 0
for {set x $m7_offset} {$x < $die_width} {set x [expr {$x + $m7_reserved_pitch}]} {
  odb::dbObstruction_create $block $m7 [dbu [expr {$x - $m7_width / 2}]] 0 [dbu [expr {$x + $m7_width / 2}]] [dbu $die_height]
  incr reserved
}
puts "floorplan: $reserved M7 tracks reserved"

# SRAM row against the north edge
set srams [sram_instances]
set pack_buffer {}
set line_store {}
foreach inst $srams {
  if {[string match $pack_buffer_pattern [$inst getName]]} {
    lappend pack_buffer $inst
  } else {
    lappend line_store $inst
  }
}
if {[llength $line_store] != 6 || [llength $pack_buffer] != 4} {
  error "floorplan: expected 6 line-store and 4 pack-buffer SRAMs, found [llength $line_store] and [llength $pack_buffer]"
}

set sram_master_db [[ord::get_db] findMaster $sram_master]
set sram_width [microns [$sram_master_db getWidth]]
set sram_height [microns [$sram_master_db getHeight]]
set core_top [expr {$core_margin_y + $core_height}]
# The SRAM's M4 pins sit 0.060 above its origin: a 0.048 grid keeps them on M4 tracks.
set sram_y [expr {floor(($core_top - $sram_height) / 0.048) * 0.048}]

# SRAM origins on the bridge grid, so the SRAM power grid lines up with the
# reserved M7 tracks. The outer SRAMs sit flush with the core's edges: a strip of
# rows narrower than a strap pitch beyond them made pdngen add straps off that grid.
proc on_bridge_grid {x} {
  return [expr {floor($x / $::m7_reserved_pitch + 1e-6) * $::m7_reserved_pitch}]
}
set channel_width [expr {[on_bridge_grid [expr {$sram_width + $sram_channel + $m7_reserved_pitch - 1e-6}]] - $sram_width}]
set pair_width [expr {2 * $sram_width + $channel_width}]
set pair_step [expr {($core_width - $pair_width) / 4}]
set pair 0
foreach {west east} [concat $line_store $pack_buffer] {
  set west_x [on_bridge_grid [expr {$core_margin_x + $pair * $pair_step}]]
  set east_x [expr {$west_x + $sram_width + $channel_width}]
  place_macro -macro_name [$west getName] -location [list $west_x $sram_y] -orientation MY
  place_macro -macro_name [$east getName] -location [list $east_x $sram_y] -orientation R0

  # Channel blockage, open at the south mouth for the SRAM data registers
  set blockage [odb::dbBlockage_create $block \
    [dbu [expr {$west_x + $sram_width}]] [dbu [expr {$sram_y + $channel_mouth}]] \
    [dbu $east_x] [dbu $core_top]]
  $blockage setSoft
  incr pair
}
foreach inst $srams {
  $inst setPlacementStatus FIRM
}

# Rows, taps and macro halos; rows beside the SRAMs get their own end taps
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Pins
set logic_top [expr {$sram_y - $macro_halo}]
set logic_centre [expr {($core_margin_y + $logic_top) / 2}]
set die_centre [expr {$die_width / 2}]
proc port_names {pattern} {
  set names {}
  foreach port [get_ports $pattern] {
    lappend names [get_full_name $port]
  }
  return [lsort -dictionary $names]
}
proc span {centre half} {
  return [format "%.3f-%.3f" [expr {$centre - $half}] [expr {$centre + $half}]]
}
set_io_pin_constraint -region left:[span $logic_centre 12] -pin_names [port_names s_axis_*] -group -order
set_io_pin_constraint -region right:[span $logic_centre 12] -pin_names [port_names enc_*] -group -order
set_io_pin_constraint -region bottom:[span [expr {0.20 * $die_width}] 15] -pin_names [port_names gaze_*] -group -order
set_io_pin_constraint -region bottom:[span $die_centre 1] -pin_names {clk_core rst_core_n} -group -order
set_io_pin_constraint -region bottom:[span [expr {0.65 * $die_width}] 20] \
  -pin_names [concat clk_reg rst_reg_n [port_names reg_*]] -group -order
set_io_pin_constraint -region bottom:[span [expr {0.85 * $die_width}] 8] -pin_names [port_names scan_*] -group -order
place_pins -hor_layers $pin_layer_side -ver_layers $pin_layer_south -min_distance 0.192 -exclude top:*

# Reports
set area [report_cells "Floorplan" $run_dir/reports/cells_floorplan.txt]
set placed_area 0.0
dict for {kind value} $area {
  set placed_area [expr {$placed_area + $value}]
}
set channel [open $run_dir/reports/floorplan.txt w]
puts $channel [format "core %.3f x %.3f um (%.1f um2), die %.3f x %.3f um" \
  $core_width $core_height [expr {$core_width * $core_height}] $die_width $die_height]
puts $channel [format "utilization %.2f%% (cells, taps and SRAMs over the core)" \
  [expr {100.0 * $placed_area / ($core_width * $core_height)}]]
close $channel
puts [exec cat $run_dir/reports/floorplan.txt]

write_db $run_dir/2_floorplan.odb
