# repeaters on long signal nets whose extracted wires leave a load pin's slew above a limit (in the SDC's
# unit, ps). The design repair measures these pins on the extraction but rebuffers on its own wire model,
# where the net is short enough: on top-pass5's third trim step it reported 98 slew violations and inserted
# 2 buffers, and sign-off then read wire13528/A at 351.0 ps over the 320 ps limit, a pin 143 um (Manhattan)
# from its driver wire29497, already the largest buffer (BUFx16f). A repeater halfway along such a net halves
# each wire, which divides each one's resistance times capacitance by about four.
#
# Each net with pins over the limit gets one buffer, which drives those pins; it stands at the point halfway
# (in x and in y) between the driver pin and the mean of those pins, so that both new wires are about half as
# long, whatever path the router takes. Clock nets and nets of the partitions' inside are left alone.
# Returns the list of new buffer names; the caller legalizes them and routes their nets.
proc repeat_long_nets {limit_ps buffer prefix} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set over {}
  set worst 0.0
  foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin direction] ne "input"} {
      continue
    }
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew <= $limit_ps} {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      continue
    }
    set dbnet [sta::sta_to_db_net $net]
    if {[$dbnet getSigType] ne "SIGNAL" || [sta::is_clock $pin]} {
      continue
    }
    if {$slew > $worst} {
      set worst $slew
    }
    dict lappend over $net $pin
  }
  puts [format "long nets: %d nets with load pins above %.1f ps, worst %.1f ps" [dict size $over] $limit_ps $worst]
  set added {}
  set count 0
  dict for {net pins} $over {
    set name [get_full_name $net]
    set dbnet [sta::sta_to_db_net $net]
    set driver ""
    foreach iterm [$dbnet getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      foreach bterm [$dbnet getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
          set driver $bterm
        }
      }
    }
    if {$driver eq ""} {
      error "long nets: net $name has no driver"
    }
    if {[catch {$driver getAvgXY} driver_xy] || [lindex $driver_xy 0] == 0} {
      set box [$driver getBBox]
      set dx [expr {([$box xMin] + [$box xMax]) / 2.0}]
      set dy [expr {([$box yMin] + [$box yMax]) / 2.0}]
    } else {
      lassign $driver_xy ok dx dy
    }
    set sx 0.0
    set sy 0.0
    foreach pin $pins {
      set iterm [sta::sta_to_db_pin $pin]
      lassign [$iterm getAvgXY] ok x y
      if {!$ok} {
        error "long nets: pin [get_full_name $pin] has no shapes"
      }
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
    }
    set lx [expr {$sx / [llength $pins]}]
    set ly [expr {$sy / [llength $pins]}]
    set x [expr {($dx + $lx) / 2.0 / $units}]
    set y [expr {($dy + $ly) / 2.0 / $units}]
    insert_buffer -buffer_cell $buffer -net $net -load_pins $pins \
      -location [list $x $y] -buffer_name ${prefix}_$count -net_name ${prefix}_net_$count
    # the command makes the given name unique by a suffix, so the new buffer is read back from the pins' net
    set buffer_name ""
    foreach iterm [[[sta::sta_to_db_pin [lindex $pins 0]] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set buffer_name [[$iterm getInst] getName]
      }
    }
    if {![string match ${prefix}_${count}* $buffer_name]} {
      error "long nets: no new buffer drives [get_full_name [lindex $pins 0]] (found '$buffer_name')"
    }
    puts [format "long nets: %s on %s at (%.1f, %.1f) um for %d pins (driver at %.1f, %.1f; pins at %.1f, %.1f)" \
            $buffer_name $name $x $y [llength $pins] [expr {$dx / $units}] [expr {$dy / $units}] \
            [expr {$lx / $units}] [expr {$ly / $units}]]
    lappend added $buffer_name
    incr count
  }
  return $added
}
