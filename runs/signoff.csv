name,figure,value
tse_bank,cell_area_um2,5213.55
tse_bank,core_area_um2,20646.2
tse_bank,die_area_um2,21275.8
tse_bank,excepted_endpoints,0
tse_bank,exceptions,2
tse_bank,hold_slack_ns,0.008142
tse_bank,period_ns,0.941
tse_bank,power_mw,32.1922
tse_bank,setup_slack_ns,0.004253
tse_bank,synth_cells,20196
tse_bank,timed_endpoints,27554
tse_bank,wire_length_um,299420
