# Failing setup endpoints of a routed stage on its own extraction, grouped by register bus, with the worst
# slack of each group and the worst clk_core paths. Reads GROUP_ODB and GROUP_SPEF (the SPEF that the
# next stage's extraction wrote beside it); run from the project's root with the flow's environment, as in
#   DESIGN=dpc_top PARTITION_ABSTRACT=build/dpc_mast/abstract GROUP_ODB=build/dpc_top/12_eco.odb \
#   GROUP_SPEF=build/dpc_top/12_eco.spef openroad -no_init -exit scripts/endpoint_groups.tcl
# It judges nothing: sign-off's slack check does.
foreach name {GROUP_ODB GROUP_SPEF} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    error "endpoint_groups: $name is not set or names no file"
  }
}
set ::clock_tree_built 1
source flow/common/load.tcl
load_stage $::env(GROUP_ODB)
read_spef $::env(GROUP_SPEF)
report_worst_slack -max
# slack in the library's time unit (ps in ASAP7)
set groups [dict create]
foreach path [find_timing_paths -path_delay max -group_path_count 4000 -endpoint_path_count 1 -slack_max 0] {
  set pin [get_full_name [get_property $path endpoint]]
  regsub {\[[0-9]+\].*$} $pin {} key
  regsub {_reg.*$} $key {} key
  set slack [get_property $path slack]
  if {![dict exists $groups $key]} {
    dict set groups $key [list 0 0]
  }
  lassign [dict get $groups $key] count worst
  incr count
  if {$slack < $worst} {
    set worst $slack
  }
  dict set groups $key [list $count $worst]
}
foreach key [dict keys $groups] {
  lassign [dict get $groups $key] count worst
  puts [format "group %-50s %5d %8.1f" $key $count $worst]
}
report_checks -path_delay max -group_path_count 2 -path_group clk_core -format full_clock_expanded \
  -fields {fanout cap slew input_pins} -digits 1
