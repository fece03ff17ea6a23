name,figure,value
ddc_tile,bench_cycles,1963
ddc_tile,cell_area_um2,2930.45
ddc_tile,core_area_um2,4984.61
ddc_tile,die_area_um2,5312.84
ddc_tile,excepted_endpoints,0
ddc_tile,exceptions,1
ddc_tile,hold_slack_ns,0.004189
ddc_tile,period_ns,1
ddc_tile,power_mw,6.31085
ddc_tile,setup_slack_ns,0.250514
ddc_tile,synth_cells,18291
ddc_tile,timed_endpoints,13244
ddc_tile,wire_length_um,81044.3
ddc_top,bench_cycles,20644
ddc_top,bench_pixels_per_cycle,7.31
ddc_top,cell_area_um2,5769.41
ddc_top,core_area_um2,71508.2
ddc_top,die_area_um2,72953.1
ddc_top,excepted_endpoints,6708
ddc_top,exceptions,11
ddc_top,hold_slack_ns,0.004179
ddc_top,max_delays_ns,1
ddc_top,period_ns,1
ddc_top,power_mw,131.386
ddc_top,setup_slack_ns,0.035314
ddc_top,synth_cells,31320
ddc_top,timed_endpoints,35939
ddc_top,wire_length_um,414362
