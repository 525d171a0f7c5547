name,figure,value
menton_fsc,bench_bank_mcmd_per_s,898.7
menton_fsc,bench_cycles,9233
menton_fsc,bench_hit_latency_cycles,9
menton_fsc,cell_area_um2,20009.7
menton_fsc,core_area_um2,43357.3
menton_fsc,die_area_um2,44286.3
menton_fsc,excepted_endpoints,0
menton_fsc,exceptions,2
menton_fsc,hold_slack_ns,0.006463
menton_fsc,period_ns,1.111
menton_fsc,power_mw,165.516
menton_fsc,setup_slack_ns,0.052717
menton_fsc,synth_cells,85734
menton_fsc,timed_endpoints,135380
menton_fsc,wire_length_um,1.22027e+06
