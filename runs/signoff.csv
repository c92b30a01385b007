name,figure,value
frome_sf,bench_round_cycles,2
frome_sf,bench_snoop_latency,7
frome_sf,cell_area_um2,7907.46
frome_sf,core_area_um2,35378.3
frome_sf,die_area_um2,37056.1
frome_sf,excepted_endpoints,660
frome_sf,exceptions,14
frome_sf,hold_slack_ns,0.005836
frome_sf,max_delays_ns,1.25
frome_sf,period_ns,1.25
frome_sf,power_mw,72.532
frome_sf,setup_slack_ns,0.179963
frome_sf,synth_cells,46449
frome_sf,timed_endpoints,38378
frome_sf,wire_length_um,501704
frome_sf_900,bench_round_cycles,2
frome_sf_900,bench_snoop_latency,7
frome_sf_900,cell_area_um2,7907.46
frome_sf_900,core_area_um2,35378.3
frome_sf_900,die_area_um2,37056.1
frome_sf_900,excepted_endpoints,660
frome_sf_900,exceptions,14
frome_sf_900,hold_slack_ns,0.005836
frome_sf_900,max_delays_ns,1.111
frome_sf_900,period_ns,1.111
frome_sf_900,power_mw,81.2519
frome_sf_900,setup_slack_ns,0.040963
frome_sf_900,synth_cells,46449
frome_sf_900,timed_endpoints,38378
frome_sf_900,wire_length_um,501704
frome_sf_900_eco,bench_commit_order_cases,109
frome_sf_900_eco,bench_round_cycles,2
frome_sf_900_eco,bench_snoop_latency,7
frome_sf_900_eco,cell_area_um2,7918.65
frome_sf_900_eco,core_area_um2,35378.3
frome_sf_900_eco,die_area_um2,37056.1
frome_sf_900_eco,eco_instances,92
frome_sf_900_eco,excepted_endpoints,660
frome_sf_900_eco,exceptions,14
frome_sf_900_eco,hold_slack_ns,0.005731
frome_sf_900_eco,max_delays_ns,1.111
frome_sf_900_eco,period_ns,1.111
frome_sf_900_eco,power_mw,81.2812
frome_sf_900_eco,setup_slack_ns,0.038747
frome_sf_900_eco,synth_cells,45773
frome_sf_900_eco,timed_endpoints,38410
frome_sf_900_eco,wire_length_um,505402
frome_sf_eco,bench_commit_order_cases,109
frome_sf_eco,bench_round_cycles,2
frome_sf_eco,bench_snoop_latency,7
frome_sf_eco,cell_area_um2,7918.65
frome_sf_eco,core_area_um2,35378.3
frome_sf_eco,die_area_um2,37056.1
frome_sf_eco,eco_instances,92
frome_sf_eco,excepted_endpoints,660
frome_sf_eco,exceptions,14
frome_sf_eco,hold_slack_ns,0.005731
frome_sf_eco,max_delays_ns,1.25
frome_sf_eco,period_ns,1.25
frome_sf_eco,power_mw,72.5582
frome_sf_eco,setup_slack_ns,0.177747
frome_sf_eco,synth_cells,45773
frome_sf_eco,timed_endpoints,38410
frome_sf_eco,wire_length_um,505402
