source flow/common/load.tcl
load_stage $::env(STAGE_IN)
set_dont_use $repair_dont_use
estimate_parasitics -placement

# ports, slew, capacitance and fanout
buffer_ports -inputs -outputs
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_tie_fanout -separation 1 $tie_low
repair_tie_fanout -separation 1 $tie_high
detailed_placement

# setup at the slow corner
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
detailed_placement

estimate_parasitics -placement
report_worst_slack -max
report_tns
save_stage $::env(STAGE_OUT)
