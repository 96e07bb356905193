name,figure,value
tcd,bench_latency_cycles,276
tcd,bench_latency_spread_cycles,0
tcd,bench_port_msps,425.17
tcd,cell_area_um2,6037.72
tcd,core_area_um2,17199.3
tcd,die_area_um2,18382.5
tcd,excepted_endpoints,8
tcd,exceptions,6
tcd,hold_slack_ns,0.009277
tcd,max_delays_ns,2.352
tcd,period_ns,1.176
tcd,power_mw,65.695
tcd,setup_slack_ns,0.067181
tcd,synth_cells,34632
tcd,timed_endpoints,30688
tcd,wire_length_um,323916
tcd-eco,bench_latency_cycles,276
tcd-eco,bench_latency_spread_cycles,0
tcd-eco,bench_port_msps,425.17
tcd-eco,cell_area_um2,6018.22
tcd-eco,core_area_um2,17199.3
tcd-eco,die_area_um2,18382.5
tcd-eco,excepted_endpoints,8
tcd-eco,exceptions,6
tcd-eco,hold_slack_ns,0.006562
tcd-eco,max_delays_ns,2.352
tcd-eco,period_ns,1.176
tcd-eco,power_mw,65.4031
tcd-eco,setup_slack_ns,0.053241
tcd-eco,synth_cells,35239
tcd-eco,timed_endpoints,30688
tcd-eco,wire_length_um,307481
tcd-ns,bench_latency_cycles,276
tcd-ns,bench_latency_spread_cycles,0
tcd-ns,bench_port_msps,425.17
tcd-ns,cell_area_um2,6053.3
tcd-ns,core_area_um2,17188.1
tcd-ns,die_area_um2,18370.8
tcd-ns,excepted_endpoints,8
tcd-ns,exceptions,6
tcd-ns,hold_slack_ns,0.009302
tcd-ns,max_delays_ns,2.352
tcd-ns,period_ns,1.176
tcd-ns,power_mw,65.648
tcd-ns,setup_slack_ns,0.032357
tcd-ns,synth_cells,34632
tcd-ns,timed_endpoints,30688
tcd-ns,wire_length_um,323370
