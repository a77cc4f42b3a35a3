name,figure,value
bfw,bench_latency_cycles,17
bfw,bench_res_cycles,78520
bfw,bench_res_out,9815
bfw,cell_area_um2,9628.89
bfw,core_area_um2,58081.1
bfw,die_area_um2,58081.1
bfw,excepted_endpoints,678
bfw,exceptions,23
bfw,hold_slack_ns,0.001869
bfw,max_delays_ns,13.269
bfw,period_ns,0.709
bfw,power_mw,155.963
bfw,re_rate_msps,176.305
bfw,setup_slack_ns,0.0157
bfw,synth_cells,52421
bfw,timed_endpoints,51511
bfw,wire_length_um,614655
bfw-mute,bench_latency_cycles,17
bfw-mute,bench_res_cycles,78520
bfw-mute,bench_res_out,9815
bfw-mute,cell_area_um2,9434.73
bfw-mute,core_area_um2,58081.1
bfw-mute,die_area_um2,58081.1
bfw-mute,excepted_endpoints,674
bfw-mute,exceptions,23
bfw-mute,hold_slack_ns,0.00186
bfw-mute,max_delays_ns,13.269
bfw-mute,period_ns,0.709
bfw-mute,power_mw,154.997
bfw-mute,re_rate_msps,176.305
bfw-mute,setup_slack_ns,0.013338
bfw-mute,synth_cells,51948
bfw-mute,timed_endpoints,51489
bfw-mute,wire_length_um,604478
bfw_status,bench_latency_cycles,17
bfw_status,bench_res_cycles,78520
bfw_status,bench_res_out,9815
bfw_status,cell_area_um2,9551.81
bfw_status,core_area_um2,58081.1
bfw_status,die_area_um2,58081.1
bfw_status,excepted_endpoints,674
bfw_status,exceptions,23
bfw_status,hold_slack_ns,0.000864
bfw_status,max_delays_ns,13.269
bfw_status,period_ns,0.709
bfw_status,power_mw,154.893
bfw_status,re_rate_msps,176.305
bfw_status,setup_slack_ns,0.014339
bfw_status,synth_cells,51867
bfw_status,timed_endpoints,51499
bfw_status,wire_length_um,596465
