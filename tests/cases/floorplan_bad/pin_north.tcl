# expect: pins_north
read_db $::env(BAD_IN)
set die [[ord::get_db_block] getDieArea]
set centre [expr {[ord::dbu_to_microns [expr {([$die xMin] + [$die xMax]) / 2}]]}]
place_pin -pin_name enc_valid -layer M5 -location [list $centre [ord::dbu_to_microns [$die yMax]]] \
  -pin_size {0.024 0.2} -force_to_die_boundary
write_db $::env(BAD_OUT)
