name,figure,value
replay_engine,bench_pass_cycles,20624
replay_engine,cell_area_um2,412682
replay_engine,core_area_um2,679827
replay_engine,die_area_um2,693954
replay_engine,excepted_endpoints,0
replay_engine,exceptions,1
replay_engine,hold_slack_ns,0.105597
replay_engine,period_ns,8.333
replay_engine,power_mw,26.3868
replay_engine,setup_slack_ns,0.300026
replay_engine,synth_cells,23831
replay_engine,timed_endpoints,15012
replay_engine,wire_length_um,981402
