if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode func
}
if {$mode ni {func shift}} {
  error "dpc_top.sdc: unknown mode $mode"
}

# clocks
if {$mode eq "shift"} {
  set core_period 5000
  set cfg_period 5000
} else {
  set core_period 1000
  set cfg_period 10000
}
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_cfg -period $cfg_period [get_ports clk_cfg]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# the SRAM macros have a typical view only, so they carry 10% where they are read flat
set typical_only [get_lib_cells -quiet {*/fakeram_256x64 */fakeram_256x128 */fakeram7_64x28}]
if {[llength $typical_only]} {
  set_timing_derate -early -cell_delay 0.90 $typical_only
  set_timing_derate -late -cell_delay 1.10 $typical_only
}

# mode pins
# the flow sets FLOW_TEST_PINS=free to leave test_mode and scan_en free, so that their nets are buffered
# and both modes' paths are repaired; sign-off never sets it
set test_value [dict get {func 0 shift 1} $mode]
if {!([info exists ::env(FLOW_TEST_PINS)] && $::env(FLOW_TEST_PINS) eq "free")} {
  # low in func, where scan and the reset bypass are off; high in shift, where the scan muxes
  # select scan_in and the reset synchronizers are bypassed
  set_case_analysis $test_value [get_ports test_mode]
  set_case_analysis $test_value [get_ports scan_en]
}

# drivers and loads
# the timing views are written with ideal drivers (abstract_views set), since the timing model would count
# the driving cell into every arc of the view, the clock pins' too, and the chip adds its own driver
if {![info exists ::abstract_views]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# electrical limits
# the kit's 320 ps also binds at the partitions' pins, whose abstract states none, and the fanout limit
# makes repair build trees, not chains, for the wide load enables behind the port registers
set_max_transition 320 [current_design]
set_max_fanout 32 [current_design]

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk_core]
set cfg_clock [at_mean_arrival clk_cfg]

# downlink
set dl_inputs [get_ports {dl_tdata[*] dl_tvalid dl_tdest[*] dl_tid[*] dl_tuser[*] dl_tlast}]
set_input_delay {*}$core_clock -max 400 $dl_inputs
set_input_delay {*}$core_clock -min 0 $dl_inputs
set_output_delay {*}$core_clock -max 400 [get_ports dl_tready]
set_output_delay {*}$core_clock -min 0 [get_ports dl_tready]

# crossing bus
set ub_inputs [get_ports {ub_in_data[*] ub_in_valid ub_in_last}]
set ub_outputs [get_ports {ub_out_data[*] ub_out_valid ub_out_last}]
set_input_delay {*}$core_clock -max 500 $ub_inputs
set_input_delay {*}$core_clock -min 0 $ub_inputs
set_output_delay {*}$core_clock -max 500 $ub_outputs
set_output_delay {*}$core_clock -min 0 $ub_outputs

# radio unit streams
set ru_inputs [get_ports {ru*_tready}]
set ru_outputs [get_ports {ru*_tdata[*] ru*_tvalid ru*_tuser ru*_tlast}]
set_input_delay {*}$core_clock -max 400 $ru_inputs
set_input_delay {*}$core_clock -min 0 $ru_inputs
set_output_delay {*}$core_clock -max 400 $ru_outputs
set_output_delay {*}$core_clock -min 0 $ru_outputs

# srs
set srs_inputs [get_ports {srs_data[*] srs_valid}]
set_input_delay {*}$core_clock -max 550 $srs_inputs
set_input_delay {*}$core_clock -min 0 $srs_inputs

# control port
# the budget is 45% of the clk_cfg period, so that shift, where the port is idle, keeps the same share
set cfg_budget [expr {0.45 * $cfg_period}]
set cfg_inputs [get_ports {cfg_req cfg_we cfg_addr[*] cfg_wdata[*]}]
set cfg_outputs [get_ports {cfg_ack cfg_rdata[*]}]
set_input_delay {*}$cfg_clock -max $cfg_budget $cfg_inputs
set_input_delay {*}$cfg_clock -min 0 $cfg_inputs
set_output_delay {*}$cfg_clock -max $cfg_budget $cfg_outputs
set_output_delay {*}$cfg_clock -min 0 $cfg_outputs

