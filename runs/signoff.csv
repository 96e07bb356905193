name,figure,value
tcd,bench_latency_cycles,276
tcd,bench_latency_spread_cycles,0
tcd,bench_port_msps,425.17
tcd,cell_area_um2,5976.53
tcd,core_area_um2,17199.3
tcd,die_area_um2,18382.5
tcd,excepted_endpoints,8
tcd,exceptions,6
tcd,hold_slack_ns,0.0058
tcd,max_delays_ns,2.352
tcd,period_ns,1.176
tcd,power_mw,65.5741
tcd,setup_slack_ns,0.066231
tcd,synth_cells,34606
tcd,timed_endpoints,30684
tcd,wire_length_um,311149
