# sta -no_init -exit scripts/flat_timing.tcl, with FLAT_MODE, FLAT_CORNER, FLAT_TOP, FLAT_PARTITION and FLAT_REPORT set
source flow/common/platform.tcl

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set top_out $::env(FLAT_TOP)
set partition_out $::env(FLAT_PARTITION)
set report $::env(FLAT_REPORT)

proc need {path} {
  if {![file exists $path]} {
    puts "FLAT ERROR missing $path"
    exit 1
  }
  return $path
}

# cells and SRAMs at the corner, the partition read as its routed netlist
foreach file [corner_libs $corner] {
  read_liberty $file
}
read_verilog [need $partition_out/layout/final.v]
read_verilog [need $top_out/layout/final.v]
link_design dpc_top

# every copy of the partition gets the partition's own extraction
# the sign-off command names its extractions by process corner
set spef [dict get {slow SS fast FF} $corner].spef
read_spef [need $top_out/parasitics/$spef]
set copies [get_cells -filter "ref_name == dpc_mast" *]
if {[llength $copies] != 8} {
  puts "FLAT ERROR expected 8 partition copies, found [llength $copies]"
  exit 1
}
foreach copy $copies {
  read_spef -path [get_full_name $copy] [need $partition_out/parasitics/$spef]
}

set ::SIGNOFF_MODE $mode
set ::clock_tree_built 1
read_sdc constraints/dpc_top.sdc
set_propagated_clock [all_clocks]

report_parasitic_annotation > $report.annotation

# worst paths overall and through the partition boundary
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format summary > $report.setup
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format summary > $report.hold
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $report.setup_paths
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 > $report.hold_paths
report_clock_skew > $report.skew

set setup [worst_slack -max]
set hold [worst_slack -min]
set setup_tns [total_negative_slack -max]
set hold_tns [total_negative_slack -min]
puts "FLAT $mode $corner setup_ps [format %.1f $setup] setup_tns_ps [format %.1f $setup_tns] hold_ps [format %.1f $hold] hold_tns_ps [format %.1f $hold_tns]"
