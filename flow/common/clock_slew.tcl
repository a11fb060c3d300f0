# register clock pins whose slew (the worst over the loaded corners, in the SDC's unit, ps) is above a limit get a buffer of their own on their clock
# net, as the tree's last stage; the partitions' clock pins are left out, as sign-off leaves them out of its
# clock-pin slew limit (60 ps at the typical corner for ASAP7, 'signoff help timing').
# Top-pass4's sign-off missed that limit on three register clock pins, at 101.8 ps at TT
# (u_dl_ingress.credit_return[3]_reg/CLK, 106.4 ps at SS in its extraction, each one hung on a net of the tree
# far from its driver).
# On top-pass4's final database (sign-off's extraction) it picked exactly those three pins, and a BUFx4 at each
# took the slew at the first two to 12.5 and 13.2 ps. Returns the number of buffers; the caller legalizes them.
proc buffer_slow_clock_pins {limit_ps buffer prefix} {
  set slow {}
  foreach pin [all_registers -clock_pins] {
    if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
      continue
    }
    set slew [get_property $pin slew_max]
    if {$slew > $limit_ps} {
      dict lappend slow [get_full_name [get_nets -of_objects $pin]] [get_full_name $pin]
      puts [format "clock pin %s: %.1f ps" [get_full_name $pin] $slew]
    }
  }
  set count 0
  dict for {net pins} $slow {
    insert_buffer -buffer_cell $buffer -net [get_nets $net] -load_pins [get_pins $pins] \
      -buffer_name ${prefix}_$count -net_name ${prefix}_net_$count
    incr count
  }
  puts "clock slew: $count buffers for the clock pins above $limit_ps ps"
  return $count
}
