name,figure,value
uplink_converter,bench_latency_ns,44444
uplink_converter,bench_transform_cycles,41763
uplink_converter,cell_area_um2,16281.1
uplink_converter,core_area_um2,96299.4
uplink_converter,die_area_um2,97804.1
uplink_converter,excepted_endpoints,8522
uplink_converter,exceptions,37
uplink_converter,hold_slack_ns,-0.053692
uplink_converter,max_delays_ns,15.698
uplink_converter,multicycles,7
uplink_converter,period_ns,1
uplink_converter,power_mw,147.323
uplink_converter,setup_slack_ns,-0.001699
uplink_converter,synth_cells,113602
uplink_converter,timed_endpoints,67330
uplink_converter,wire_length_um,1.19214e+06
