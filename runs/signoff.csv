name,figure,value
tcd,bench_latency_cycles,276
tcd,bench_latency_spread_cycles,0
tcd,bench_port_msps,425.17
tcd,cell_area_um2,6204.34
tcd,core_area_um2,17199.3
tcd,die_area_um2,18382.5
tcd,excepted_endpoints,24
tcd,exceptions,6
tcd,hold_slack_ns,0.004744
tcd,max_delays_ns,2.352
tcd,period_ns,1.176
tcd,power_mw,75.5063
tcd,setup_slack_ns,0.052605
tcd,synth_cells,35128
tcd,timed_endpoints,30540
tcd,wire_length_um,302377
