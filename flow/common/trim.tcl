# delay cell trade, clock gate swap and (at the top) port feed on the routed and extracted database, after
# the ECO stage's route
# the ECO route moves the downlink input paths by up to 27 ps (mast-pass3), after the ECO stage's own trade
# had looked at them: on mast-pass5's final database the trade found dl_data[414] at +5.96 ps with its two
# HB4 cells and took it to +141.24 ps (81 cells, 151 steps, worst hold unchanged), so it is repeated here on
# the routed wires and only the nets of the traded cells are routed again
set ::clock_tree_built 1
source flow/common/load.tcl
source flow/common/route_settings.tcl
load_stage $::env(STAGE_IN)
set_propagated_clock [all_clocks]
set_dont_use $repair_dont_use
set report_dir [file dirname $::env(STAGE_OUT)]/reports
file mkdir $report_dir

# nets that the hold repair adds are estimated from their pins (see the ECO stage)
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner [file rootname $::env(STAGE_IN)].spef
}
report_worst_slack -max
report_worst_slack -min

set_routing_layers -signal $min_layer-$max_layer -clock $min_clock_layer-$max_layer
global_route -start_incremental

# a design that names a port clock has its late port subtrees fed from higher up the tree (port_feed.tcl),
# the lowest all-late buffer above a leaf, since top-pass5's trim stage fed the highest all-late buffer
# from two and three levels up, and the load that the two subtrees added to their new source net made its
# other registers later (the latest port register at sign-off, +98.0 ps, hung below it), and a second
# pass of it made them later still (+122.8 ps); port registers still beyond the window then take their
# clock from a nearby leaf inside it (port_feed.tcl). Both run
# ahead of the delay cell trade, since their registers then capture earlier and the delay cells that their
# late clock had called for on the input paths are no longer needed (top-pass5's SRS inputs: three delay
# and buffer cells each, and setup at -103 ps on them in a trial with the feed after the trade); they also
# launch earlier, so hold is repaired after it as after the swap. The nets whose pins the feed moved keep
# the placement estimate, since their extraction has no wire to the moved pins (on top-pass5's final
# database the fed subtrees read 20 to 40 ps earlier with it than with the estimate for every net)
set fed {}
set spef [file rootname $::env(STAGE_IN)].spef
if {[info exists port_clock]} {
  source flow/common/port_skew.tcl
  source flow/common/port_feed.tcl
  set port_registers [lsort [port_registers]]
  report_port_skew $port_clock slow $port_registers "extracted, slow"
  report_port_skew $port_clock fast $port_registers "extracted, fast"
  set fed [feed_late_port_groups $port_clock {slow fast} 50 10 $port_registers 3 lowest]
  if {[llength $fed]} {
    estimate_parasitics -placement
    exec python3 flow/common/spef_without.py $spef [file rootname $::env(STAGE_OUT)]_fed.spef {*}[lmap net $fed {$net getName}]
    foreach corner {slow fast} {
      read_spef -corner $corner [file rootname $::env(STAGE_OUT)]_fed.spef
    }
  }
  set fed [lsort -unique [concat $fed [reclock_port_registers $port_clock {slow fast} 50 10 $port_registers 30 24]]]
}
if {[llength $fed]} {
  set fed_spef [file rootname $::env(STAGE_OUT)]_fed.spef
  exec python3 flow/common/spef_without.py $spef $fed_spef {*}[lmap net $fed {$net getName}]
  set spef $fed_spef
  estimate_parasitics -placement
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
  report_port_skew $port_clock slow $port_registers "fed, slow"
  report_port_skew $port_clock fast $port_registers "fed, fast"
  report_worst_slack -max
  report_worst_slack -min
}

source flow/common/hold_trim.tcl
trim_hold_cells [expr {2 * $setup_margin}] $hold_margin 5000
report_worst_slack -max
report_worst_slack -min

