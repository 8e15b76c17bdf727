name,figure,value
nel,bench_events_per_cycle,1
nel,bench_latency_spread,0
nel,bench_lost_events,0
nel,bench_records_per_cycle,0.9571
nel,bench_seq_gaps,0
nel,cell_area_um2,10496.2
nel,core_area_um2,31593.1
nel,die_area_um2,33592.3
nel,excepted_endpoints,512
nel,exceptions,10
nel,hold_slack_ns,0.001053
nel,max_delays_ns,1
nel,period_ns,1
nel,power_mw,44.278
nel,setup_slack_ns,0.016626
nel,synth_cells,59610
nel,timed_endpoints,89864
nel,wire_length_um,578328
nel_hold,bench_events_per_cycle,1
nel_hold,bench_latency_spread,0
nel_hold,bench_lost_events,0
nel_hold,bench_records_per_cycle,0.9571
nel_hold,bench_seq_gaps,0
nel_hold,cell_area_um2,10555.2
nel_hold,core_area_um2,31593.1
nel_hold,die_area_um2,33592.3
nel_hold,excepted_endpoints,512
nel_hold,exceptions,10
nel_hold,hold_slack_ns,0.007773
nel_hold,max_delays_ns,1
nel_hold,period_ns,1
nel_hold,power_mw,44.3188
nel_hold,setup_slack_ns,0.015975
nel_hold,synth_cells,59610
nel_hold,timed_endpoints,89864
nel_hold,wire_length_um,579286
