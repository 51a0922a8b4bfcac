name,figure,value
trk,bench_bins_per_kcycle,1000
trk,bench_idle_from_ns,64398
trk,bench_idle_to_ns,290612
trk,bench_sustained_from_ns,13055
trk,bench_sustained_to_ns,368597
trk,bench_update_latency_cycles,760
trk,cell_area_um2,678266
trk,core_area_um2,3.56747e+06
trk,die_area_um2,3.6303e+06
trk,excepted_endpoints,564
trk,exceptions,22
trk,hold_slack_ns,0.062436
trk,max_delays_ns,68.935
trk,period_ns,11.574
trk,power_mw,147.652
trk,setup_slack_ns,-0.581018
trk,synth_cells,63108
trk,timed_endpoints,78186
trk,wire_length_um,3.91402e+06
