name,figure,value
ksip,bench_limb_cycles,1536
ksip,bench_result_latency,17
ksip,cell_area_um2,8957.27
ksip,core_area_um2,26334.5
ksip,die_area_um2,27084
ksip,excepted_endpoints,1378
ksip,exceptions,12
ksip,hold_slack_ns,0.005817
ksip,max_delays_ns,1
ksip,period_ns,1
ksip,power_mw,68.7301
ksip,setup_slack_ns,0.031999
ksip,synth_cells,59472
ksip,timed_endpoints,36210
ksip,wire_length_um,358181
