name,figure,value
uplink_converter,bench_latency_ns,44444
uplink_converter,bench_transform_cycles,41763
uplink_converter,cell_area_um2,16021.6
uplink_converter,core_area_um2,90397.5
uplink_converter,die_area_um2,91855.5
uplink_converter,excepted_endpoints,8518
uplink_converter,exceptions,38
uplink_converter,hold_slack_ns,-0.017137
uplink_converter,max_delays_ns,15.698
uplink_converter,multicycles,7
uplink_converter,period_ns,1
uplink_converter,power_mw,145.227
uplink_converter,setup_slack_ns,-0.015454
uplink_converter,synth_cells,113393
uplink_converter,timed_endpoints,66620
uplink_converter,wire_length_um,1.18131e+06
