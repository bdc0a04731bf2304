name,figure,value
osmanthus_mhp,bench_cycles,12301
osmanthus_mhp,bench_samples_per_cycle,7.992
osmanthus_mhp,bench_template_latency_max,17
osmanthus_mhp,cell_area_um2,7346.58
osmanthus_mhp,core_area_um2,22375.6
osmanthus_mhp,die_area_um2,22535.8
osmanthus_mhp,excepted_endpoints,298
osmanthus_mhp,exceptions,14
osmanthus_mhp,hold_slack_ns,0.008236
osmanthus_mhp,max_delays_ns,0.84175
osmanthus_mhp,period_ns,0.84175
osmanthus_mhp,power_mw,41.9254
osmanthus_mhp,setup_slack_ns,0.102583
osmanthus_mhp,synth_cells,37630
osmanthus_mhp,timed_endpoints,41547
osmanthus_mhp,wire_length_um,356599
osmanthus_mhp_1300,bench_cycles,12301
osmanthus_mhp_1300,bench_samples_per_cycle,7.992
osmanthus_mhp_1300,bench_template_latency_max,17
osmanthus_mhp_1300,cell_area_um2,7346.58
osmanthus_mhp_1300,core_area_um2,22375.6
osmanthus_mhp_1300,die_area_um2,22535.8
osmanthus_mhp_1300,excepted_endpoints,298
osmanthus_mhp_1300,exceptions,14
osmanthus_mhp_1300,hold_slack_ns,0.008236
osmanthus_mhp_1300,max_delays_ns,0.76923
osmanthus_mhp_1300,period_ns,0.76923
osmanthus_mhp_1300,power_mw,45.7553
osmanthus_mhp_1300,setup_slack_ns,0.030063
osmanthus_mhp_1300,synth_cells,37630
osmanthus_mhp_1300,timed_endpoints,41547
osmanthus_mhp_1300,wire_length_um,356599
osmanthus_mhp_eco,bench_cycles,12301
osmanthus_mhp_eco,bench_samples_per_cycle,7.992
osmanthus_mhp_eco,bench_template_latency_max,16
osmanthus_mhp_eco,cell_area_um2,7409.67
osmanthus_mhp_eco,core_area_um2,22375.6
osmanthus_mhp_eco,die_area_um2,22535.8
osmanthus_mhp_eco,excepted_endpoints,298
osmanthus_mhp_eco,exceptions,14
osmanthus_mhp_eco,hold_slack_ns,0.007949
osmanthus_mhp_eco,max_delays_ns,0.84175
osmanthus_mhp_eco,period_ns,0.84175
osmanthus_mhp_eco,power_mw,63.497
osmanthus_mhp_eco,setup_slack_ns,0.038658
osmanthus_mhp_eco,synth_cells,37216
osmanthus_mhp_eco,timed_endpoints,40975
osmanthus_mhp_eco,wire_length_um,347780
