# the detailed placer keeps a new cell that already sits on free sites as the repair put it (R0), also in a
# mirrored row, which shorts its rails (mast-pass7's first trim stage: four hold cells, LVS shorts and opens at
# sign-off); every standard cell whose orientation doesn't fit its row (R0 or MY in an R0 row, MX or R180 in
# an MX row) is turned to the row's own orientation in place
proc turn_cells_to_rows {} {
  set block [ord::get_db_block]
  set row_orients {}
  foreach row [$block getRows] {
    dict set row_orients [[$row getBBox] yMin] [$row getOrient]
  }
  set fits {R0 {R0 MY} MX {MX R180} MY {MY R0} R180 {R180 MX}}
  set turned 0
  set off_row 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    set y [$box yMin]
    if {![dict exists $row_orients $y]} {
      puts "orient: [$inst getName] at ([$box xMin], $y) lies on no row, left as it is"
      incr off_row
      continue
    }
    set orient [dict get $row_orients $y]
    if {[lsearch -exact [dict get $fits $orient] [$inst getOrient]] < 0} {
      set x [$box xMin]
      $inst setOrient $orient
      $inst setLocation $x $y
      incr turned
    }
  }
  puts "orient: $turned cells turned to their row's orientation, $off_row on no row"
  return $turned
}
