source flow/common/load.tcl
read_db $::env(STAGE_IN)

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# rails go straight up to M5, because M3 runs the same way as M5 and M3 straps would never meet the pins
define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# macro grids
# the core M5 straps run over the macros and take their M4 rails
define_pdn_grid -name macros -voltage_domains CORE -macro -cells $macro_names \
  -halo "$macro_halo $macro_halo $macro_halo $macro_halo"
add_pdn_connect -grid macros -layers {M4 M5}

pdngen
save_stage $::env(STAGE_OUT)
