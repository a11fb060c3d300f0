source flow/common/load.tcl
load_stage $::env(STAGE_IN)

# a short global route of the placed top, read for its congestion map only, with the layer
# adjustments of the flow's own global route
set_routing_layers -signal $min_layer-$max_layer -clock $min_clock_layer-$max_layer
foreach {layer adjustment} {M2 0.15 M3 0.15 M4 0.1 M5 0.15 M6 0.05 M7 0.05} {
  set_global_routing_layer_adjustment $layer $adjustment
}
close [open $::env(STAGE_OUT) w]
global_route -congestion_iterations 5 -congestion_report_file $::env(STAGE_OUT) -allow_congestion -verbose
