yosys -import
source flow/settings.tcl

set run_dir $::env(RUN_DIR)
set top $::env(FLOW_TOP)
file mkdir $run_dir/lib $run_dir/reports

# Liberty, unpacked for ABC
set libs {}
foreach lib [cell_libs RVT SS] {
  set plain $run_dir/lib/[file rootname [file tail $lib]]
  if {[file extension $lib] eq ".gz"} {
    exec gzip -dc $lib > $plain
  } else {
    file copy -force $lib $plain
  }
  lappend libs $plain
}
set lib_args {}
foreach lib [concat $libs [list $sram_lib]] {
  lappend lib_args -liberty $lib
}
set dont_use_args {}
foreach cell $dont_use_cells {
  lappend dont_use_args -dont_use $cell
}

# Cells and macros instantiated by the RTL
foreach lib [concat $libs [list $sram_lib]] {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# Elaboration
read_slang --top $top {*}$::env(FLOW_RTL)
setattr -unset init
hierarchy -check -top $top

# Generic synthesis, flat
synth -flatten -top $top -noabc -run :fine
chformal -remove
delete t:\$print
opt -full
synth -top $top -noabc -run fine:check

# Register names, kept for the equivalence check. Tcl's own rename hides the
# Yosys command, hence the prefix.
splitnets
yosys rename -wire -move-to-cell t:\$_*DFF*_
opt_clean -purge

# Flops and logic
dfflibmap {*}$lib_args {*}$dont_use_args
opt
setundef -zero

# ABC sizes against a BUFx2 driver and four BUFx2 inputs of load (fF)
set constraints $run_dir/abc.constr
set channel [open $constraints w]
puts $channel "set_driving_cell [lindex $port_buffer 0]"
puts $channel "set_load 3.898"
close $channel
abc -script flow/abc_delay.script -D $clock_period_ps -constr $constraints {*}$lib_args {*}$dont_use_args

splitnets
opt_clean -purge
# One tie cell for each constant pin: repair_design leaves constant nets alone,
# so a shared tie net would cross the die unbuffered.
hilomap -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf {*}$port_buffer

# Reports
tee -o $run_dir/reports/synth_check.txt check -assert -mapped
tee -o $run_dir/reports/synth_stat.txt stat {*}$lib_args

write_verilog -noattr -noexpr -nohex -nodec $run_dir/1_synth.v
