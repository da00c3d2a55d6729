name,figure,value
guwahati_sf,bench_lookups_per_cycle,1.709
guwahati_sf,bench_pause_quiet_cycles,8
guwahati_sf,bench_result_pause,106
guwahati_sf,bench_uncontended_latency,7
guwahati_sf,cell_area_um2,10584
guwahati_sf,core_area_um2,29349.4
guwahati_sf,die_area_um2,30857.3
guwahati_sf,excepted_endpoints,564
guwahati_sf,exceptions,10
guwahati_sf,hold_slack_ns,0.008834
guwahati_sf,max_delays_ns,11.111
guwahati_sf,period_ns,1.111
guwahati_sf,power_mw,73.3716
guwahati_sf,setup_slack_ns,0.023598
guwahati_sf,synth_cells,53512
guwahati_sf,timed_endpoints,51802
guwahati_sf,wire_length_um,690685
guwahati_sf_eco,bench_lookups_per_cycle,1.709
guwahati_sf_eco,bench_pause_quiet_cycles,8
guwahati_sf_eco,bench_result_pause,106
guwahati_sf_eco,bench_uncontended_latency,7
guwahati_sf_eco,cell_area_um2,10480.2
guwahati_sf_eco,core_area_um2,29349.4
guwahati_sf_eco,die_area_um2,30857.3
guwahati_sf_eco,excepted_endpoints,564
guwahati_sf_eco,exceptions,10
guwahati_sf_eco,hold_slack_ns,0.009501
guwahati_sf_eco,max_delays_ns,11.111
guwahati_sf_eco,period_ns,1.111
guwahati_sf_eco,power_mw,72.4213
guwahati_sf_eco,setup_slack_ns,0.021123
guwahati_sf_eco,synth_cells,55761
guwahati_sf_eco,timed_endpoints,51698
guwahati_sf_eco,wire_length_um,636315
