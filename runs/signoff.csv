name,figure,value
frome_sf,bench_round_cycles,2
frome_sf,bench_snoop_latency,7
frome_sf,cell_area_um2,7875.5
frome_sf,core_area_um2,35378.3
frome_sf,die_area_um2,37056.1
frome_sf,excepted_endpoints,660
frome_sf,exceptions,14
frome_sf,hold_slack_ns,0.008148
frome_sf,max_delays_ns,1.25
frome_sf,period_ns,1.25
frome_sf,power_mw,72.5344
frome_sf,setup_slack_ns,0.056836
frome_sf,synth_cells,46171
frome_sf,timed_endpoints,38378
frome_sf,wire_length_um,493705
frome_sf_eco,bench_commit_order_cases,109
frome_sf_eco,bench_round_cycles,2
frome_sf_eco,bench_snoop_latency,7
frome_sf_eco,cell_area_um2,7885.29
frome_sf_eco,core_area_um2,35378.3
frome_sf_eco,die_area_um2,37056.1
frome_sf_eco,eco_instances,82
frome_sf_eco,excepted_endpoints,660
frome_sf_eco,exceptions,14
frome_sf_eco,hold_slack_ns,0.007515
frome_sf_eco,max_delays_ns,1.25
frome_sf_eco,period_ns,1.25
frome_sf_eco,power_mw,72.5547
frome_sf_eco,setup_slack_ns,0.049487
frome_sf_eco,synth_cells,45202
frome_sf_eco,timed_endpoints,38410
frome_sf_eco,wire_length_um,495911
