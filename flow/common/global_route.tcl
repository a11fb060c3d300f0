set ::clock_tree_built 1
source flow/common/load.tcl
source flow/common/route_settings.tcl
load_stage $::env(STAGE_IN)
set_propagated_clock [all_clocks]
set_dont_use $repair_dont_use
set report_dir [file dirname $::env(STAGE_OUT)]/reports
file mkdir $report_dir

set_routing_layers -signal $min_layer-$max_layer -clock $min_clock_layer-$max_layer
set_global_routing_layer_adjustment $min_layer-$max_layer $layer_adjustment
set_global_routing_layer_adjustment M2 $m2_adjustment

# the top's spine carries the downlink and crossing buses east-west, on M2, M4 and M6 alone,
# so the top gives up fewer tracks; at 0.25 on every layer it overflowed by 47,946 in the spine
if {$::env(DESIGN) eq "dpc_top"} {
  foreach {layer adjustment} {M2 0.15 M3 0.15 M4 0.1 M5 0.15 M6 0.05 M7 0.05} {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}
pin_access
global_route {*}$global_route_options -congestion_report_file $report_dir/congestion.rpt -verbose

estimate_parasitics -global_routing
report_worst_slack -max
report_tns
report_worst_slack -min

# repair with the routes' parasitics; only the nets that detailed placement touched are routed again
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental {*}$global_route_incremental_options -congestion_report_file $report_dir/congestion_repair_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells
global_route -start_incremental
detailed_placement
global_route -end_incremental {*}$global_route_incremental_options -congestion_report_file $report_dir/congestion_repair_timing.rpt

# the kit has no antenna rules, so this only confirms that nothing is reported
check_antennas -report_file $report_dir/antenna_global_route.txt

estimate_parasitics -global_routing
report_clock_skew
report_worst_slack -max
report_tns
report_worst_slack -min
report_tns -min
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format summary > $report_dir/global_route.endpoints.txt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format summary > $report_dir/global_route.hold.txt
report_design_area

save_stage $::env(STAGE_OUT)
