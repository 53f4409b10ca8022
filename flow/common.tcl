source flow/settings.tcl

set run_dir $::env(RUN_DIR)
set top $::env(FLOW_TOP)
file mkdir $run_dir/reports
set_thread_count $::env(THREADS)

proc read_platform_lefs {} {
  read_lef $::tech_lef
  foreach vt {RVT LVT SLVT} {
    read_lef [cell_lef $vt]
  }
  read_lef $::sram_lef
}

# Slow and fast views of every flavour, the SRAM's typical view in both
proc read_corner_libs {} {
  source $::platform_dir/liberty_suppressions.tcl
  define_corners ss ff
  foreach {corner kit_corner} {ss SS ff FF} {
    foreach vt {RVT LVT SLVT} {
      foreach lib [cell_libs $vt $kit_corner] {
        read_liberty -corner $corner $lib
      }
    }
    read_liberty -corner $corner $::sram_lib
  }
}

proc sram_instances {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $::sram_master} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}
