name,figure,value
cre_slice-base,bench_bin_rate_pct,100
cre_slice-base,bench_bin_rate_raw_pct,78
cre_slice-base,bench_cycles,8570
cre_slice-base,cell_area_um2,1921.89
cre_slice-base,core_area_um2,7071.5
cre_slice-base,die_area_um2,7449.53
cre_slice-base,excepted_endpoints,0
cre_slice-base,exceptions,2
cre_slice-base,hold_slack_ns,0.005212
cre_slice-base,period_ns,1.176
cre_slice-base,power_mw,33.4674
cre_slice-base,setup_slack_ns,0.050264
cre_slice-base,synth_cells,12513
cre_slice-base,timed_endpoints,10366
cre_slice-base,wire_length_um,80080.5
cre_slice-eco,bench_bin_rate_pct,100
cre_slice-eco,bench_bin_rate_raw_pct,100
cre_slice-eco,bench_cycles,7868
cre_slice-eco,cell_area_um2,1939.5
cre_slice-eco,core_area_um2,7071.5
cre_slice-eco,die_area_um2,7449.53
cre_slice-eco,excepted_endpoints,0
cre_slice-eco,exceptions,2
cre_slice-eco,hold_slack_ns,0.005327
cre_slice-eco,period_ns,1.176
cre_slice-eco,power_mw,33.6116
cre_slice-eco,setup_slack_ns,0.050491
cre_slice-eco,synth_cells,12781
cre_slice-eco,timed_endpoints,10314
cre_slice-eco,wire_length_um,81833.5
cre_top-base,bench_bin_rate_pct,100
cre_top-base,bench_bin_rate_raw_pct,78
cre_top-base,bench_cycles,8570
cre_top-base,cell_area_um2,3306.47
cre_top-base,core_area_um2,63115.7
cre_top-base,die_area_um2,64200.1
cre_top-base,excepted_endpoints,7
cre_top-base,exceptions,9
cre_top-base,hold_slack_ns,0.011902
cre_top-base,max_delays_ns,1.176
cre_top-base,period_ns,1.176
cre_top-base,power_mw,206.096
cre_top-base,setup_slack_ns,0.045196
cre_top-base,synth_cells,15975
cre_top-base,timed_endpoints,19083
cre_top-base,wire_length_um,453015
cre_top-eco,bench_bin_rate_pct,100
cre_top-eco,bench_bin_rate_raw_pct,100
cre_top-eco,bench_cycles,7868
cre_top-eco,cell_area_um2,3307.53
cre_top-eco,core_area_um2,63115.7
cre_top-eco,die_area_um2,64200.1
cre_top-eco,excepted_endpoints,7
cre_top-eco,exceptions,9
cre_top-eco,hold_slack_ns,0.011902
cre_top-eco,max_delays_ns,1.176
cre_top-eco,period_ns,1.176
cre_top-eco,power_mw,206.951
cre_top-eco,setup_slack_ns,0.044519
cre_top-eco,synth_cells,15901
cre_top-eco,timed_endpoints,19083
cre_top-eco,wire_length_um,454902
