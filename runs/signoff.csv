name,figure,value
aqm_slice,bench_group_mpps,60
aqm_slice,bench_latency_cycles,9
aqm_slice,cell_area_um2,346427
aqm_slice,core_area_um2,1.50368e+06
aqm_slice,die_area_um2,1.56181e+06
aqm_slice,excepted_endpoints,0
aqm_slice,exceptions,4
aqm_slice,hold_slack_ns,0.035731
aqm_slice,period_ns,8.333
aqm_slice,power_mw,25.2161
aqm_slice,setup_slack_ns,0.266131
aqm_slice,synth_cells,19332
aqm_slice,timed_endpoints,20781
aqm_slice,wire_length_um,1.26037e+06
aqm_slice_eco,bench_group_mpps,60
aqm_slice_eco,bench_latency_cycles,9
aqm_slice_eco,cell_area_um2,344339
aqm_slice_eco,core_area_um2,1.50368e+06
aqm_slice_eco,die_area_um2,1.56181e+06
aqm_slice_eco,excepted_endpoints,0
aqm_slice_eco,exceptions,4
aqm_slice_eco,hold_slack_ns,0.036266
aqm_slice_eco,period_ns,8.333
aqm_slice_eco,power_mw,25.1624
aqm_slice_eco,setup_slack_ns,0.271773
aqm_slice_eco,synth_cells,19251
aqm_slice_eco,timed_endpoints,20772
aqm_slice_eco,wire_length_um,1.23269e+06
aqm_top,bench_group_mpps,60.002
aqm_top,bench_latency_cycles,12
aqm_top,cell_area_um2,313868
aqm_top,core_area_um2,7.40253e+06
aqm_top,die_area_um2,7.49031e+06
aqm_top,excepted_endpoints,6132
aqm_top,exceptions,21
aqm_top,hold_slack_ns,0.092344
aqm_top,max_delays_ns,78.333
aqm_top,period_ns,8.333
aqm_top,power_mw,133.893
aqm_top,setup_slack_ns,0.303539
aqm_top,synth_cells,10461
aqm_top,timed_endpoints,27264
aqm_top,wire_length_um,2.06819e+06
aqm_top_eco,bench_group_mpps,60.002
aqm_top_eco,bench_latency_cycles,12
aqm_top_eco,cell_area_um2,314474
aqm_top_eco,core_area_um2,7.40253e+06
aqm_top_eco,die_area_um2,7.49031e+06
aqm_top_eco,excepted_endpoints,6162
aqm_top_eco,exceptions,21
aqm_top_eco,hold_slack_ns,0.075731
aqm_top_eco,max_delays_ns,78.333
aqm_top_eco,period_ns,8.333
aqm_top_eco,power_mw,133.962
aqm_top_eco,setup_slack_ns,0.301289
aqm_top_eco,synth_cells,10243
aqm_top_eco,timed_endpoints,27543
aqm_top_eco,wire_length_um,2.02836e+06
