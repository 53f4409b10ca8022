# Generic netlist for the reset-reach check (scripts/reset_reach.py): the RTL
# is synthesized flat to Yosys's fine-grained gates, enables and synchronous
# resets are unmapped into plain flops and logic, and the netlist is written
# as JSON. Library cells (clock gates) and the SRAM macros stay black boxes.
yosys -import
source flow/settings.tcl

set out $::env(RESET_REACH_JSON)
foreach lib [concat [cell_libs RVT SS] [list $sram_lib]] {
  read_liberty -overwrite -lib $lib
}
read_slang --top $::env(FLOW_TOP) {*}$::env(FLOW_RTL)
setattr -unset init
hierarchy -check -top $::env(FLOW_TOP)
synth -flatten -top $::env(FLOW_TOP) -noabc -run :fine
chformal -remove
delete t:\$print
techmap
opt -fast
dffunmap
opt_clean
write_json $out
