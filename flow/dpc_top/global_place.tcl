source flow/common/load.tcl
load_stage $::env(STAGE_IN)
set_dont_use $repair_dont_use

# synthesis buffers go, so that placement and repair start from the logic alone
remove_buffers

# routability-driven and not timing-driven: the top's paths are set by the floorplan, and the placer's
# own repair of the long nets took longer than the rest of the flow; the spine overflowed at global
# route when the placement looked at wirelength alone
global_placement -routability_driven -density $place_density -pad_left $place_pad -pad_right $place_pad

set block [ord::get_db_block]

# a driver of a wide net stands wherever the placer left it, since it hardly changes the net's length;
# the core reset's inverter stood at the north edge with 785 of its 827 loads in the spine (run top-pass3),
# so each driver of more than 64 loads moves to the median of its loads
proc median {values} {
  set sorted [lsort -integer $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

set moved 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net getITermCount] <= 65} {
    continue
  }
  set driver ""
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      lassign [[$iterm getInst] getLocation] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {$driver eq "" || [[$driver getMaster] isBlock] || [$driver getPlacementStatus] ne "PLACED"} {
    continue
  }
  $driver setLocation [median $xs] [median $ys]
  incr moved
}
puts "drivers of wide nets moved to their loads: $moved"

# the registers that the floorplan lined up in the channels were held there; legalization may now move them
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}

detailed_placement

estimate_parasitics -placement
report_worst_slack -max
report_tns
save_stage $::env(STAGE_OUT)
