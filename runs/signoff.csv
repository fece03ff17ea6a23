name,figure,value
ddc_tile,bench_cycles,1919
ddc_tile,cell_area_um2,2966.68
ddc_tile,core_area_um2,4984.61
ddc_tile,die_area_um2,5312.84
ddc_tile,excepted_endpoints,0
ddc_tile,exceptions,1
ddc_tile,hold_slack_ns,0.003789
ddc_tile,period_ns,1
ddc_tile,power_mw,5.97725
ddc_tile,setup_slack_ns,0.31551
ddc_tile,synth_cells,17755
ddc_tile,timed_endpoints,13056
ddc_tile,wire_length_um,72995.2
ddc_top,bench_cycles,20644
ddc_top,bench_pixels_per_cycle,7.31
ddc_top,cell_area_um2,5738.31
ddc_top,core_area_um2,71508.2
ddc_top,die_area_um2,72953.1
ddc_top,excepted_endpoints,6708
ddc_top,exceptions,11
ddc_top,hold_slack_ns,0.000717
ddc_top,max_delays_ns,1
ddc_top,period_ns,1
ddc_top,power_mw,128.763
ddc_top,setup_slack_ns,0.043461
ddc_top,synth_cells,31309
ddc_top,timed_endpoints,35939
ddc_top,wire_length_um,419576
