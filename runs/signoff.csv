name,figure,value
aqm_slice,bench_group_mpps,60
aqm_slice,bench_latency_cycles,9
aqm_slice,cell_area_um2,344845
aqm_slice,core_area_um2,1.50368e+06
aqm_slice,die_area_um2,1.56181e+06
aqm_slice,excepted_endpoints,0
aqm_slice,exceptions,4
aqm_slice,hold_slack_ns,0.067591
aqm_slice,period_ns,8.333
aqm_slice,power_mw,25.2603
aqm_slice,setup_slack_ns,0.279081
aqm_slice,synth_cells,19371
aqm_slice,timed_endpoints,20952
aqm_slice,wire_length_um,1.21754e+06
