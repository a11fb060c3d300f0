source flow/common/load.tcl
load_stage $::env(STAGE_IN)
estimate_parasitics -placement
set report_dir [file dirname $::env(STAGE_OUT)]

proc report_to {file args} {
  sta::redirect_file_begin $file
  foreach command $args {
    uplevel #0 $command
  }
  sta::redirect_file_end
}

# summary at the slow corner
report_to $report_dir/timing.txt \
  {report_tns -digits 1} {report_wns -digits 1} {report_worst_slack -max -digits 1} \
  {report_check_types -max_slew -max_capacitance -max_fanout -violators} report_design_area report_cell_usage

# worst endpoints, one path each
set table [open $report_dir/worst_paths.txt w]
foreach path [find_timing_paths -path_delay max -group_path_count 50 -endpoint_path_count 1 -sort_by_slack] {
  puts $table [format "%8.1f  %s -> %s" [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $table

# worst path of each top interface
set interfaces [dict create \
  downlink_in     [list -from [get_ports {dl_tdata[*] dl_tuser[*] dl_tvalid}]] \
  downlink_ready  [list -to [get_ports dl_tready]] \
  bus_stage_1     [list -from [get_ports {ub_in_*}]] \
  bus_stage_2     [list -to [get_ports {ub_out_*}]] \
  distribution    [list -to [get_pins {u_mast*/dl_*}]] \
  broadcast       [list -to [get_pins {u_mast*/bc_*}]] \
  credits         [list -from [get_pins {u_mast*/dl_credit}]] \
  ru_egress_in    [list -from [get_pins {u_mast*/ru_*}]] \
  ru_pins         [list -to [get_ports {ru*_tdata[*] ru*_tvalid ru*_tuser ru*_tlast}]] \
  ru_ready        [list -from [get_ports {ru*_tready}]] \
  srs             [list -to [get_pins {u_mast*/srs_*}]] \
  predictions     [list -from [get_pins {u_mast*/pred_*}]] \
  partition_cfg   [list -through [get_pins {u_mast*/pcfg_*}]] \
  control_port    [list -through [get_ports {cfg_*}]]]
set table [open $report_dir/interfaces.txt w]
dict for {name arguments} $interfaces {
  set paths [find_timing_paths -path_delay max -group_path_count 1 {*}$arguments]
  foreach path $paths {
    puts $table [format "%-15s %8.1f  %s -> %s" $name [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}
close $table

report_to $report_dir/setup_paths.txt \
  {report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1}
report_to $::env(STAGE_OUT) {report_worst_slack -max -digits 1} {report_tns -digits 1}
