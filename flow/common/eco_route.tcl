# the ECO stage's route, in a process of its own, from the repaired database that eco.tcl saved.
# A route that stops on DRT-1231 (a pin with no access point) leaves its partial wires in the session: in
# top-pass4's second ECO stage and top-pass5's fourth, the route run again in the same session after tearing
# up the pin's net ended its first pass with 82,550 and 86,597 markers, against 61,488 in top-pass4's first
# ECO stage, which had no such stop (9,514 after its second pass). So the nets are torn up, the database is
# saved and the process ends with status 3, and eco_route.sh starts the route again in a new process.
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
# the router can stop at its start on a pin with no access point (DRT-1231), on nets that the repairs
# didn't touch (top-pass3: two of u_mast1's srs_data pins); their wires are then torn up and the route
# is run again, up to four times in all, with the pins read from the stage's log
set log_file $::env(STAGE_DIR)/logs/[file rootname [file tail $::env(STAGE_OUT)]].log
if {[catch {detailed_route -output_drc $report_dir/eco_route.drc -droute_end_iter $eco_iterations -verbose 1} message]} {
  if {![string match *DRT-1231* $message] || ![file exists $log_file]} {
    error "eco: detailed route failed: $message"
  }
  set file [open $log_file]
  set pins [lsort -unique [regexp -all -inline {Pin \S+ does not have access point} [read $file]]]
  close $file
  set nets {}
  foreach {word pin} [regexp -all -inline {Pin (\S+) does not} [join $pins "\n"]] {
    set iterm [[ord::get_db_block] findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "eco: pin $pin of DRT-1231 not found"
    }
    lappend nets [$iterm getNet]
  }
  if {$nets eq {}} {
    error "eco: DRT-1231 without a pin in $log_file"
  }
  global_route -start_incremental
  foreach net [lsort -unique $nets] {
    puts "eco: wires of [$net getName] torn up after DRT-1231"
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  # without a report file of its own the route wrote its congestion report under an unreadable name (top-pass3)
  global_route -end_incremental {*}$global_route_incremental_options \
    -congestion_report_file $report_dir/congestion_eco_retry.rpt
  write_db $::env(ECO_REPAIRED).partial
  file rename -force $::env(ECO_REPAIRED).partial $::env(ECO_REPAIRED)
  puts "eco: route to be started again in a new process"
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
  # a stop at the start (DRT-1231) leaves the wires as they are
  if {[catch {detailed_route -output_drc $report_dir/eco_route_second.drc -droute_end_iter [expr {$eco_iterations + 3}] \
                -verbose 1} message]} {
    puts "eco: the second route stopped at its start, the first route's wires stay: $message"
  } else {
    puts "eco: [count_markers $report_dir/eco_route_second.drc] markers after the second route"
  }
}
check_antennas -report_file $report_dir/antenna_eco.txt
save_stage $::env(STAGE_OUT)
