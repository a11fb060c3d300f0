yosys -import
source flow/common/platform.tcl

set out_dir $::env(STAGE_DIR)
set report_dir $out_dir/reports
file mkdir $out_dir/lib $report_dir

# abc reads plain Liberty, so the slow corner is unpacked under build/
set read_libs {}
set abc_libs {}
foreach file [corner_libs slow] {
  if {[file extension $file] eq ".gz"} {
    set plain $out_dir/lib/[file rootname [file tail $file]]
    exec gzip -dc $file > $plain
  } else {
    set plain $out_dir/lib/[file tail $file]
    file copy -force $file $plain
  }
  lappend read_libs $plain
  if {[string match asap7sc7p5t_* [file tail $file]] && ![string match *_SEQ_* $file]} {
    lappend abc_libs $plain
  }
}
set flop_lib $out_dir/lib/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib

# cells and macros as black boxes
read_liberty -overwrite -setattr liberty_cell -lib {*}$read_libs

# elaboration
# assertions are for simulation only
read_slang -j 1 --ignore-assertions --top dpc_mast {*}$::env(SYNTH_FILES)
setattr -unset init
hierarchy -check -top dpc_mast

# arrays of registers become flops here, one per element and bit, so that they keep their RTL names
# left for the generic flow, a shift array is merged into wide memory words and its flops are renamed
yosys proc
memory_collect
memory_map

# generic synthesis
synth -top dpc_mast -flatten -booth -noabc -run :fine \
  -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
synth -top dpc_mast -flatten -booth -noabc -run fine: \
  -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
chformal -remove
delete t:\$print
opt -purge

# register names from the RTL
yosys rename -wire -suffix _reg t:\$_*DFF*

# flops
set dont_use_args {}
foreach pattern $synth_dont_use {
  lappend dont_use_args -dont_use $pattern
}
dfflibmap -liberty $flop_lib {*}$dont_use_args
opt
setundef -zero

# logic mapping for delay at the slow corner
set abc_script $out_dir/abc.script
set handle [open $abc_script w]
puts $handle "&get -n\n&st\n&dch\n&nf\n&st\n&syn2\n&if -g -K 6\n&synch2\n&nf\n&st\n&syn2\n&if -g -K 6\n&synch2\n&nf\n&put\nbuffer -c\ntopo\nstime -c\nupsize -c\ndnsize -c"
close $handle
set constraint_file $out_dir/abc.constr
set handle [open $constraint_file w]
puts $handle "set_driving_cell BUFx2_ASAP7_75t_L\nset_load 3.898"
close $handle
set liberty_args {}
foreach file $abc_libs {
  lappend liberty_args -liberty $file
}
abc -script $abc_script {*}$liberty_args {*}$dont_use_args -constr $constraint_file -D 1000

# clean-up and ties
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y
check -assert -mapped

# reports and netlist
set stat_args {}
foreach file $read_libs {
  lappend stat_args -liberty $file
}
tee -o $report_dir/synth_stat.txt stat {*}$stat_args
write_verilog -noattr -noexpr -nohex -nodec $::env(SYNTH_OUT)
