name,figure,value
garble_resolver,bench_amp_mismatch_replies,12
garble_resolver,bench_cycles_per_pulse,50
garble_resolver,cell_area_um2,2.00397e+06
garble_resolver,core_area_um2,4.34935e+06
garble_resolver,die_area_um2,4.44288e+06
garble_resolver,excepted_endpoints,284
garble_resolver,exceptions,6
garble_resolver,hold_slack_ns,0.100063
garble_resolver,max_delays_ns,6.25
garble_resolver,period_ns,6.25
garble_resolver,power_mw,92.4087
garble_resolver,setup_slack_ns,0.077992
garble_resolver,synth_cells,112794
garble_resolver,timed_endpoints,59410
garble_resolver,wire_length_um,1.29978e+07
garble_resolver_4lane,bench_amp_mismatch_replies,12
garble_resolver_4lane,bench_cycles_per_pulse,50
garble_resolver_4lane,cell_area_um2,2.4968e+06
garble_resolver_4lane,core_area_um2,5.1802e+06
garble_resolver_4lane,die_area_um2,5.28223e+06
garble_resolver_4lane,excepted_endpoints,284
garble_resolver_4lane,exceptions,6
garble_resolver_4lane,hold_slack_ns,0.084074
garble_resolver_4lane,max_delays_ns,6.25
garble_resolver_4lane,period_ns,6.25
garble_resolver_4lane,power_mw,98.7425
garble_resolver_4lane,setup_slack_ns,0.26222
garble_resolver_4lane,synth_cells,141984
garble_resolver_4lane,timed_endpoints,68996
garble_resolver_4lane,wire_length_um,8.77743e+06
garble_resolver_compact,bench_amp_mismatch_replies,12
garble_resolver_compact,bench_cycles_per_pulse,50
garble_resolver_compact,cell_area_um2,2.05675e+06
garble_resolver_compact,core_area_um2,4.44644e+06
garble_resolver_compact,die_area_um2,4.541e+06
garble_resolver_compact,excepted_endpoints,284
garble_resolver_compact,exceptions,6
garble_resolver_compact,hold_slack_ns,0.089397
garble_resolver_compact,max_delays_ns,6.25
garble_resolver_compact,period_ns,6.25
garble_resolver_compact,power_mw,97.1119
garble_resolver_compact,setup_slack_ns,0.342073
garble_resolver_compact,synth_cells,124879
garble_resolver_compact,timed_endpoints,52270
garble_resolver_compact,wire_length_um,7.77106e+06
