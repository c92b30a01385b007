name,figure,value
frome_sf,bench_round_cycles,2
frome_sf,bench_snoop_latency,7
frome_sf,cell_area_um2,7987.57
frome_sf,core_area_um2,35378.3
frome_sf,die_area_um2,37056.1
frome_sf,excepted_endpoints,660
frome_sf,exceptions,14
frome_sf,hold_slack_ns,0.005391
frome_sf,max_delays_ns,1.25
frome_sf,period_ns,1.25
frome_sf,power_mw,72.8085
frome_sf,setup_slack_ns,0.188439
frome_sf,synth_cells,45879
frome_sf,timed_endpoints,38460
frome_sf,wire_length_um,494051
frome_sf_900,bench_round_cycles,2
frome_sf_900,bench_snoop_latency,7
frome_sf_900,cell_area_um2,7987.57
frome_sf_900,core_area_um2,35378.3
frome_sf_900,die_area_um2,37056.1
frome_sf_900,excepted_endpoints,660
frome_sf_900,exceptions,14
frome_sf_900,hold_slack_ns,0.005391
frome_sf_900,max_delays_ns,1.111
frome_sf_900,period_ns,1.111
frome_sf_900,power_mw,81.7652
frome_sf_900,setup_slack_ns,0.049439
frome_sf_900,synth_cells,45879
frome_sf_900,timed_endpoints,38460
frome_sf_900,wire_length_um,494051
frome_sf_900_eco,bench_commit_order_cases,109
frome_sf_900_eco,bench_round_cycles,2
frome_sf_900_eco,bench_snoop_latency,7
frome_sf_900_eco,cell_area_um2,8007.34
frome_sf_900_eco,core_area_um2,35378.3
frome_sf_900_eco,die_area_um2,37056.1
frome_sf_900_eco,eco_instances,182
frome_sf_900_eco,excepted_endpoints,660
frome_sf_900_eco,exceptions,14
frome_sf_900_eco,hold_slack_ns,0.002103
frome_sf_900_eco,max_delays_ns,1.111
frome_sf_900_eco,period_ns,1.111
frome_sf_900_eco,power_mw,81.7915
frome_sf_900_eco,setup_slack_ns,0.045094
frome_sf_900_eco,synth_cells,45971
frome_sf_900_eco,timed_endpoints,38492
frome_sf_900_eco,wire_length_um,499160
frome_sf_900_eco_metal,bench_commit_order_cases,109
frome_sf_900_eco_metal,bench_round_cycles,2
frome_sf_900_eco_metal,bench_sig_off_cases,92
frome_sf_900_eco_metal,bench_snoop_latency,7
frome_sf_900_eco_metal,cell_area_um2,8007.34
frome_sf_900_eco_metal,core_area_um2,35378.3
frome_sf_900_eco_metal,die_area_um2,37056.1
frome_sf_900_eco_metal,excepted_endpoints,664
frome_sf_900_eco_metal,exceptions,14
frome_sf_900_eco_metal,hold_slack_ns,0.001944
frome_sf_900_eco_metal,max_delays_ns,1.111
frome_sf_900_eco_metal,period_ns,1.111
frome_sf_900_eco_metal,power_mw,81.7969
frome_sf_900_eco_metal,setup_slack_ns,-0.093149
frome_sf_900_eco_metal,synth_cells,46253
frome_sf_900_eco_metal,timed_endpoints,38494
frome_sf_900_eco_metal,wire_length_um,504952
frome_sf_900_metal,bench_round_cycles,2
frome_sf_900_metal,bench_sig_off_cases,92
frome_sf_900_metal,bench_snoop_latency,7
frome_sf_900_metal,cell_area_um2,7987.57
frome_sf_900_metal,core_area_um2,35378.3
frome_sf_900_metal,die_area_um2,37056.1
frome_sf_900_metal,excepted_endpoints,664
frome_sf_900_metal,exceptions,14
frome_sf_900_metal,hold_slack_ns,0.005391
frome_sf_900_metal,max_delays_ns,1.111
frome_sf_900_metal,period_ns,1.111
frome_sf_900_metal,power_mw,81.7698
frome_sf_900_metal,setup_slack_ns,0.021363
frome_sf_900_metal,synth_cells,45907
frome_sf_900_metal,timed_endpoints,38462
frome_sf_900_metal,wire_length_um,499812
frome_sf_eco,bench_commit_order_cases,109
frome_sf_eco,bench_round_cycles,2
frome_sf_eco,bench_snoop_latency,7
frome_sf_eco,cell_area_um2,8007.34
frome_sf_eco,core_area_um2,35378.3
frome_sf_eco,die_area_um2,37056.1
frome_sf_eco,eco_instances,182
frome_sf_eco,excepted_endpoints,660
frome_sf_eco,exceptions,14
frome_sf_eco,hold_slack_ns,0.002103
frome_sf_eco,max_delays_ns,1.25
frome_sf_eco,period_ns,1.25
frome_sf_eco,power_mw,72.8329
frome_sf_eco,setup_slack_ns,0.184094
frome_sf_eco,synth_cells,45971
frome_sf_eco,timed_endpoints,38492
frome_sf_eco,wire_length_um,499160
frome_sf_eco_metal,bench_commit_order_cases,109
frome_sf_eco_metal,bench_round_cycles,2
frome_sf_eco_metal,bench_sig_off_cases,92
frome_sf_eco_metal,bench_snoop_latency,7
frome_sf_eco_metal,cell_area_um2,8007.34
frome_sf_eco_metal,core_area_um2,35378.3
frome_sf_eco_metal,die_area_um2,37056.1
frome_sf_eco_metal,excepted_endpoints,664
frome_sf_eco_metal,exceptions,14
frome_sf_eco_metal,hold_slack_ns,0.001944
frome_sf_eco_metal,max_delays_ns,1.25
frome_sf_eco_metal,period_ns,1.25
frome_sf_eco_metal,power_mw,72.8378
frome_sf_eco_metal,setup_slack_ns,0.045851
frome_sf_eco_metal,synth_cells,46253
frome_sf_eco_metal,timed_endpoints,38494
frome_sf_eco_metal,wire_length_um,504952
frome_sf_metal,bench_round_cycles,2
frome_sf_metal,bench_sig_off_cases,92
frome_sf_metal,bench_snoop_latency,7
frome_sf_metal,cell_area_um2,7987.57
frome_sf_metal,core_area_um2,35378.3
frome_sf_metal,die_area_um2,37056.1
frome_sf_metal,excepted_endpoints,664
frome_sf_metal,exceptions,14
frome_sf_metal,hold_slack_ns,0.005391
frome_sf_metal,max_delays_ns,1.25
frome_sf_metal,period_ns,1.25
frome_sf_metal,power_mw,72.8127
frome_sf_metal,setup_slack_ns,0.160363
frome_sf_metal,synth_cells,45907
frome_sf_metal,timed_endpoints,38462
frome_sf_metal,wire_length_um,499812
