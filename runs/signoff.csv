name,figure,value
ddc_tile,bench_cycles,1919
ddc_tile,cell_area_um2,2982.51
ddc_tile,core_area_um2,5526.99
ddc_tile,die_area_um2,5872.47
ddc_tile,excepted_endpoints,0
ddc_tile,exceptions,1
ddc_tile,hold_slack_ns,0.006015
ddc_tile,period_ns,1
ddc_tile,power_mw,5.89279
ddc_tile,setup_slack_ns,0.28687
ddc_tile,synth_cells,18022
ddc_tile,timed_endpoints,13056
ddc_tile,wire_length_um,76652.6
