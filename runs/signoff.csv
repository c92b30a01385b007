name,figure,value
frome_sf,bench_round_cycles,2
frome_sf,bench_snoop_latency,7
frome_sf,cell_area_um2,8098.3
frome_sf,core_area_um2,35378.3
frome_sf,die_area_um2,37056.1
frome_sf,excepted_endpoints,660
frome_sf,exceptions,14
frome_sf,hold_slack_ns,0.010034
frome_sf,max_delays_ns,1.25
frome_sf,period_ns,1.25
frome_sf,power_mw,72.7755
frome_sf,setup_slack_ns,0.056887
frome_sf,synth_cells,46171
frome_sf,timed_endpoints,38378
frome_sf,wire_length_um,478057
