# delay cells on setup paths below a slack, traded down while hold keeps its margin
# hold repair sizes its cells on the clock tree stage's arrivals, and the setup repair that follows
# can't resize them, since the delay cells are kept out of every repair but hold's (run mast-pass3:
# two cells of 123 ps each on dl_data[414], where the fast corner needed about 14 ps)
proc hold_cell_order {master} {
  global hold_cells
  set vt [lindex [split $master _] end]
  set order {}
  foreach cell $hold_cells {
    if {[lindex [split $cell _] end] eq $vt} {
      lappend order $cell
    }
  }
  return $order
}

proc trim_hold_cells {setup_margin_ps hold_margin_ps path_count} {
  # names first, since a resize frees the paths that were found
  set candidates {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count $path_count \
                      -endpoint_path_count 1 -slack_max $setup_margin_ps] {
    foreach pin [[$path_end path] pins] {
      if {[$pin is_top_level_port]} {
        continue
      }
      set name [get_full_name [$pin instance]]
      if {[string match HB* [get_property [get_cells $name] ref_name]] && [lsearch -exact $candidates $name] < 0} {
        lappend candidates $name
      }
    }
  }

  set traded 0
  set ::trimmed_cells {}
  foreach name $candidates {
    set output [get_pins $name/Y]
    set master [get_property [get_cells $name] ref_name]
    set order [hold_cell_order $master]
    set index [lsearch -exact $order $master]
    while {$index > 0} {
      set before_setup [get_property $output slack_max]
      incr index -1
      replace_cell $name [lindex $order $index]
      if {[get_property $output slack_min] < $hold_margin_ps || [get_property $output slack_max] <= $before_setup} {
        replace_cell $name [lindex $order [expr {$index + 1}]]
        break
      }
      incr traded
      if {[lsearch -exact $::trimmed_cells $name] < 0} {
        lappend ::trimmed_cells $name
      }
    }
  }
  # the incremental arrivals after the trades and their reversals can hold a stale worst slack: on mast-pass4's
  # routed partition report_worst_slack read -1,075.75 ps after the trade while report_checks found no path
  # below -100 ps, and +5.46 ps once the arrivals were computed again
  sta::arrivals_invalid
  puts "hold trim: [llength $candidates] delay cells on setup paths, $traded steps down"
}
