# the ECO stage's route, in a process of its own, from the repaired database that eco.tcl or trim.tcl saved.
# The router can stop on DRT-1231 (a pin with no access point), at its start or in a later pass: top-pass3
# stopped at its start on two of u_mast1's srs_data pins, top-pass5's ECO stages at u_mast5/dl_data[63],
# and its fourth trim step in its third pass at u_blend.u_square_root.pending_bits[23]_reg/SI, a pin whose
# cell and neighbours had not moved. By then the router has taken the database's wires into its own
# structures, so a database saved after the stop has no wires left (the fourth trim step's: 132 MB against
# 189 MB before its route), and a route started from it routes the whole design again (its first pass: more
# than 31,000 markers at 60%; top-pass5's fifth ECO try: 49,293 after its first pass, where top-pass4's
# first ECO stage, which never stopped, had 61,488 and then 9,514). So the database is left as the repairs
# saved it; the stop's pin is written to a file beside it and the process ends with status 3, and
# eco_route.sh starts the route again in a new process from that same database, with the nets of every
# pin in that file torn up (below).
source flow/common/load.tcl
source flow/common/route_settings.tcl
read_db $::env(ECO_REPAIRED)
set report_dir [file dirname $::env(STAGE_OUT)]/reports
file mkdir $report_dir
set_routing_layers -signal $min_layer-$max_layer -clock $min_clock_layer-$max_layer

# a design may bound the passes of this route (the top leaves its last markers to it)
set eco_iterations $route_iterations
if {[info exists route_eco_iterations]} {
  set eco_iterations $route_eco_iterations
}
# after a stop, the nets of the pins that stopped it lose their wires, so that the first pass routes them
# with the pins' access points: the fourth trim step's route stopped twice at the same point of its third
# pass, the second time with the net order shuffled (-or_seed 1), which changed no count of its first
# passes, and went on once that pin's net had been torn up
set stop_file $::env(ECO_REPAIRED).stops
set stops {}
if {[file exists $stop_file]} {
  set file [open $stop_file]
  set stops [lsort -unique [split [string trim [read $file]] "\n"]]
  close $file
}
if {[llength $stops]} {
  global_route -start_incremental
  foreach pin $stops {
    set iterm [[ord::get_db_block] findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "eco: pin $pin of DRT-1231 not found"
    }
    set net [$iterm getNet]
    puts "eco: wires of [$net getName] torn up after DRT-1231 at $pin"
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  # without a report file of its own the route wrote its congestion report under an unreadable name (top-pass3)
  global_route -end_incremental {*}$global_route_incremental_options \
    -congestion_report_file $report_dir/congestion_eco_retry.rpt
}
set log_file $::env(STAGE_DIR)/logs/[file rootname [file tail $::env(STAGE_OUT)]].log
if {[catch {detailed_route -output_drc $report_dir/eco_route.drc -droute_end_iter $eco_iterations -verbose 1} message]} {
  if {![string match *DRT-1231* $message] || ![file exists $log_file]} {
    error "eco: detailed route failed: $message"
  }
  # the stage's log holds every attempt's output, so the pins already written are left out
  set file [open $log_file]
  set pins [lsort -unique [regexp -all -inline {Pin \S+ does not have access point} [read $file]]]
  close $file
  set new {}
  foreach {word pin} [regexp -all -inline {Pin (\S+) does not} [join $pins "\n"]] {
    if {[lsearch -exact $stops $pin] < 0} {
      lappend new $pin
    }
  }
  if {$new eq {}} {
    error "eco: the route stopped on DRT-1231 again at a pin whose net was torn up: [join $stops {, }]"
  }
  set file [open $stop_file a]
  puts $file [join $new "\n"]
  close $file
  puts "eco: the route stopped on DRT-1231 at [join $new {, }]; the repaired database is kept as it was and the route is to be started again in a new process"
  exit 3
}

# markers left after the bounded passes (top-pass4: 12, all metal spacing on M3 between signal nets and the
# supplies at one spot of the spine) get a second bounded route, which goes on from these wires; on a routed
# database the router's first three passes route only the nets without wires, so it runs three passes more
proc count_markers {report} {
  if {![file exists $report]} {
    error "eco: no route report $report"
  }
  set file [open $report]
  set count [llength [regexp -all -inline -line {^violation type:} [read $file]]]
  close $file
  return $count
}
set markers [count_markers $report_dir/eco_route.drc]
puts "eco: $markers markers after the route"
if {$markers > 0} {
  # the first route's wires are saved first, since a stop of the second route takes them out of the
  # database (see above) and that database is then kept as the stage's output
  check_antennas -report_file $report_dir/antenna_eco.txt
  save_stage $::env(STAGE_OUT)
  if {[catch {detailed_route -output_drc $report_dir/eco_route_second.drc -droute_end_iter [expr {$eco_iterations + 3}] \
                -verbose 1} message]} {
    puts "eco: the second route stopped, the first route's database is kept: $message"
    exit 0
  } else {
    puts "eco: [count_markers $report_dir/eco_route_second.drc] markers after the second route"
  }
}
check_antennas -report_file $report_dir/antenna_eco.txt
save_stage $::env(STAGE_OUT)
