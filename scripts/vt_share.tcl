# SLVT share of the standard cells; exits 1 on any FAIL
source flow/settings.tcl

set db_file $::env(CHECK_DB)
if {![file exists $db_file]} {
  puts "FAIL slvt_share: $db_file is missing"
  exit 1
}
read_db $db_file

# Standard cells without taps, fill and decap
set flavours [dict create R 0 L 0 SL 0]
set total 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [string match TAPCELL* $name] || [string match FILLER* $name] || [string match DECAP* $name]} continue
  set flavour [lindex [split $name _] end]
  if {![dict exists $flavours $flavour]} {
    puts "FAIL slvt_share: $name has no known flavour"
    exit 1
  }
  dict incr flavours $flavour
  incr total
}
if {!$total} {
  puts "FAIL slvt_share: $db_file holds no standard cell"
  exit 1
}

set share [expr {double([dict get $flavours SL]) / $total}]
puts [format "cells by flavour: RVT %d, LVT %d, SLVT %d" [dict get $flavours R] [dict get $flavours L] [dict get $flavours SL]]
puts [format "%s slvt_share: %.1f%% of %d standard cells (limit %.0f%%)" [expr {$share <= $slvt_max_share ? "PASS" : "FAIL"}] \
  [expr {100 * $share}] $total [expr {100 * $slvt_max_share}]]
exit [expr {$share > $slvt_max_share}]
