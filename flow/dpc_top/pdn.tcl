source flow/common/load.tcl
read_db $::env(STAGE_IN)

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# top grid
define_pdn_grid -name top -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
# M6 crosses every partition's M5 supply pins at 10.8 um a net, inside the 15 um that keeps their drop near 0.1%
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.224 -pitch 21.6 -offset 5.4
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 0.8 -pitch 43.2 -offset 10.8
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 0.8 -pitch 43.2 -offset 10.8
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# pdngen's default via arrays break the cut spacing above M6, so the cut pitches are given
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# partitions: their M5 straps are the supply pins
define_pdn_grid -name partitions -macro -cells dpc_mast -voltage_domains CORE -halo [lrepeat 4 $partition_halo]
add_pdn_connect -grid partitions -layers {M5 M6}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

save_stage $::env(STAGE_OUT)
