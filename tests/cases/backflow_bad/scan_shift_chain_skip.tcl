# expect: FAIL chain 3
# Chain 3 skips one flop in its middle: its SI is left on its own output and
# the next flop takes the SI net instead, so the chain is one stage short.
read_db $::env(BAD_IN)
set block [ord::get_db_block]
set flops {}
set chain -1
set channel [open $::env(BAD_CHAINS)]
foreach line [split [read $channel] \n] {
  if {[regexp {^chain (\d+)} $line -> chain]} continue
  if {$chain == 3 && [string trim $line] ne ""} {
    lappend flops [string trim $line]
  }
}
close $channel
set middle [expr {[llength $flops] / 2}]
set skipped [$block findInst [lindex $flops $middle]]
set next [$block findInst [lindex $flops [expr {$middle + 1}]]]
set chain_net [[$skipped findITerm SI] getNet]
[$skipped findITerm SI] disconnect
[$skipped findITerm SI] connect [[$skipped findITerm QN] getNet]
[$next findITerm SI] disconnect
[$next findITerm SI] connect $chain_net
write_verilog $::env(BAD_OUT)
