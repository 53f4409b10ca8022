# expect: markers left after 4 rounds
# Replaces the wire of split_hold_0_0_net by a copy of a neighbouring net's M2 segment, a short that the split stage's check must send into a new round and, in its last round, stop on.
read_db $::env(BAD_IN)
set block [ord::get_db_block]
set changed [$block findNet split_hold_0_0_net]
set layer [[ord::get_db_tech] findLayer M2]

# Changed net's extent
set decoder [odb::dbWireDecoder]
$decoder begin [$changed getWire]
set xs {}
set ys {}
while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
  if {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
    lassign [$decoder getPoint] x y
    lappend xs $x
    lappend ys $y
  }
}
set x0 [expr {[tcl::mathfunc::min {*}$xs] - 500}]
set y0 [expr {[tcl::mathfunc::min {*}$ys] - 500}]
set x1 [expr {[tcl::mathfunc::max {*}$xs] + 500}]
set y1 [expr {[tcl::mathfunc::max {*}$ys] + 500}]

# First M2 segment of another net there
set found ""
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[$box xMax] < $x0 - 3000 || [$box xMin] > $x1 + 3000 || [$box yMax] < $y0 - 3000 || [$box yMin] > $y1 + 3000} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || $net eq $changed || [$net getWire] eq "NULL"} continue
    set itr [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $itr begin [$net getWire]
    while {$found eq "" && [$itr getNextPath $path]} {
      while {[$itr getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia] || [[$shape getTechLayer] getName] ne "M2"} continue
        if {[$shape xMax] < $x0 || [$shape xMin] > $x1 || [$shape yMax] < $y0 || [$shape yMin] > $y1} continue
        set found [list $net [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        break
      }
    }
    if {$found ne ""} break
  }
  if {$found ne ""} break
}
if {$found eq ""} {
  error "no M2 segment of another net near split_hold_0_0_net"
}
lassign $found net sx0 sy0 sx1 sy1
odb::dbWire_destroy [$changed getWire]
set wire [odb::dbWire_create $changed]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath $layer ROUTED
if {$sx1 - $sx0 >= $sy1 - $sy0} {
  set middle [expr {($sy0 + $sy1) / 2}]
  $encoder addPoint $sx0 $middle
  $encoder addPoint $sx1 $middle
} else {
  set middle [expr {($sx0 + $sx1) / 2}]
  $encoder addPoint $middle $sy0
  $encoder addPoint $middle $sy1
}
$encoder end
puts "short: split_hold_0_0_net gets [$net getName]'s M2 segment $sx0 $sy0 $sx1 $sy1"
write_db $::env(BAD_OUT)
