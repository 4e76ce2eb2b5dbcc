name,figure,value
engine,bench_pair_cycles,35866
engine,bench_qk_end_ns,85816.4
engine,bench_qk_start_ns,85675.3
engine,bench_virus_end_ns,163511
engine,bench_virus_start_ns,163370
engine,cell_area_um2,4603.88
engine,core_area_um2,375567
engine,die_area_um2,376969
engine,excepted_endpoints,531
engine,exceptions,14
engine,hold_slack_ns,0.017973
engine,max_delays_ns,3.222
engine,period_ns,1.111
engine,power_mw,804.863
engine,setup_slack_ns,0.034885
engine,synth_cells,13998
engine,timed_endpoints,45273
engine,wire_length_um,667732
head,bench_pair_cycles,35866
head,bench_qk_end_ns,85816.4
head,bench_qk_start_ns,85675.3
head,bench_virus_end_ns,163511
head,bench_virus_start_ns,163370
head,cell_area_um2,9621.95
head,core_area_um2,38635.8
head,die_area_um2,39061.6
head,excepted_endpoints,0
head,exceptions,3
head,hold_slack_ns,0.020194
head,period_ns,1.111
head,power_mw,99.043
head,setup_slack_ns,0.024685
head,synth_cells,45443
head,timed_endpoints,90579
head,wire_length_um,468088
