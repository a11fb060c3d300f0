source flow/common/platform.tcl
source flow/common/settings.tcl
source flow/$::env(DESIGN)/config.tcl

set_thread_count $thread_count

# known kit warnings: output-pin timing groups, the fast RVT XOR tables, and the macro views shared by all corners
source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
suppress_message STA 1111
suppress_message STA 1140

proc read_physical {} {
  global tech_lef cell_lefs macro_lefs extra_lefs
  read_lef $tech_lef
  foreach file [concat $cell_lefs $macro_lefs $extra_lefs] {
    read_lef $file
  }
}

# corners come from FLOW_CORNERS, so that a view can be written with one corner loaded
proc read_timing {} {
  global extra_libs
  set corners {slow fast}
  if {[info exists ::env(FLOW_CORNERS)] && $::env(FLOW_CORNERS) ne ""} {
    set corners $::env(FLOW_CORNERS)
  }
  define_corners {*}$corners
  foreach corner $corners {
    foreach file [corner_libs $corner] {
      read_liberty -corner $corner $file
    }
    if {[dict exists $extra_libs $corner]} {
      foreach file [dict get $extra_libs $corner] {
        read_liberty -corner $corner $file
      }
    }
  }
}

proc read_constraints {} {
  global sdc_file
  read_sdc $sdc_file
}

proc load_stage {odb} {
  read_timing
  read_db $odb
  read_constraints
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  set_wire_rc -clock -layer $::clock_wire_layer
}

# cells added by the stage join the supplies by the rules stored in the database
proc save_stage {odb} {
  if {[llength [[ord::get_db_block] getGlobalConnects]]} {
    global_connect
  }
  write_db $odb.partial
  file rename -force $odb.partial $odb
}
