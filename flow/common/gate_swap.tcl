# clock gates whose enable misses the setup margin take the low-Vt flavour of their cell
# a clock gate sits near the top of the tree, so its enable is captured by a clock far earlier than the
# registers that the input ports' budgets count from: in mast-pass6 the downlink valid input reached the
# enable of u_dl_ingress.g_buffer[0].u_buffer_gate.u_icg through its input buffer and one OA211x2 (106 ps)
# against a gate clocked at 159 ps, while the budget counts from a register clocked at 336 ps (sign-off
# -5.9 ps, flow +4.9 ps); OA211x2 is the only size and already SLVT, and setup repair left the path.
# Trials on mast-pass6's final database (flow's timing, its extraction):
#   ICGx1 RVT to LVT: the enable's setup time falls from 58.0 to 44.5 ps, the enable from +4.9 to +18.4 ps,
#     and hold into the gated bank rises from +6.7 to +10.1 ps, since the gate's clock to output is faster;
#     SLVT gives the same enable slack, and a larger LVT gate no more than 0.2 ps
#   a BUFx2 in front of the gate's clock: the enable +24.0 ps, but hold into the bank -3.6 ps, and a hold
#     repair to the 8 ps margin then put 448 delay cells on the downlink inputs
# The flavours share one layout, so the swap needs no legalization and no new wires.
# Returns the names of the gates swapped.
proc swap_clock_gates {setup_margin_ps flavour} {
  set swapped {}
  foreach inst [get_cells -hierarchical *] {
    set master [get_property $inst ref_name]
    if {![regexp {^(ICG[^_]*_ASAP7_75t)_([A-Z]+)$} $master -> base vt] || $vt eq $flavour} {
      continue
    }
    set name [get_full_name $inst]
    set enable [get_pins "$name/ENA"]
    set before [get_property $enable slack_max]
    if {$before >= $setup_margin_ps} {
      continue
    }
    set target ${base}_$flavour
    if {[get_lib_cells */$target] eq ""} {
      error "gate swap: no cell $target for $name"
    }
    replace_cell $name $target
    set after [get_property $enable slack_max]
    if {$after <= $before} {
      replace_cell $name $master
      puts [format "gate swap: %s kept as %s (enable %.1f ps, %.1f ps as %s)" $name $master $before $after $target]
      continue
    }
    puts [format "gate swap: %s %s to %s, enable %.1f to %.1f ps" $name $master $target $before $after]
    lappend swapped $name
  }
  puts "gate swap: [llength $swapped] clock gates below [format %.1f $setup_margin_ps] ps at the enable swapped to $flavour"
  return $swapped
}
