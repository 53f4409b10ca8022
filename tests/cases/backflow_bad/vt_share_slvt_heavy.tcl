# expect: FAIL slvt_share
# Two cells in five of each kind swapped for their SLVT twins.
read_db $::env(BAD_IN)
set db [ord::get_db]
set count 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $name -> stem]} continue
  if {[incr count] % 5 >= 2} continue
  set twin [$db findMaster ${stem}SL]
  if {$twin ne "NULL"} {
    $inst swapMaster $twin
  }
}
write_db $::env(BAD_OUT)
