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

# a register that drives every partition (the beat distribution, broadcast and partition configuration
# registers) moves to the middle of its loads, with the inverter or buffer behind it, so that its
# farthest partition pin is half the row away; the placer had drawn the beat distribution register to
# the west end beside the ingress, and its paths into u_mast6 and u_mast7 read -95.0 ps on global route
# parasitics (top-pass8's first start)
proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

set centred 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential] || [$inst getPlacementStatus] ne "PLACED"} {
    continue
  }
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
      continue
    }

    # loads behind one inverter or buffer count as the register's own
    set repeaters {}
    set loads {}
    foreach load [net_loads [$output getNet]] {
      set next [$load getInst]
      set name [[$next getMaster] getName]
      if {![string match INV* $name] && ![string match BUF* $name]} {
        lappend loads $load
        continue
      }
      foreach pin [$next getITerms] {
        if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
          lappend repeaters $next
          lappend loads {*}[net_loads [$pin getNet]]
        }
      }
    }

    set partitions {}
    set xs {}
    set ys {}
    foreach load $loads {
      if {[[[$load getInst] getMaster] isBlock]} {
        lappend partitions [[$load getInst] getName]
      }
      lassign [$load getAvgXY] found x y
      if {!$found} {
        lassign [[$load getInst] getLocation] x y
      }
      lappend xs $x
      lappend ys $y
    }
    if {[llength [lsort -unique $partitions]] < 8} {
      continue
    }
    set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
    set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
    foreach cell [concat [list $inst] $repeaters] {
      $cell setLocation $x $y
    }
    incr centred
  }
}
puts "registers driving every partition moved to the middle of their loads: $centred"
if {$centred < 512} {
  error "global_place: only $centred registers drive every partition, where the beat alone has 512"
}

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