# clock gates whose enable misses the setup margin take the low-Vt flavour of their cell (mast-pass6's
# sign-off miss, -5.9 ps at the enable of a downlink buffer's gate); their faster clock to output moves the
# gated registers earlier, which costs hold on the paths out of them (5.2 ps against the 8 ps margin in the
# trial on mast-pass6's final database), so hold is repaired after the swap
source flow/common/gate_swap.tcl
set swapped [swap_clock_gates $setup_margin L]

set added {}
# cells replaced outside the resizer leave its estimate out of step (EST-0104), see the ECO stage
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}

# slew and capacitance on the extracted wires, since the ECO stage's route moves long nets after its
# design repair (top-pass5: 56 pins over the 320 ps limit at SS at sign-off, the worst at wire buffer
# inputs, wire12979/A at 482 ps); then hold, after the swap, the feed and the new buffers
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
# long nets whose extracted wires leave a load's slew above the design repair's limit get a repeater
# halfway first (long_nets.tcl), since the design repair measures them but does not rebuffer them; the
# repeaters are inserted after the extraction has been read, so that the resizer estimates both new wires of
# each split net from their pins (12.3 to 12.7 fF for the three worst nets of top-pass5's third trim step),
# where reading the extraction without those nets again after the estimate had left them with no wire at all
# (the fifth trim step: +2.97 ps on that reading, -78.27 ps once routed); they are legalized and
# routed with the repairs' cells
source flow/common/long_nets.tcl
set file [open $sdc_file]
set sdc_text [read $file]
close $file
if {![regexp -line {^set_max_transition\s+([0-9.]+)\s+\[current_design\]} $sdc_text match max_transition]} {
  error "trim: no set_max_transition on the design in $sdc_file"
}
set repeaters [repeat_long_nets [expr {$max_transition * (100.0 - $slew_margin) / 100.0}] $long_net_buffer trim_long]
if {[llength $repeaters]} {
  report_worst_slack -max
  report_worst_slack -min
}
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
# setup by sizing up, while the incremental route can still take the resized cells' nets: the Vt swap
# after the route moves no pin, but cannot mend a path whose cells are all SLVT already (top-pass5's
# third trim step: dl_data[82]_reg into u_mast6 at -0.8 ps over eight SLVT wire buffers). No register
# takes the SLVT flavour.
set_dont_use [get_lib_cells -quiet {*/SDF*_ASAP7_75t_SL */DFF*_ASAP7_75t_SL */DHL*_ASAP7_75t_SL */DLL*_ASAP7_75t_SL */ASYNC*_ASAP7_75t_SL}]
if {[catch {repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -sequence "sizeup" -skip_pin_swap \
              -skip_gate_cloning -skip_size_down -skip_buffering -skip_buffer_removal -skip_last_gasp} message]} {
  puts "trim: the size-up for setup stopped: $message"
}
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells
set resized 0
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    lappend added [$inst getName]
  } elseif {[lindex [dict get $before [$inst getName]] 1] ne [[$inst getMaster] getName]} {
    incr resized
  }
}
puts "trim: [llength $added] cells added by the design and hold repairs, $resized resized"
# only the cells in the way of the new and resized ones move; every moved cell's nets are routed again with
# the new ones'
if {[llength $added] || $resized} {
  detailed_placement -incremental

  # the placer keeps a new cell that already sits on free sites as the repair put it (R0), also in a mirrored
  # row, which shorts its rails (mast-pass7's first trim: four hold cells, LVS shorts and opens at sign-off)
  set row_orients {}
  foreach row [$block getRows] {
    dict set row_orients [[$row getBBox] yMin] [$row getOrient]
  }
  set turned 0
  foreach name $added {
    set inst [$block findInst $name]
    set box [$inst getBBox]
    set x [$box xMin]
    set y [$box yMin]
    if {![dict exists $row_orients $y]} {
      error "trim: $name at ($x, $y) lies on no row"
    }
    set orient [dict get $row_orients $y]
    if {[$inst getOrient] ne $orient} {
      $inst setOrient $orient
      $inst setLocation $x $y
      incr turned
    }
  }
  puts "trim: $turned new cells turned to their row's orientation"
}
# a moved or resized cell's pins lie elsewhere, so its nets are routed again too
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] ne [list [$inst getLocation] [[$inst getMaster] getName]]} {
    lappend added $name
  }
}
puts "trim: [llength $added] cells added, moved or resized"
report_worst_slack -max
report_worst_slack -min

