set ::clock_tree_built 1
source flow/common/load.tcl
source flow/common/route_settings.tcl
load_stage $::env(STAGE_IN)
set_propagated_clock [all_clocks]
set report_dir [file dirname $::env(STAGE_OUT)]/reports
file mkdir $report_dir

# the top's detailed route takes longer than a working period, so it runs as two saved stages: the first
# passes start from the global route, and the rest from the first stage's wires, which the router keeps
# and checks again (a partition's route went on from 1,565 markers to 1,510 in its first pass so resumed)
set part ""
set iterations $route_iterations
if {[info exists ::env(ROUTE_PART)]} {
  set part _$::env(ROUTE_PART)
  set rest_iterations $route_iterations
  if {[info exists route_rest_iterations]} {
    set rest_iterations $route_rest_iterations
  }
  set iterations [dict get [dict create start $route_start_iterations rest $rest_iterations] $::env(ROUTE_PART)]
} elseif {![grt::have_routes]} {
  error "no global routes in $::env(STAGE_IN)"
}

set_routing_layers -signal $min_layer-$max_layer -clock $min_clock_layer-$max_layer
detailed_route -output_drc $report_dir/detail_route$part.drc \
  -droute_end_iter $iterations -verbose 1

check_antennas -report_file $report_dir/antenna_detail_route$part.txt
save_stage $::env(STAGE_OUT)
