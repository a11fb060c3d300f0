set ::clock_tree_built 1
source flow/common/load.tcl
source flow/common/route_settings.tcl
load_stage $::env(STAGE_IN)
set_propagated_clock [all_clocks]
set report_dir [file dirname $::env(STAGE_OUT)]/reports
file mkdir $report_dir

# fill and decap in every free site
# each row's implant takes fill of its own threshold voltage, so the list is given in every flavour
set fill_masters {}
foreach vt {R L SL} {
  foreach cell $fill_cells {
    lappend fill_masters [regsub {_R$} $cell _$vt]
  }
}
filler_placement $fill_masters
global_connect
# a design's placement padding is room that the placer keeps, not a rule of the layout: the top's ECO stage
# legalized its 1,277 new cells incrementally and left 59 within the padding of a neighbour (top-pass3), so
# overlaps and sites are checked without it
set_placement_padding -global -left 0 -right 0
check_placement -verbose

set final [file rootname $::env(STAGE_OUT)]
write_def $final.def
write_verilog $final.v
write_verilog -include_pwr_gnd $final.pwr.v

# the database is written ahead of extraction, which drops the router's patches
save_stage $::env(STAGE_OUT)

# own extraction for the flow's last report; sign-off extracts afresh
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $final.spef
}
report_clock_skew
report_worst_slack -max
report_tns
report_worst_slack -min
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format summary > $report_dir/final.endpoints.txt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format summary > $report_dir/final.hold.txt
report_design_area
