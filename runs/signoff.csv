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
garble_resolver_4lane,cell_area_um2,2.64902e+06
garble_resolver_4lane,core_area_um2,5.1802e+06
garble_resolver_4lane,die_area_um2,5.28223e+06
garble_resolver_4lane,excepted_endpoints,284
garble_resolver_4lane,exceptions,6
garble_resolver_4lane,hold_slack_ns,0.09822
garble_resolver_4lane,max_delays_ns,6.25
garble_resolver_4lane,period_ns,6.25
garble_resolver_4lane,power_mw,108.987
garble_resolver_4lane,setup_slack_ns,0.445964
garble_resolver_4lane,synth_cells,150211
garble_resolver_4lane,timed_endpoints,74760
garble_resolver_4lane,wire_length_um,8.9383e+06
garble_resolver_compact,bench_amp_mismatch_replies,12
garble_resolver_compact,bench_cycles_per_pulse,50
garble_resolver_compact,cell_area_um2,2.23709e+06
garble_resolver_compact,core_area_um2,4.75653e+06
garble_resolver_compact,die_area_um2,4.85432e+06
garble_resolver_compact,excepted_endpoints,284
garble_resolver_compact,exceptions,6
garble_resolver_compact,hold_slack_ns,0.103575
garble_resolver_compact,max_delays_ns,6.25
garble_resolver_compact,period_ns,6.25
garble_resolver_compact,power_mw,107.566
garble_resolver_compact,setup_slack_ns,0.141537
garble_resolver_compact,synth_cells,135282
garble_resolver_compact,timed_endpoints,57678
garble_resolver_compact,wire_length_um,8.34219e+06
