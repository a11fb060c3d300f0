set sdc_file constraints/dpc_mast.sdc
set max_layer M5

# outline, with one row of margin at the bottom and the top of the core
# the width is a whole number of sites and of M5 tracks; the core holds 507 rows
set die_width 187.488
set die_height 137.43
set core_margin 0.27

# width of the routing channel west of each delay line
set line_channel 12.48

# scan
set scan_chains 22
set scan_first_port 0
