name,figure,value
cre_slice-base,bench_bin_rate_pct,100
cre_slice-base,bench_bin_rate_raw_pct,78
cre_slice-base,bench_cycles,8570
cre_slice-base,cell_area_um2,1940.47
cre_slice-base,core_area_um2,7071.5
cre_slice-base,die_area_um2,7449.53
cre_slice-base,excepted_endpoints,0
cre_slice-base,exceptions,2
cre_slice-base,hold_slack_ns,0.007328
cre_slice-base,period_ns,1.176
cre_slice-base,power_mw,33.6205
cre_slice-base,setup_slack_ns,0.105918
cre_slice-base,synth_cells,12513
cre_slice-base,timed_endpoints,10282
cre_slice-base,wire_length_um,80025
cre_slice-eco,bench_bin_rate_pct,100
cre_slice-eco,bench_bin_rate_raw_pct,100
cre_slice-eco,bench_cycles,7868
cre_slice-eco,cell_area_um2,1952.12
cre_slice-eco,core_area_um2,7071.5
cre_slice-eco,die_area_um2,7449.53
cre_slice-eco,excepted_endpoints,0
cre_slice-eco,exceptions,2
cre_slice-eco,hold_slack_ns,0.007399
cre_slice-eco,period_ns,1.176
cre_slice-eco,power_mw,33.7632
cre_slice-eco,setup_slack_ns,0.105781
cre_slice-eco,synth_cells,12781
cre_slice-eco,timed_endpoints,10314
cre_slice-eco,wire_length_um,81828.5
cre_slice_935-base,bench_bin_rate_pct,100
cre_slice_935-base,bench_bin_rate_raw_pct,78
cre_slice_935-base,bench_cycles,8570
cre_slice_935-base,cell_area_um2,1940.47
cre_slice_935-base,core_area_um2,7071.5
cre_slice_935-base,die_area_um2,7449.53
cre_slice_935-base,excepted_endpoints,0
cre_slice_935-base,exceptions,2
cre_slice_935-base,hold_slack_ns,0.007328
cre_slice_935-base,period_ns,1.069
cre_slice_935-base,power_mw,36.9357
cre_slice_935-base,setup_slack_ns,0.063918
cre_slice_935-base,synth_cells,12513
cre_slice_935-base,timed_endpoints,10282
cre_slice_935-base,wire_length_um,80025
cre_slice_935-eco,bench_bin_rate_pct,100
cre_slice_935-eco,bench_bin_rate_raw_pct,100
cre_slice_935-eco,bench_cycles,7868
cre_slice_935-eco,cell_area_um2,1952.12
cre_slice_935-eco,core_area_um2,7071.5
cre_slice_935-eco,die_area_um2,7449.53
cre_slice_935-eco,excepted_endpoints,0
cre_slice_935-eco,exceptions,2
cre_slice_935-eco,hold_slack_ns,0.007399
cre_slice_935-eco,period_ns,1.069
cre_slice_935-eco,power_mw,37.0929
cre_slice_935-eco,setup_slack_ns,0.063782
cre_slice_935-eco,synth_cells,12781
cre_slice_935-eco,timed_endpoints,10314
cre_slice_935-eco,wire_length_um,81828.5
cre_top-base,bench_bin_rate_pct,100
cre_top-base,bench_bin_rate_raw_pct,78
cre_top-base,bench_cycles,8570
cre_top-base,cell_area_um2,3181.34
cre_top-base,core_area_um2,63115.7
cre_top-base,die_area_um2,64200.1
cre_top-base,excepted_endpoints,7
cre_top-base,exceptions,9
cre_top-base,hold_slack_ns,0.008497
cre_top-base,max_delays_ns,1.176
cre_top-base,period_ns,1.176
cre_top-base,power_mw,206.973
cre_top-base,setup_slack_ns,0.124481
cre_top-base,synth_cells,15918
cre_top-base,timed_endpoints,19083
cre_top-base,wire_length_um,432779
cre_top-eco,bench_bin_rate_pct,100
cre_top-eco,bench_bin_rate_raw_pct,100
cre_top-eco,bench_cycles,7868
cre_top-eco,cell_area_um2,3182.14
cre_top-eco,core_area_um2,63115.7
cre_top-eco,die_area_um2,64200.1
cre_top-eco,excepted_endpoints,7
cre_top-eco,exceptions,9
cre_top-eco,hold_slack_ns,0.008497
cre_top-eco,max_delays_ns,1.176
cre_top-eco,period_ns,1.176
cre_top-eco,power_mw,207.822
cre_top-eco,setup_slack_ns,0.124478
cre_top-eco,synth_cells,15839
cre_top-eco,timed_endpoints,19083
cre_top-eco,wire_length_um,433671
cre_top_935-base,bench_bin_rate_pct,100
cre_top_935-base,bench_bin_rate_raw_pct,78
cre_top_935-base,bench_cycles,8570
cre_top_935-base,cell_area_um2,3181.34
cre_top_935-base,core_area_um2,63115.7
cre_top_935-base,die_area_um2,64200.1
cre_top_935-base,excepted_endpoints,7
cre_top_935-base,exceptions,9
cre_top_935-base,hold_slack_ns,0.008497
cre_top_935-base,max_delays_ns,2.245
cre_top_935-base,period_ns,1.069
cre_top_935-base,power_mw,227.383
cre_top_935-base,setup_slack_ns,0.017481
cre_top_935-base,synth_cells,15918
cre_top_935-base,timed_endpoints,19083
cre_top_935-base,wire_length_um,432779
cre_top_935-eco,bench_bin_rate_pct,100
cre_top_935-eco,bench_bin_rate_raw_pct,100
cre_top_935-eco,bench_cycles,7868
cre_top_935-eco,cell_area_um2,3182.14
cre_top_935-eco,core_area_um2,63115.7
cre_top_935-eco,die_area_um2,64200.1
cre_top_935-eco,excepted_endpoints,7
cre_top_935-eco,exceptions,9
cre_top_935-eco,hold_slack_ns,0.008497
cre_top_935-eco,max_delays_ns,2.245
cre_top_935-eco,period_ns,1.069
cre_top_935-eco,power_mw,228.319
cre_top_935-eco,setup_slack_ns,0.017478
cre_top_935-eco,synth_cells,15839
cre_top_935-eco,timed_endpoints,19083
cre_top_935-eco,wire_length_um,433671