# scan
# the stitch gives the clock with the fewest flops the last chain, so chain 207 holds the clk_cfg flops
# and its pins are timed against clk_cfg; the others shift on clk_core
set core_chains {}
for {set chain 0} {$chain < 207} {incr chain} {
  lappend core_chains $chain
}
set core_scan_in [get_ports [lmap chain $core_chains {format {scan_in[%d]} $chain}]]
set core_scan_out [get_ports [lmap chain $core_chains {format {scan_out[%d]} $chain}]]
set cfg_scan_in [get_ports {scan_in[207]}]
set cfg_scan_out [get_ports {scan_out[207]}]

# nothing drives or samples the chain pins in func, where the chain ends can sit anywhere on the die,
# so they get nearly the whole cycle and stay constrained
set scan_budget [dict get {func 50 shift 2000} $mode]
set_input_delay {*}$core_clock -max $scan_budget $core_scan_in
set_input_delay {*}$core_clock -min 0 $core_scan_in
set_output_delay {*}$core_clock -max $scan_budget $core_scan_out
set_output_delay {*}$core_clock -min 0 $core_scan_out
set_input_delay {*}$cfg_clock -max $scan_budget $cfg_scan_in
set_input_delay {*}$cfg_clock -min 0 $cfg_scan_in
set_output_delay {*}$cfg_clock -max $scan_budget $cfg_scan_out
set_output_delay {*}$cfg_clock -min 0 $cfg_scan_out

# static test controls, given a budget where case analysis holds them
if {!([info exists ::env(FLOW_TEST_PINS)] && $::env(FLOW_TEST_PINS) eq "free")} {
  set test_budget [dict get {func 400 shift 2000} $mode]
  set_input_delay {*}$core_clock -max $test_budget [get_ports {test_mode scan_en}]
  set_input_delay {*}$core_clock -min 0 [get_ports {test_mode scan_en}]
}

# resets
# rst_core_n and rst_cfg_n are asynchronous at the pins and reach only the reset synchronizers,
# so their delay is bounded to one clk_core period and hold is not checked. Their input delay counts
# from the clock edge itself, since a reference register's latency would count against the bound.
set_input_delay -clock clk_core -max 400 [get_ports rst_core_n]
set_input_delay -clock clk_core -min 0 [get_ports rst_core_n]
set_input_delay -clock clk_cfg -max 400 [get_ports rst_cfg_n]
set_input_delay -clock clk_cfg -min 0 [get_ports rst_cfg_n]
set reset_inputs [get_ports {rst_core_n rst_cfg_n}]
set_max_delay 1000 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs

# clk_core and clk_cfg crossings
# every crossing passes a two-flop synchronizer or is held by the four-phase handshake, so its delay is
# bounded to one clk_core period, which keeps the data ahead of the synchronized request, and hold is not checked
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_cfg] -to [get_clocks clk_core]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_cfg]
set_false_path -hold -from [get_clocks clk_cfg] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_cfg]

# two-cycle paths in clk_core
# each capture register loads only when its sources did not change at the edge before, which the
# assertions beside the registers check in every simulation; the sources lie along the whole spine
set increment_sources [get_cells {bc_inc[*]_reg u_cfg.access_addr[*]_reg}]
set increment_read [get_cells {u_cfg.increment_read[*]_reg}]
set partition_answers [get_cells {u_cfg.partition_data[*]_reg}]
set read_data [get_cells {u_cfg.read_data[*]_reg}]
# the user counter is named after the pair number, whose low two bits it holds
set bank_sources [get_cells {u_blend.sample_doppler[*]_reg u_blend.sample_valid[*]_reg u_blend.pair[0]_reg u_blend.pair[1]_reg}]
set bank [get_cells {u_blend.user_doppler[*]_reg u_blend.user_valid[*]_reg}]
# increment readback, loaded only after an edge that left the increments and the address unchanged
set_multicycle_path -setup 2 -from $increment_sources -to $increment_read
# increment readback, hold at the launch edge
set_multicycle_path -hold 1 -from $increment_sources -to $increment_read
# partition answer, collected a cycle after the acknowledge that loaded it
set_multicycle_path -setup 2 -from $partition_answers -to $read_data
# partition answer, hold at the launch edge
set_multicycle_path -hold 1 -from $partition_answers -to $read_data
# blend bank, read at PAIR_DIFF two edges or more after the user or the samples change
set_multicycle_path -setup 2 -from $bank_sources -to $bank
# blend bank, hold at the launch edge
set_multicycle_path -hold 1 -from $bank_sources -to $bank
