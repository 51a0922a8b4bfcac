name,figure,value
trk,bench_bins_per_kcycle,1000
trk,bench_idle_from_ns,64398
trk,bench_idle_to_ns,290612
trk,bench_sustained_from_ns,13055
trk,bench_sustained_to_ns,368597
trk,bench_update_latency_cycles,760
trk,cell_area_um2,675065
trk,core_area_um2,3.56747e+06
trk,die_area_um2,3.6303e+06
trk,excepted_endpoints,558
trk,exceptions,22
trk,hold_slack_ns,0.067645
trk,max_delays_ns,68.935
trk,period_ns,11.574
trk,power_mw,146.353
trk,setup_slack_ns,-0.877029
trk,synth_cells,63106
trk,timed_endpoints,77839
trk,wire_length_um,3.9445e+06
