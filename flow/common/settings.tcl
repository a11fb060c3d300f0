set thread_count 4
if {[info exists ::env(THREADS)]} {
  set thread_count $::env(THREADS)
}

# abstracts of lower levels, filled in by a level's own config
set extra_lefs {}
set extra_libs {}

# floorplan
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25
set macro_halo 2.0

# placement
set place_density 0.60
set place_pad 0

# repair
set setup_margin 30
set slew_margin 10
set cap_margin 10

# routing
set min_layer M2
set max_layer M7
set min_clock_layer M4

# clock tree: the wire that the tree builder assumes, and any options of a level's own
set clock_wire_layer M5
set clock_tree_options {}

# global route
set global_route_options {-congestion_iterations 100}
set global_route_incremental_options {}

# repeater for long signal nets whose extracted wires leave their loads' slew over the limit (long_nets.tcl),
# the cell that the design repair puts on long wires
set long_net_buffer BUFx16f_ASAP7_75t_R

# ties
set tie_low TIELOx1_ASAP7_75t_L/L
set tie_high TIEHIx1_ASAP7_75t_L/H