# a smaller delay cell keeps its origin and lies inside the old one's sites, so nothing is legalized;
# its pins have moved, so the wires of both its nets are torn up and routed again, as are those of the
# cells that the hold repair added or moved
set nets {}
foreach name [concat $::trimmed_cells $added] {
  foreach iterm [[[ord::get_db_block] findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [lsearch -exact $nets $net] < 0} {
      lappend nets $net
    }
  }
}
foreach net $fed {
  if {[lsearch -exact $nets $net] < 0} {
    lappend nets $net
  }
}
puts "trim: [llength $::trimmed_cells] cells traded, [llength $added] added or moved, [llength $fed] clock nets fed, [llength $nets] nets routed again"
foreach net $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental {*}$global_route_incremental_options -congestion_report_file $report_dir/congestion_trim.rpt

# setup on the extracted wires: the ECO stage's repair works on the placement estimate of the nets that it
# changes, and top-pass5's second ECO stage read +5.2 ps there and -66.7 ps on its final database (a reset
# fanout into the spine's mast_position registers). Only Vt swaps run here, once the incremental route has
# taken its nets: the flavours share one layout, so a swap moves no pin and needs no new wire, where a swap
# inside the incremental route tears up the cell's wires. No register takes the SLVT flavour.
set_dont_use [get_lib_cells -quiet {*/SDF*_ASAP7_75t_SL */DFF*_ASAP7_75t_SL */DHL*_ASAP7_75t_SL */DLL*_ASAP7_75t_SL */ASYNC*_ASAP7_75t_SL}]
set vt_before {}
foreach inst [$block getInsts] {
  dict set vt_before [$inst getName] [[$inst getMaster] getName]
}
# with -sequence "vt_swap" alone the repair still sized 17 cells up and swapped the pins of 20 in top-pass5's
# first try of this step, so every other move is switched off, and a cell that still leaves its layout is
# put back
if {[catch {repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -sequence "vt_swap" -skip_pin_swap \
              -skip_gate_cloning -skip_size_down -skip_buffering -skip_buffer_removal -skip_last_gasp} message]} {
  puts "trim: the Vt swap for setup stopped: $message"
}
set vt_swapped 0
set put_back 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $vt_before $name]} {
    error "trim: the Vt swap added $name"
  }
  set master [dict get $vt_before $name]
  set now [[$inst getMaster] getName]
  if {$master ne $now} {
    if {[regsub {_(R|L|SL)$} $master {}] ne [regsub {_(R|L|SL)$} $now {}]} {
      puts "trim: $name put back from $now to $master"
      $inst swapMaster [[ord::get_db] findMaster $master]
      incr put_back
    } else {
      incr vt_swapped
    }
  }
}
puts "trim: $vt_swapped cells swapped to another Vt for setup, $put_back cells put back"
report_worst_slack -max
report_worst_slack -min

# a design that routes its ECOs in processes of their own (the top: eco_route.tcl, eco_route.sh) saves here
if {[info exists ::env(ECO_REPAIRED)]} {
  save_stage $::env(ECO_REPAIRED)
  exit
}
detailed_route -output_drc $report_dir/trim_route.drc -droute_end_iter $route_iterations -verbose 1
check_antennas -report_file $report_dir/antenna_trim.txt
save_stage $::env(STAGE_OUT)
