name,figure,value
menton_fsc,bench_bank_mcmd_per_s,898.7
menton_fsc,bench_cycles,9233
menton_fsc,bench_hit_latency_cycles,9
menton_fsc,cell_area_um2,20077.4
menton_fsc,core_area_um2,43357.3
menton_fsc,die_area_um2,44286.3
menton_fsc,excepted_endpoints,0
menton_fsc,exceptions,2
menton_fsc,hold_slack_ns,0.006189
menton_fsc,period_ns,1.111
menton_fsc,power_mw,165.127
menton_fsc,setup_slack_ns,0.027826
menton_fsc,synth_cells,87872
menton_fsc,timed_endpoints,134868
menton_fsc,wire_length_um,1.27862e+06
menton_fsc_eco,bench_bank_mcmd_per_s,898.7
menton_fsc_eco,bench_cycles,9233
menton_fsc_eco,bench_hit_latency_cycles,9
menton_fsc_eco,cell_area_um2,20077.4
menton_fsc_eco,core_area_um2,43357.3
menton_fsc_eco,die_area_um2,44286.3
menton_fsc_eco,excepted_endpoints,0
menton_fsc_eco,exceptions,2
menton_fsc_eco,hold_slack_ns,0.006224
menton_fsc_eco,period_ns,1.111
menton_fsc_eco,power_mw,165.236
menton_fsc_eco,setup_slack_ns,0.028402
menton_fsc_eco,synth_cells,87466
menton_fsc_eco,timed_endpoints,134876
menton_fsc_eco,wire_length_um,1.28012e+06
