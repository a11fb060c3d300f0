set ::clock_tree_built 1
source flow/common/load.tcl
source flow/common/route_settings.tcl
load_stage $::env(STAGE_IN)
set_propagated_clock [all_clocks]
set_dont_use $repair_dont_use
set report_dir [file dirname $::env(STAGE_OUT)]/reports
file mkdir $report_dir

# the routed clock tree's real skew and the long nets' slew show only in extraction, so both are
# repaired again on it; each corner reads the parasitics on its own, or the fast one takes slow delays
# the placement estimate comes first, so that a net that the repairs change or add is estimated from its
# pins; without it such nets had no wire at all (EST-0027), and in top-pass4 the repairs left BUFx2 cells
# that drove 30 to 40 fF of wire after the route (-35.9 ps after repair, -195.9 ps on the final database)
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner [file rootname $::env(STAGE_IN)].spef
}
report_worst_slack -max
report_tns
report_worst_slack -min
report_tns -min
report_check_types -max_slew -violators

set_routing_layers -signal $min_layer-$max_layer -clock $min_clock_layer-$max_layer
global_route -start_incremental

# delay cells on paths within twice the setup margin are traded down first, on the extracted timing and before
# any repair; the same trade after the repairs left -1,075.75 ps in mast-pass3's trial, for a cause not found,
# while before them it gave the same result with and without the incremental route started (-1.07 to +5.46 ps
# on mast-pass3's routed partition, 602 delay cells, 1,024 steps down, hold unchanged at -12.87 ps)
source flow/common/hold_trim.tcl
# 500 paths left dl_data[414] and its two delay cells out in mast-pass4 (+6.0 ps after the route), so every
# endpoint below the slack is searched, up to 5,000
trim_hold_cells [expr {2 * $setup_margin}] $hold_margin 5000

# a cell replaced outside the resizer leaves its estimate out of step (EST-0104 at the next buffer), so the
# estimate and the extraction are read again
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner [file rootname $::env(STAGE_IN)].spef
}
report_worst_slack -max
report_worst_slack -min

# port registers: on the extracted tree, a leaf whose port registers are early at both corners gets one
# buffer in front of them, while its latest stays inside the window, ahead of the repairs that follow;
# the late ones are left (a trial that gave the late leaves the next buffer size up, on top-pass5's
# extraction, left the latest at +87.2 ps against +86.8 and its setup repair then stopped with GRT-0703)
if {[info exists port_clock]} {
  source flow/common/port_skew.tcl
  set port_registers [lsort [port_registers]]
  report_port_skew $port_clock slow $port_registers "extracted, slow"
  report_port_skew $port_clock fast $port_registers "extracted, fast"
  pad_port_leaves $port_clock {slow fast} 50 $port_pad_buffer 1 $port_registers 0 port_eco
}

repair_design -slew_margin $slew_margin -cap_margin $cap_margin
# on top-pass5's routed database the setup repair stopped with GRT-0703 (no routing segment reaches the pin
# position) in every run that kept its buffer removal move (five, with and without buffering), and one delay
# cell that it had taken out of its nets (hold25711) stayed in the database with no connections, which failed
# sign-off's structure check; a trial with -skip_buffer_removal on the same database ran to its end, -125.8 to
# +5.2 ps on the extraction with the estimate for changed nets, where the sizing moves alone reached -7.3 ps.
# Those are tried in that order, and the stage goes on without a setup repair, said in its log, if the last
# stops too
set setup_repaired 0
foreach moves {{-skip_buffer_removal} {-sequence "vt_swap sizeup swap"}} {
  if {[catch {repair_timing -setup -setup_margin $setup_margin -repair_tns 100 {*}$moves} message]} {
    puts "eco: the setup repair with $moves stopped: $message"
  } else {
    set setup_repaired 1
    break
  }
}
if {!$setup_repaired} {
  puts "eco: no setup repair"
}
report_worst_slack -max
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells

# a register clock pin with a slow edge on the extracted tree gets a buffer of its own (see clock_slew.tcl);
# the limit at the slow corner stays under sign-off's 60 ps at the typical one. It comes after the repairs:
# ahead of them, the setup repair stopped on its first pass with GRT-0703 (no routing segment reaches the
# pin position) in top-pass5's ECO stage, and did not without it
source flow/common/clock_slew.tcl
buffer_slow_clock_pins 55 [lindex $clock_buffers 0] clock_slew

# only the cells in the way of the new ones move, so that few of the routed nets are torn up; a full
# legalization left 174 markers after eleven passes and the router's stubborn-tile pass then stopped
# on a scan input with no access point (DRT-1231)
detailed_placement -incremental
source flow/common/orient.tcl
turn_cells_to_rows
global_route -end_incremental {*}$global_route_incremental_options -congestion_report_file $report_dir/congestion_eco.rpt

# the route runs in processes of its own (eco_route.tcl)
save_stage $::env(ECO_REPAIRED)
