source flow/common/load.tcl
load_stage $::env(STAGE_IN)
set_dont_use $repair_dont_use

# synthesis buffers go, so that timing-driven placement and repair start from the logic alone
remove_buffers

global_placement -timing_driven -density $place_density \
  -pad_left $place_pad -pad_right $place_pad

# legal positions for the chain order and the checks of CI
detailed_placement

estimate_parasitics -placement
report_worst_slack -max
report_tns
save_stage $::env(STAGE_OUT)
