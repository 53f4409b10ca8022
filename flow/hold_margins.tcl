# Hold repair margins by path kind, for the tree, global-route and split
# stages.
#
# Data paths keep hold_margin_ps (settings.tcl) at the tree and global-route
# stages, and the split stage's 10 ps after routing. Flat timing of a bridge
# that places the block can read hold inside it 4 to 6 ps worse than the
# block alone, and the margins cover that and the change from estimated to
# extracted wires.
#
# A scan-in link (a flop's QN to the next flop's SI, in shift mode) needs
# what sign-off's shift mode needs at FF and SS and no more:
# - Within one leaf net its clock paths part only on the leaf wire, so the
#   pessimism removed on the common path takes back nearly all the derates;
#   across leaf nets each path keeps its derate from where they part. So
#   the chains follow the tree (flow/scan_order.tcl), and every link but one
#   a leaf group joins two flops of one leaf net.
# - What is left is the change from the stage's timing to sign-off's. On
#   release 1.0's base (FF, scan-in links across leaf nets, slack with the
#   delay cells taken out), the tree stage's figure fell by 3.0 ps or more
#   for 10% of the links and by 7.5 ps or more for 1% (scripts/hold_survey.tcl
#   on the tree-stage and the final database). The global-route and split
#   stages repair again on later wires, so the tree and global-route stages
#   keep 5 ps for these links.
# - After routing, the split stage times the links on the flow's own
#   extraction, which gave every one of release 1.0's 12,973 links at FF the
#   same hold slack as sign-off's extraction. What is left is a bridge's flat
#   analysis. Inside the block it sees the same cells, wires and derates, and
#   a link joins neighbouring flops, so its clock paths part low in the tree
#   (on their leaf net, or a few levels above for the one link a leaf group),
#   well after the clock port, where a different slew at the port has died
#   out. The split stage keeps 3 ps for these links as a guard; this is
#   reasoning, not a flat run.
set scan_hold_margin_ps 5.0
set split_scan_hold_margin_ps 3.0

# SI pins of every scan flop, as timer pins
proc scan_in_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    lappend pins [sta::find_pin [[$inst findITerm SI] getName]]
  }
  return $pins
}

# Takes back a set_false_path -hold -to on these pins
proc release_hold_exception {pins} {
  array set keys [list -to $pins]
  array set flags {}
  set arg_error 0
  set to [sta::parse_to_arg keys flags arg_error]
  if {$arg_error} {
    error "release_hold_exception: the pins could not be read"
  }
  sta::reset_path_cmd NULL {} $to min
}

# Hold repair with the data paths at hold_margin_ps and the scan-in links at
# scan_hold_margin_ps. scan_en is left free, so that the shift paths are
# timed as well (the kit's clock gate passes no edge with its SE held at 1).
proc repair_hold_by_kind {} {
  set si_pins [scan_in_pins]
  unset_case_analysis [get_ports scan_en]
  puts "hold: endpoints under 0 ps before repair: [sta::endpoint_violation_count min]"
  set_false_path -hold -to $si_pins
  puts "hold: data paths at $::hold_margin_ps ps"
  repair_timing -hold -hold_margin $::hold_margin_ps
  release_hold_exception $si_pins
  puts "hold: scan-in links at $::scan_hold_margin_ps ps"
  repair_timing -hold -hold_margin $::scan_hold_margin_ps
  set_case_analysis 0 [get_ports scan_en]
}
