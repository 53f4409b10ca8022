source flow/common.tcl

read_db $run_dir/7_split.odb
set block [ord::get_db_block]
set reports $run_dir/reports

# Power-grid stacks from M5 to M8 within the M6 and V7 rules
source flow/grid_stacks.tcl
set stack_summary [grid_stacks::stack_rework $block]
lassign [grid_stacks::stack_audit $block] tall_m6 bare_v7
append stack_summary "\ngrid stacks after the rework: $tall_m6 M6 pads over 640 nm, $bare_v7 V7 cuts without 11 nm of M7 at both ends"
puts $stack_summary
if {$tall_m6 || $bare_v7} {
  error "finish: grid stacks still break the M6 or V7 rules"
}

# Fill. Plain fillers only: decap cells placed after routing can break
# spacing to the wires.
# A gap takes the filler of its neighbours' threshold flavour
set fillers {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
             FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
filler_placement $fillers
check_placement -verbose

# Every row full from end to end. Rows beside the SRAMs are split, so each
# height holds several segments.
set pitch [dbu $row_height]
set core_bottom [[$block getCoreArea] yMin]
set segments [dict create]
set spans [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend segments [$box yMin] [list [$box xMin] [$box xMax]]
}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set y [expr {$core_bottom + (([$box yMin] - $core_bottom) / $pitch) * $pitch}]
  for {} {$y < [$box yMax]} {incr y $pitch} {
    dict lappend spans $y [list [$box xMin] [$box xMax]]
  }
}
set gaps 0
set open_rows {}
dict for {y row_segments} $segments {
  set covered [expr {[dict exists $spans $y] ? [lsort -integer -index 0 [dict get $spans $y]] : {}}]
  foreach segment $row_segments {
    lassign $segment start end
    set reached $start
    foreach span $covered {
      lassign $span left right
      if {$right <= $reached || $left >= $end} continue
      if {$left > $reached} {
        incr gaps
        lappend open_rows [format "row at %.3f um: %.3f to %.3f um empty" [microns $y] [microns $reached] [microns $left]]
      }
      set reached [expr {max($reached, $right)}]
    }
    if {$reached < $end} {
      incr gaps
      lappend open_rows [format "row at %.3f um: %.3f to %.3f um empty" [microns $y] [microns $reached] [microns $end]]
    }
  }
}

# Supplies of the new cells
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set channel [open $reports/finish.txt w]
puts $channel $stack_summary
puts $channel "row heights: [dict size $segments], gaps left after fill: $gaps"
foreach line [lrange $open_rows 0 19] {
  puts $channel "  $line"
}
close $channel
puts [exec cat $reports/finish.txt]
if {$gaps} {
  error "finish: $gaps gaps left in the rows"
}

write_db $run_dir/8_final.odb
write_def $run_dir/8_final.def
file copy -force $run_dir/7_split.spef $run_dir/8_final.spef
write_verilog -remove_cells {FILLER*_ASAP7_75t_* TAPCELL_ASAP7_75t_R} $run_dir/8_final.v

# GDS
# The platform's .lyt finds its LEF files relative to the DEF's folder, and a
# DEF streamed from any other folder loses its vias with only a warning. A
# copy with full paths is written beside the DEF.
set lyt_text [read [open $platform_dir/KLayout/asap7.lyt]]
set lef_files ""
foreach lef [list $tech_lef [cell_lef RVT] [cell_lef LVT] [cell_lef SLVT] $sram_lef] {
  append lef_files "<lef-files>[file normalize $lef]</lef-files>"
}
if {![regsub {<lef-files>.*</lef-files>} $lyt_text $lef_files lyt_text]} {
  error "finish: no lef-files in the platform's .lyt"
}
set channel [open $run_dir/8_final.lyt w]
puts -nonewline $channel $lyt_text
close $channel

# Cells stay instances of the kit's layouts. fakeram_256x128 has no GDS and
# is streamed as an empty cell, a black box.
set cell_gds {}
foreach tag {R L SL} {
  lappend cell_gds $platform_dir/gds/asap7sc7p5t_28_${tag}_220121a.gds
}
set ::env(GDS_ALLOW_EMPTY) $sram_master
exec klayout -zz -rd design_name=$top -rd in_def=$run_dir/8_final.def -rd in_files=$cell_gds \
  -rd seal_file= -rd layer_map= -rd out_file=$run_dir/8_final.gds -rd tech_file=$run_dir/8_final.lyt \
  -r $::env(FLOW_HOME)/util/def2stream.py > $run_dir/8_final_gds.log 2>@1

# Vias and a label on every port pin
set check {
import re, sys
import klayout.db as db
gds, def_file, top = sys.argv[1:4]
layout = db.Layout()
layout.read(gds)
cell = layout.cell(top)
vias = sum(1 for inst in cell.each_inst() if layout.cell(inst.cell_index).name.startswith("VIA"))
for index in layout.layer_indexes():
    if layout.get_info(index).layer in (21, 25, 35, 45, 55, 65, 75, 85):
        vias += cell.shapes(index).size()
labels = set()
for index in layout.layer_indexes():
    for shape in cell.shapes(index).each():
        if shape.is_text():
            labels.add(shape.text.string.replace("\\", ""))
pins = re.search(r"^PINS \d+ ;(.*?)^END PINS", open(def_file).read(), re.S | re.M).group(1)
ports = {name.replace("\\", "") for name in re.findall(r"^\s*-\s+(\S+)\s+\+\s+NET", pins, re.M)}
missing = sorted(ports - labels)
print(f"gds: {vias} vias in the top cell, {len(ports)} ports, {len(missing)} without a label {missing[:5]}")
sys.exit(1 if missing or not vias else 0)
}
set summary [exec python3 - $run_dir/8_final.gds $run_dir/8_final.def $top << $check]
puts $summary
set channel [open $reports/finish.txt a]
puts $channel $summary
close $channel
