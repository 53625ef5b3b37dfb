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
ksip_eco1,bench_limb_cycles,1536
ksip_eco1,bench_result_latency,17
ksip_eco1,cell_area_um2,8986.44
ksip_eco1,core_area_um2,26334.5
ksip_eco1,die_area_um2,27084
ksip_eco1,excepted_endpoints,1446
ksip_eco1,exceptions,12
ksip_eco1,hold_slack_ns,0.005835
ksip_eco1,max_delays_ns,1
ksip_eco1,period_ns,1
ksip_eco1,power_mw,68.6428
ksip_eco1,setup_slack_ns,0.030453
ksip_eco1,synth_cells,59224
ksip_eco1,timed_endpoints,36344
ksip_eco1,wire_length_um,359839
ksip_eco2,bench_limb_cycles,1536
ksip_eco2,bench_result_latency,17
ksip_eco2,cell_area_um2,8986.44
ksip_eco2,core_area_um2,26334.5
ksip_eco2,die_area_um2,27084
ksip_eco2,excepted_endpoints,1446
ksip_eco2,exceptions,12
ksip_eco2,hold_slack_ns,0.00682
ksip_eco2,max_delays_ns,1
ksip_eco2,period_ns,1
ksip_eco2,power_mw,66.3042
ksip_eco2,setup_slack_ns,0.026013
ksip_eco2,synth_cells,59224
ksip_eco2,timed_endpoints,36344
ksip_eco2,wire_length_um,359839
ksip_eco3,bench_limb_cycles,1536
ksip_eco3,bench_result_latency,17
ksip_eco3,cell_area_um2,8991.81
ksip_eco3,core_area_um2,26334.5
ksip_eco3,die_area_um2,27084
ksip_eco3,excepted_endpoints,1452
ksip_eco3,exceptions,12
ksip_eco3,hold_slack_ns,0.00682
ksip_eco3,max_delays_ns,1
ksip_eco3,period_ns,1
ksip_eco3,power_mw,66.3156
ksip_eco3,setup_slack_ns,0.025707
ksip_eco3,synth_cells,59267
ksip_eco3,timed_endpoints,36380
ksip_eco3,wire_length_um,360195
