name,figure,value
mikkeli_fde,bench_completion_rate_pct,100
mikkeli_fde,bench_cycles,24994
mikkeli_fde,bench_dispatch_latency_cycles,6
mikkeli_fde,bench_dispatch_rate_pct,100
mikkeli_fde,bench_estimate_latency_cycles,7
mikkeli_fde,bench_feedthrough_latency_cycles,1
mikkeli_fde,cell_area_um2,16190.2
mikkeli_fde,core_area_um2,33844.3
mikkeli_fde,die_area_um2,36450
mikkeli_fde,excepted_endpoints,48900
mikkeli_fde,exceptions,12
mikkeli_fde,hold_slack_ns,0.006424
mikkeli_fde,max_delays_ns,1.176
mikkeli_fde,period_ns,1.176
mikkeli_fde,power_mw,40.1516
mikkeli_fde,setup_slack_ns,0.016358
mikkeli_fde,synth_cells,111416
mikkeli_fde,timed_endpoints,85399
mikkeli_fde,wire_length_um,915439
