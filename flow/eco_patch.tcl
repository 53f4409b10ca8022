yosys -import
source flow/settings.tcl

set run_dir $::env(RUN_DIR)
set patch $::env(ECO_PATCH)
set name [file rootname [file tail $patch]]
file mkdir $run_dir/lib $run_dir/reports

# Liberty, unpacked for ABC
set lib_args {}
foreach lib [cell_libs RVT SS] {
  set plain $run_dir/lib/[file rootname [file tail $lib]]
  if {[file extension $lib] eq ".gz"} {
    exec gzip -dc $lib > $plain
  } else {
    file copy -force $lib $plain
  }
  lappend lib_args -liberty $plain
}
set dont_use_args {}
foreach cell $dont_use_cells {
  lappend dont_use_args -dont_use $cell
}

# Cells, for the check of the mapped netlist
foreach lib $lib_args {
  if {$lib ne "-liberty"} {
    read_liberty -overwrite -setattr liberty_cell -lib $lib
  }
}

read_slang --top $name $patch
hierarchy -check -top $name
synth -flatten -top $name -noabc
opt -full

# The same delay script and port loads as the block's synthesis
set constraints $run_dir/${name}_abc.constr
set channel [open $constraints w]
puts $channel "set_driving_cell [lindex $port_buffer 0]"
puts $channel "set_load 3.898"
close $channel
abc -script flow/abc_delay.script -D $clock_period_ps -constr $constraints {*}$lib_args {*}$dont_use_args
splitnets
opt_clean -purge

tee -o $run_dir/reports/${name}_check.txt check -assert -mapped
tee -o $run_dir/reports/${name}_stat.txt stat {*}$lib_args
write_json $run_dir/$name.json
write_verilog -noattr $run_dir/$name.v
