name,figure,value
dpc_mast,bench_cycles,9459
dpc_mast,bench_ru_msps,983.04
dpc_mast,cell_area_um2,8966.25
dpc_mast,core_area_um2,25665.2
dpc_mast,die_area_um2,25766.5
dpc_mast,excepted_endpoints,0
dpc_mast,exceptions,2
dpc_mast,hold_slack_ns,0.000725
dpc_mast,period_ns,1
dpc_mast,power_mw,40.2411
dpc_mast,setup_slack_ns,0.010182
dpc_mast,synth_cells,60102
dpc_mast,timed_endpoints,33874
dpc_mast,wire_length_um,337055
