name,figure,value
cre_slice-base,bench_bin_rate_pct,100
cre_slice-base,bench_bin_rate_raw_pct,78
cre_slice-base,bench_cycles,8370
cre_slice-base,cell_area_um2,1921.89
cre_slice-base,core_area_um2,7071.5
cre_slice-base,die_area_um2,7449.53
cre_slice-base,excepted_endpoints,0
cre_slice-base,exceptions,2
cre_slice-base,hold_slack_ns,0.01262
cre_slice-base,period_ns,1.176
cre_slice-base,power_mw,33.5308
cre_slice-base,setup_slack_ns,0.066802
cre_slice-base,synth_cells,12330
cre_slice-base,timed_endpoints,10366
cre_slice-base,wire_length_um,83026.2
cre_slice-eco,bench_bin_rate_pct,100
cre_slice-eco,bench_bin_rate_raw_pct,100
cre_slice-eco,bench_cycles,7668
cre_slice-eco,cell_area_um2,1933.4
cre_slice-eco,core_area_um2,7071.5
cre_slice-eco,die_area_um2,7449.53
cre_slice-eco,excepted_endpoints,0
cre_slice-eco,exceptions,2
cre_slice-eco,hold_slack_ns,0.01262
cre_slice-eco,period_ns,1.176
cre_slice-eco,power_mw,33.6888
cre_slice-eco,setup_slack_ns,0.067258
cre_slice-eco,synth_cells,12596
cre_slice-eco,timed_endpoints,10398
cre_slice-eco,wire_length_um,85159.7
cre_top-base,bench_bin_rate_pct,100
cre_top-base,bench_bin_rate_raw_pct,78
cre_top-base,bench_cycles,8370
cre_top-base,cell_area_um2,3556.95
cre_top-base,core_area_um2,63115.7
cre_top-base,die_area_um2,64200.1
cre_top-base,excepted_endpoints,7
cre_top-base,exceptions,9
cre_top-base,hold_slack_ns,0.008337
cre_top-base,max_delays_ns,1.176
cre_top-base,period_ns,1.176
cre_top-base,power_mw,206.526
cre_top-base,setup_slack_ns,0.056909
cre_top-base,synth_cells,16494
cre_top-base,timed_endpoints,19031
cre_top-base,wire_length_um,594622
cre_top-eco,bench_bin_rate_pct,100
cre_top-eco,bench_bin_rate_raw_pct,100
cre_top-eco,bench_cycles,7668
cre_top-eco,cell_area_um2,3557.11
cre_top-eco,core_area_um2,63115.7
cre_top-eco,die_area_um2,64200.1
cre_top-eco,excepted_endpoints,7
cre_top-eco,exceptions,9
cre_top-eco,hold_slack_ns,0.008337
cre_top-eco,max_delays_ns,1.176
cre_top-eco,period_ns,1.176
cre_top-eco,power_mw,207.461
cre_top-eco,setup_slack_ns,0.056909
cre_top-eco,synth_cells,16444
cre_top-eco,timed_endpoints,19031
cre_top-eco,wire_length_um,594685
