# Swap plain flops for scan flops of the same drive, keeping instance names.
# SI holds the flop's own output until the chains are stitched after global
# placement, so the placer sees no tie net spanning every register.

set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [$block findBTerm scan_en]
set scan_enable_net [$scan_enable getNet]
if {$scan_enable_net eq "NULL"} {
  set scan_enable_net [odb::dbNet_create $block scan_en]
  $scan_enable connect $scan_enable_net
}

set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![dict exists $scan_swap $master_name]} continue
  set scan_master [$db findMaster [dict get $scan_swap $master_name]]
  set name [$inst getName]
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$iterm isSpecial]} {
      dict set pins [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $pins {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $scan_enable_net
  if {[dict exists $pins QN]} {
    [$scan_inst findITerm SI] connect [dict get $pins QN]
  }
  incr swapped
}
puts "scan_insert: $swapped flops swapped for scan flops"
