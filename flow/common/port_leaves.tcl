# late port registers: the buffer of a leaf whose port registers come late at the first corner takes the next
# size up, and goes back where a register of the leaf then comes earlier than the window at any corner.
# On top-pass5's global route (its estimate), the late registers (up to +75.6 ps at the slow corner, 243 beyond
# 50 ps) sat on 13 leaves of 21 or 22 flops each behind a BUFx8, the SRS input registers along the south edge
# and the output registers at x = 603 um; one size up took the range to -59.4 to +47.2 ps and one beyond 50 ps.
# Uses port_offsets from port_skew.tcl. The cells are replaced outside the resizer, so the caller reads its
# parasitics again afterwards (EST-0104).
proc speed_port_leaves {clock corners window registers sizes} {
  set block [ord::get_db_block]
  set leaves {}
  foreach corner $corners {
    lassign [port_offsets $clock $corner $registers] mean offsets
    dict for {inst offset} $offsets {
      dict lappend leaves [[[$inst findITerm CLK] getNet] getName] [list $corner $offset]
    }
  }
  set sped {}
  dict for {net_name members} $leaves {
    set late 0
    foreach member $members {
      lassign $member corner offset
      if {$corner eq [lindex $corners 0] && $offset > $window - 5} {
        set late 1
      }
    }
    if {!$late} {
      continue
    }
    set driver {}
    foreach iterm [[$block findNet $net_name] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq {}} {
      puts "port leaf $net_name: no driver"
      continue
    }
    set master [[$driver getMaster] getName]
    set index [lsearch -exact $sizes $master]
    if {$index < 0 || $index == [llength $sizes] - 1} {
      puts "port leaf $net_name: its buffer [$driver getName] ($master) has no larger size in the list"
      continue
    }
    set name [string map {\\ {}} [$driver getName]]
    replace_cell [get_cells $name] [lindex $sizes [expr {$index + 1}]]
    dict set sped $net_name [list $name $master]
  }

  # a leaf that now has a register earlier than the window goes back
  set early {}
  foreach corner $corners {
    lassign [port_offsets $clock $corner $registers] mean offsets
    dict for {inst offset} $offsets {
      set net_name [[[$inst findITerm CLK] getNet] getName]
      if {[dict exists $sped $net_name] && $offset < -$window} {
        dict set early $net_name 1
      }
    }
  }
  foreach net_name [dict keys $early] {
    lassign [dict get $sped $net_name] name master
    replace_cell [get_cells $name] $master
    dict unset sped $net_name
  }
  puts "port skew: [dict size $sped] late leaves one size up, [dict size $early] put back"
  return [dict keys $sped]
}
