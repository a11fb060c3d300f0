source flow/common/load.tcl
load_stage $::env(STAGE_IN)
set_dont_use $repair_dont_use

# synthesis buffers go, so that placement and repair start from the logic alone
remove_buffers

# routability-driven and not timing-driven: the top's paths are set by the floorplan, and the placer's
# own repair of the long nets took longer than the rest of the flow; the spine overflowed at global
# route when the placement looked at wirelength alone
global_placement -routability_driven -density $place_density -pad_left $place_pad -pad_right $place_pad

set block [ord::get_db_block]

# the registers that the floorplan lined up in the channels were held there; legalization may now move them
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}

detailed_placement

estimate_parasitics -placement
report_worst_slack -max
report_tns
save_stage $::env(STAGE_OUT)
