source flow/common/load.tcl
load_stage $::env(STAGE_IN)
set_dont_use $repair_dont_use

detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
set report_dir [file dirname $::env(STAGE_OUT)]/reports
file mkdir $report_dir
set stage [file rootname [file tail $::env(STAGE_OUT)]]
report_worst_slack -max
report_tns
report_checks -corner slow -path_delay max -group_path_count 10 -endpoint_path_count 1 -format summary > $report_dir/$stage.endpoints.txt
report_checks -corner slow -path_delay max -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $report_dir/$stage.paths.txt
report_design_area

# cell counts and the SLVT share of the logic
set counts [dict create logic 0 flops 0 clock_gates 0 buffers 0 inverters 0 taps 0 macros 0 slvt 0 slvt_sequential 0]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    dict incr counts macros
    continue
  }
  if {[string match TAPCELL* $name]} {
    dict incr counts taps
    continue
  }
  dict incr counts logic
  if {[string match ICG* $name]} {
    dict incr counts clock_gates
  } elseif {[$master isSequential]} {
    dict incr counts flops
  } elseif {[regexp {^(BUF|HB)} $name]} {
    dict incr counts buffers
  } elseif {[string match INV* $name]} {
    dict incr counts inverters
  }
  if {[string match *_SL $name]} {
    dict incr counts slvt
    if {[$master isSequential]} {
      dict incr counts slvt_sequential
    }
  }
}
dict for {key value} $counts {
  puts "count $key $value"
}
puts [format "slvt share %.1f%%" [expr {100.0 * [dict get $counts slvt] / [dict get $counts logic]}]]
save_stage $::env(STAGE_OUT)
