# Free area around one unit of the final layout, for ECO cells
#   FREE_DB=build/flow/base/8_final.odb FREE_UNIT=u_rate_controller \
#     openroad -no_init -exit scripts/free_area.tcl
# The box holds the 5th to 95th percentile of the unit's cell edges in x and
# y; filler and decap cells in it count as free.
read_db $::env(FREE_DB)
set block [ord::get_db_block]
set unit $::env(FREE_UNIT)
set xs {}
set ys {}
foreach inst [$block getInsts] {
  if {[string match "${unit}.*" [$inst getName]]} {
    set box [$inst getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
}
set count [llength $xs]
if {!$count} {
  error "free_area: no cell of $unit"
}
set xs [lsort -integer $xs]
set ys [lsort -integer $ys]
set x0 [lindex $xs [expr {int($count * 0.05)}]]
set x1 [lindex $xs [expr {int($count * 0.95)}]]
set y0 [lindex $ys [expr {int($count * 0.05)}]]
set y1 [lindex $ys [expr {int($count * 0.95)}]]
set free 0.0
set used 0.0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[$box xMin] < $x0 || [$box xMax] > $x1 || [$box yMin] < $y0 || [$box yMax] > $y1} {
    continue
  }
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  if {[string match "FILLER*" [$master getName]] || [string match "DECAP*" [$master getName]]} {
    set free [expr {$free + $area}]
  } else {
    set used [expr {$used + $area}]
  }
}
puts [format "%s: %d cells, box %.1f %.1f %.1f %.1f um; cells %.1f um2, filler %.1f um2 (%.1f%% free)" \
  $unit [expr {$count / 2}] [expr {$x0 / 1000.0}] [expr {$y0 / 1000.0}] [expr {$x1 / 1000.0}] [expr {$y1 / 1000.0}] \
  $used $free [expr {100.0 * $free / ($free + $used)}]]
