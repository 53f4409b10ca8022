source flow/common.tcl

read_db $run_dir/2_floorplan.odb
set block [ord::get_db_block]

# Supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# pdngen treats the reserved M7 tracks as obstructions and drops every stack
# through M7, so lift them for pdngen and put them back afterwards.
set m7_blockages {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  lappend m7_blockages [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  odb::dbObstruction_destroy $obstruction
}

# Standard-cell grid. M5 pitches are multiples of the 0.192 um bridge grid and
# every stack through M7 is one cut wide, centred on a free M7 track 0.080 um
# past a reserved one (offsets count to the strap centre). The M8 straps sit in
# the gaps between M6 pairs: laid over M6 straps, they got no stacks on VSS.
define_pdn_grid -name core -voltage_domains CORE -pins {M8 M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.376 -offset 0.464
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 0.6 -pitch 10.8 -offset 2.04
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 0.6 -pitch 21.504 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M5 M8} -max_columns 1 -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# SRAM grid: M5 straps across the M4 rails
define_pdn_grid -name sram -macro -cells $sram_master -voltage_domains CORE -halo {0 0 0 0}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.688 -offset 0.464
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
add_pdn_connect -grid sram -layers {M5 M8} -max_columns 1 -cut_pitch {0.078 0.078}

pdngen

foreach blockage $m7_blockages {
  odb::dbObstruction_create $block {*}$blockage
}

write_db $run_dir/3_pdn.odb
