name,figure,value
ttes,bench_rx_mbps,3678.2
ttes,bench_tx_latency_max,5
ttes,bench_tx_latency_min,5
ttes,cell_area_um2,1.44218e+06
ttes,core_area_um2,4.90104e+06
ttes,die_area_um2,4.99905e+06
ttes,excepted_endpoints,5700
ttes,exceptions,16
ttes,hold_slack_ns,0.016275
ttes,max_delays_ns,48.7
ttes,period_ns,8.7
ttes,power_mw,92.0907
ttes,setup_slack_ns,0.080909
ttes,synth_cells,62183
ttes,timed_endpoints,47233
ttes,tx_latency_spread,0
ttes,wire_length_um,6.56511e+06
ttes_eco,bench_rx_mbps,3678.2
ttes_eco,bench_tx_latency_max,5
ttes_eco,bench_tx_latency_min,5
ttes_eco,cell_area_um2,1.44368e+06
ttes_eco,core_area_um2,4.90104e+06
ttes_eco,die_area_um2,4.99905e+06
ttes_eco,eco_cells,95
ttes_eco,excepted_endpoints,5710
ttes_eco,exceptions,16
ttes_eco,hold_slack_ns,0.009328
ttes_eco,max_delays_ns,48.7
ttes_eco,period_ns,8.7
ttes_eco,power_mw,92.1186
ttes_eco,setup_slack_ns,0.080909
ttes_eco,synth_cells,62143
ttes_eco,timed_endpoints,47253
ttes_eco,tx_latency_spread,0
ttes_eco,wire_length_um,6.58611e+06
