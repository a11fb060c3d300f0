# times in ps, capacitances in fF
set mode func
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
set period [dict get {func 1000 shift 5000} $mode]

# clk_core
create_clock -name clk_core -period $period [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 10 [get_clocks clk_core]

# test controls
# test_mode and scan_en are static in each mode: both low in func, both high in shift.
# The flow sets FLOW_TEST_PINS=free to leave both free, so that their nets are buffered and the
# scan paths get hold repair. Sign-off never sets it.
set test_value [dict get {func 0 shift 1} $mode]
if {!([info exists ::env(FLOW_TEST_PINS)] && $::env(FLOW_TEST_PINS) eq "free")} {
  set_case_analysis $test_value [get_ports test_mode]
  set_case_analysis $test_value [get_ports scan_en]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the SRAM macros have a typical view only, so they carry twice the derate
set macro_cells [get_lib_cells {*/fakeram_256x64 */fakeram_256x128 */fakeram7_64x28}]
set_timing_derate -early 0.90 -cell_delay $macro_cells
set_timing_derate -late 1.10 -cell_delay $macro_cells

# drivers and loads
# timing views are written with ideal drivers (abstract_views set), because a port's driving cell
# would be counted into every arc of the view and again by the top's own driver
if {![info exists ::abstract_views]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# slew limit
# the cells' own limit, stated for the flow's long-net and design repair
set_max_transition 320 [current_design]

# port budgets
# the top takes 60% of each cycle into the partition and 40% of each cycle out of it
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]
set input_share [expr {0.6 * $period}]
set output_share [expr {0.4 * $period}]

proc budget_inputs {ports} {
  global outside input_share
  set_input_delay {*}$outside -max $input_share $ports
  set_input_delay {*}$outside -min 0 $ports
}

proc budget_outputs {ports} {
  global outside output_share
  set_output_delay {*}$outside -max $output_share $ports
  set_output_delay {*}$outside -min 0 $ports
}

# reset
budget_inputs [get_ports rst_n]

# static test controls, given a budget where case analysis holds them; left free in the flow,
# they are untimed and only their electrical limits are repaired
if {!([info exists ::env(FLOW_TEST_PINS)] && $::env(FLOW_TEST_PINS) eq "free")} {
  budget_inputs [get_ports {test_mode scan_en}]
}

# downlink beats
budget_inputs [get_ports {dl_valid dl_data[*] dl_stream[*] dl_index[*]}]
budget_outputs [get_ports dl_credit]

# srs stream
budget_inputs [get_ports {srs_valid srs_first srs_data[*]}]

# broadcast
budget_inputs [get_ports {bc_tick bc_index[*] bc_slot_start bc_inc_load bc_inc[*]}]

# config bus
budget_inputs [get_ports {pcfg_req pcfg_we pcfg_addr[*] pcfg_wdata[*]}]
budget_outputs [get_ports {pcfg_ack pcfg_rdata[*]}]

# predictions
budget_outputs [get_ports {pred_valid[*] pred_doppler[*]}]

# ru stream
budget_inputs [get_ports ru_credit]
budget_outputs [get_ports {ru_valid ru_data[*] ru_layer ru_last}]

# scan chains
budget_inputs [get_ports {scan_in[*]}]
budget_outputs [get_ports {scan_out[*]}]
