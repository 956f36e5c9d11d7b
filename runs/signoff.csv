name,figure,value
pielinen_sre,bench_pass_cycles,20627
pielinen_sre,cell_area_um2,875150
pielinen_sre,core_area_um2,7.49587e+06
pielinen_sre,die_area_um2,7.49587e+06
pielinen_sre,excepted_endpoints,2340
pielinen_sre,exceptions,16
pielinen_sre,hold_slack_ns,0.086806
pielinen_sre,max_delays_ns,6.5
pielinen_sre,multicycles,3
pielinen_sre,period_ns,6.667
pielinen_sre,power_mw,145.39
pielinen_sre,setup_slack_ns,0.29621
pielinen_sre,synth_cells,23459
pielinen_sre,timed_endpoints,59827
pielinen_sre,wire_length_um,4.81917e+06
pielinen_sre_eco1,bench_pass_cycles,20624
pielinen_sre_eco1,cell_area_um2,797857
pielinen_sre_eco1,core_area_um2,7.55657e+06
pielinen_sre_eco1,die_area_um2,7.55657e+06
pielinen_sre_eco1,excepted_endpoints,292
pielinen_sre_eco1,exceptions,15
pielinen_sre_eco1,hold_slack_ns,0.110517
pielinen_sre_eco1,max_delays_ns,8
pielinen_sre_eco1,period_ns,8.333
pielinen_sre_eco1,power_mw,135.051
pielinen_sre_eco1,setup_slack_ns,0.341995
pielinen_sre_eco1,synth_cells,23318
pielinen_sre_eco1,timed_endpoints,48550
pielinen_sre_eco1,wire_length_um,5.07881e+06
replay_engine,bench_pass_cycles,20627
replay_engine,cell_area_um2,405168
replay_engine,core_area_um2,665362
replay_engine,die_area_um2,679344
replay_engine,excepted_endpoints,0
replay_engine,exceptions,1
replay_engine,hold_slack_ns,0.08859
replay_engine,period_ns,6.667
replay_engine,power_mw,25.0933
replay_engine,setup_slack_ns,0.353903
replay_engine,synth_cells,22791
replay_engine,timed_endpoints,15033
replay_engine,wire_length_um,957041
