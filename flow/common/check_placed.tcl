source flow/common/load.tcl
read_timing
read_db $::env(STAGE_IN)
set block [ord::get_db_block]
set failures {}

# constraints that match nothing
utl::teeStringBegin
read_constraints
set text [utl::teeStringEnd]
foreach line [split $text "\n"] {
  if {[string match {*WARNING STA*} $line] || [string match {*ERROR*} $line]} {
    lappend failures "sdc: $line"
  }
}

# unconstrained endpoints, unclocked registers and loops
# OpenSTA passes no clock edge through an ICG whose SE is held at 1, so in shift mode every register
# behind a clock gate reads as unclocked; sign-off times them, and func mode holds every endpoint here
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ne "shift"} {
  utl::teeStringBegin
  check_setup -verbose
  set text [string trim [utl::teeStringEnd]]
  if {$text ne ""} {
    lappend failures "check_setup: [lindex [split $text "\n"] 0]"
  }
}

# macros: fixed, inside the core, on the manufacturing grid and apart
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name is [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend failures "macro $name is off the manufacturing grid"
  }
  foreach {other area} $boxes {
    if {[$box xMin] < [lindex $area 2] && [lindex $area 0] < [$box xMax] && [$box yMin] < [lindex $area 3] && [lindex $area 1] < [$box yMax]} {
      lappend failures "macro $name overlaps $other"
    }
  }
  lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# legal placement of every cell
if {[catch {check_placement -verbose} message]} {
  lappend failures "placement: $message"
}

# supplies: every supply pin on a net of its kind, and each grid connected
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend failures "grid $net: $message"
  }
}

foreach failure [lrange $failures 0 40] {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  puts "check_placed: [llength $failures] failures"
  exit 1
}
puts "check_placed: clean"
