name,figure,value
whf_hitfind,bench_cycles,4290
whf_hitfind,bench_limit_accepts_lost,0
whf_hitfind,bench_limit_cut_events,42
whf_hitfind,bench_limit_event_words,22
whf_hitfind,bench_nolimit_accepts_lost,7
whf_hitfind,bench_samples_per_cycle,32
whf_hitfind,bench_segment_latency,23
whf_hitfind,cell_area_um2,146554
whf_hitfind,core_area_um2,265575
whf_hitfind,die_area_um2,276610
whf_hitfind,excepted_endpoints,1542
whf_hitfind,exceptions,4
whf_hitfind,hold_slack_ns,0.093472
whf_hitfind,max_delays_ns,29.9
whf_hitfind,period_ns,12.475
whf_hitfind,power_mw,13.9933
whf_hitfind,setup_slack_ns,2.20692
whf_hitfind,synth_cells,14556
whf_hitfind,timed_endpoints,11756
whf_hitfind,wire_length_um,410405
whf_top,bench_cycles,4290
whf_top,bench_limit_accepts_lost,0
whf_top,bench_limit_cut_events,42
whf_top,bench_limit_event_words,22
whf_top,bench_nolimit_accepts_lost,7
whf_top,bench_samples_per_cycle,32
whf_top,bench_segment_latency,23
whf_top,cell_area_um2,651843
whf_top,core_area_um2,6.39861e+06
whf_top,die_area_um2,6.51307e+06
whf_top,excepted_endpoints,2506
whf_top,exceptions,5
whf_top,hold_slack_ns,0.030269
whf_top,max_delays_ns,31.2
whf_top,period_ns,12.475
whf_top,power_mw,157.297
whf_top,setup_slack_ns,0.105559
whf_top,synth_cells,40331
whf_top,timed_endpoints,43584
whf_top,wire_length_um,5.03833e+06
whf_top_limit,bench_cycles,4290
whf_top_limit,bench_limit_accepts_lost,0
whf_top_limit,bench_limit_cut_events,42
whf_top_limit,bench_limit_event_words,22
whf_top_limit,bench_nolimit_accepts_lost,7
whf_top_limit,bench_samples_per_cycle,32
whf_top_limit,bench_segment_latency,23
whf_top_limit,cell_area_um2,502578
whf_top_limit,core_area_um2,6.39861e+06
whf_top_limit,die_area_um2,6.51307e+06
whf_top_limit,excepted_endpoints,2354
whf_top_limit,exceptions,5
whf_top_limit,hold_slack_ns,0.009118
whf_top_limit,max_delays_ns,31.2
whf_top_limit,period_ns,12.475
whf_top_limit,power_mw,152.964
whf_top_limit,setup_slack_ns,0.04051
whf_top_limit,synth_cells,30805
whf_top_limit,timed_endpoints,33717
whf_top_limit,wire_length_um,3.97029e+06
