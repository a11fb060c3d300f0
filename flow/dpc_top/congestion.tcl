source flow/common/load.tcl
load_stage $::env(STAGE_IN)

# a short global route of the placed top, read for its congestion map only
set_routing_layers -signal $min_layer-$max_layer -clock $min_clock_layer-$max_layer
set_global_routing_layer_adjustment $min_layer-$max_layer 0.25
close [open $::env(STAGE_OUT) w]
global_route -congestion_iterations 5 -congestion_report_file $::env(STAGE_OUT) -allow_congestion -verbose
