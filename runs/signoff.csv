name,figure,value
cre_slice-base,bench_bin_rate_pct,100
cre_slice-base,bench_bin_rate_raw_pct,78
cre_slice-base,bench_cycles,8570
cre_slice-base,cell_area_um2,1957.66
cre_slice-base,core_area_um2,7071.5
cre_slice-base,die_area_um2,7449.53
cre_slice-base,excepted_endpoints,0
cre_slice-base,exceptions,2
cre_slice-base,hold_slack_ns,0.014651
cre_slice-base,period_ns,1.176
cre_slice-base,power_mw,33.6351
cre_slice-base,setup_slack_ns,0.118777
cre_slice-base,synth_cells,12513
cre_slice-base,timed_endpoints,10310
cre_slice-base,wire_length_um,80313.2
cre_slice-eco,bench_bin_rate_pct,100
cre_slice-eco,bench_bin_rate_raw_pct,100
cre_slice-eco,bench_cycles,7868
cre_slice-eco,cell_area_um2,1969.31
cre_slice-eco,core_area_um2,7071.5
cre_slice-eco,die_area_um2,7449.53
cre_slice-eco,excepted_endpoints,0
cre_slice-eco,exceptions,2
cre_slice-eco,hold_slack_ns,0.014653
cre_slice-eco,period_ns,1.176
cre_slice-eco,power_mw,33.78
cre_slice-eco,setup_slack_ns,0.119853
cre_slice-eco,synth_cells,12781
cre_slice-eco,timed_endpoints,10342
cre_slice-eco,wire_length_um,82154
cre_slice_935-base,bench_bin_rate_pct,100
cre_slice_935-base,bench_bin_rate_raw_pct,78
cre_slice_935-base,bench_cycles,8570
cre_slice_935-base,cell_area_um2,1957.66
cre_slice_935-base,core_area_um2,7071.5
cre_slice_935-base,die_area_um2,7449.53
cre_slice_935-base,excepted_endpoints,0
cre_slice_935-base,exceptions,2
cre_slice_935-base,hold_slack_ns,0.014651
cre_slice_935-base,period_ns,1.069
cre_slice_935-base,power_mw,36.9521
cre_slice_935-base,setup_slack_ns,0.076777
cre_slice_935-base,synth_cells,12513
cre_slice_935-base,timed_endpoints,10310
cre_slice_935-base,wire_length_um,80313.2
cre_slice_935-eco,bench_bin_rate_pct,100
cre_slice_935-eco,bench_bin_rate_raw_pct,100
cre_slice_935-eco,bench_cycles,7868
cre_slice_935-eco,cell_area_um2,1969.31
cre_slice_935-eco,core_area_um2,7071.5
cre_slice_935-eco,die_area_um2,7449.53
cre_slice_935-eco,excepted_endpoints,0
cre_slice_935-eco,exceptions,2
cre_slice_935-eco,hold_slack_ns,0.014653
cre_slice_935-eco,period_ns,1.069
cre_slice_935-eco,power_mw,37.1117
cre_slice_935-eco,setup_slack_ns,0.077853
cre_slice_935-eco,synth_cells,12781
cre_slice_935-eco,timed_endpoints,10342
cre_slice_935-eco,wire_length_um,82154
cre_top-base,bench_bin_rate_pct,100
cre_top-base,bench_bin_rate_raw_pct,78
cre_top-base,bench_cycles,8570
cre_top-base,cell_area_um2,3314.15
cre_top-base,core_area_um2,63115.7
cre_top-base,die_area_um2,64200.1
cre_top-base,excepted_endpoints,9
cre_top-base,exceptions,9
cre_top-base,hold_slack_ns,0.017492
cre_top-base,max_delays_ns,1.176
cre_top-base,period_ns,1.176
cre_top-base,power_mw,207.296
cre_top-base,setup_slack_ns,0.129799
cre_top-base,synth_cells,15889
cre_top-base,timed_endpoints,19187
cre_top-base,wire_length_um,430034
cre_top-eco,bench_bin_rate_pct,100
cre_top-eco,bench_bin_rate_raw_pct,100
cre_top-eco,bench_cycles,7868
cre_top-eco,cell_area_um2,3315.51
cre_top-eco,core_area_um2,63115.7
cre_top-eco,die_area_um2,64200.1
cre_top-eco,excepted_endpoints,9
cre_top-eco,exceptions,9
cre_top-eco,hold_slack_ns,0.017492
cre_top-eco,max_delays_ns,1.176
cre_top-eco,period_ns,1.176
cre_top-eco,power_mw,208.159
cre_top-eco,setup_slack_ns,0.129801
cre_top-eco,synth_cells,15906
cre_top-eco,timed_endpoints,19187
cre_top-eco,wire_length_um,431152
cre_top-metal,bench_bin_rate_pct,100
cre_top-metal,bench_bin_rate_raw_pct,100
cre_top-metal,bench_cycles,7868
cre_top-metal,cell_area_um2,3315.51
cre_top-metal,core_area_um2,63115.7
cre_top-metal,die_area_um2,64200.1
cre_top-metal,excepted_endpoints,9
cre_top-metal,exceptions,9
cre_top-metal,hold_slack_ns,0.017479
cre_top-metal,max_delays_ns,1.176
cre_top-metal,period_ns,1.176
cre_top-metal,power_mw,208.162
cre_top-metal,setup_slack_ns,0.129801
cre_top-metal,synth_cells,16118
cre_top-metal,timed_endpoints,19197
cre_top-metal,wire_length_um,432127
cre_top_935-base,bench_bin_rate_pct,100
cre_top_935-base,bench_bin_rate_raw_pct,78
cre_top_935-base,bench_cycles,8570
cre_top_935-base,cell_area_um2,3314.15
cre_top_935-base,core_area_um2,63115.7
cre_top_935-base,die_area_um2,64200.1
cre_top_935-base,excepted_endpoints,9
cre_top_935-base,exceptions,9
cre_top_935-base,hold_slack_ns,0.017492
cre_top_935-base,max_delays_ns,2.245
cre_top_935-base,period_ns,1.069
cre_top_935-base,power_mw,227.743
cre_top_935-base,setup_slack_ns,0.022799
cre_top_935-base,synth_cells,15889
cre_top_935-base,timed_endpoints,19187
cre_top_935-base,wire_length_um,430034
cre_top_935-eco,bench_bin_rate_pct,100
cre_top_935-eco,bench_bin_rate_raw_pct,100
cre_top_935-eco,bench_cycles,7868
cre_top_935-eco,cell_area_um2,3315.51
cre_top_935-eco,core_area_um2,63115.7
cre_top_935-eco,die_area_um2,64200.1
cre_top_935-eco,excepted_endpoints,9
cre_top_935-eco,exceptions,9
cre_top_935-eco,hold_slack_ns,0.017492
cre_top_935-eco,max_delays_ns,2.245
cre_top_935-eco,period_ns,1.069
cre_top_935-eco,power_mw,228.693
cre_top_935-eco,setup_slack_ns,0.022801
cre_top_935-eco,synth_cells,15906
cre_top_935-eco,timed_endpoints,19187
cre_top_935-eco,wire_length_um,431152
cre_top_935-metal,bench_bin_rate_pct,100
cre_top_935-metal,bench_bin_rate_raw_pct,100
cre_top_935-metal,bench_cycles,7868
cre_top_935-metal,cell_area_um2,3315.51
cre_top_935-metal,core_area_um2,63115.7
cre_top_935-metal,die_area_um2,64200.1
cre_top_935-metal,excepted_endpoints,9
cre_top_935-metal,exceptions,9
cre_top_935-metal,hold_slack_ns,0.017479
cre_top_935-metal,max_delays_ns,2.245
cre_top_935-metal,period_ns,1.069
cre_top_935-metal,power_mw,228.696
cre_top_935-metal,setup_slack_ns,0.022801
cre_top_935-metal,synth_cells,16118
cre_top_935-metal,timed_endpoints,19197
cre_top_935-metal,wire_length_um,432127
