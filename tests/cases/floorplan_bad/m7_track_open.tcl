# expect: m7_reserved
read_db $::env(BAD_IN)
set block [ord::get_db_block]
set obstructions [$block getObstructions]
odb::dbObstruction_destroy [lindex $obstructions [expr {[llength $obstructions] / 2}]]
write_db $::env(BAD_OUT)
