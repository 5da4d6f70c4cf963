name,figure,value
lfm,bench_latency_max_cycles,9
lfm,bench_latency_min_cycles,9
lfm,bench_pixels_per_cycle,2
lfm,cell_area_um2,486922
lfm,core_area_um2,6.78836e+06
lfm,die_area_um2,6.95541e+06
lfm,die_aspect,2
lfm,excepted_endpoints,4354
lfm,exceptions,7
lfm,hold_slack_ns,0.062223
lfm,latency_spread_cycles,0
lfm,max_delays_ns,12.5
lfm,period_ns,12.5
lfm,power_mw,102.323
lfm,setup_slack_ns,0.079076
lfm,synth_cells,60264
lfm,timed_endpoints,21443
lfm,wire_length_um,2.81281e+06
lfm_revb,bench_latency_max_cycles,9
lfm_revb,bench_latency_min_cycles,9
lfm_revb,bench_pixels_per_cycle,2
lfm_revb,cell_area_um2,490736
lfm_revb,core_area_um2,6.78836e+06
lfm_revb,die_area_um2,6.95541e+06
lfm_revb,die_aspect,2
lfm_revb,eco_cells,254
lfm_revb,excepted_endpoints,4354
lfm_revb,exceptions,7
lfm_revb,hold_slack_ns,0.062223
lfm_revb,latency_spread_cycles,0
lfm_revb,max_delays_ns,12.5
lfm_revb,period_ns,12.5
lfm_revb,power_mw,102.722
lfm_revb,setup_slack_ns,0.079149
lfm_revb,synth_cells,60264
lfm_revb,timed_endpoints,21443
lfm_revb,wire_length_um,2.88139e+06
