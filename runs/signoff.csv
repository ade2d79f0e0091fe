name,figure,value
uplink_converter,bench_latency_ns,44444
uplink_converter,bench_transform_cycles,41763
uplink_converter,cell_area_um2,16396.4
uplink_converter,core_area_um2,90397.5
uplink_converter,die_area_um2,91855.5
uplink_converter,excepted_endpoints,8522
uplink_converter,exceptions,37
uplink_converter,hold_slack_ns,-0.002361
uplink_converter,max_delays_ns,15.698
uplink_converter,multicycles,7
uplink_converter,period_ns,1
uplink_converter,power_mw,146.926
uplink_converter,setup_slack_ns,-0.019148
uplink_converter,synth_cells,113287
uplink_converter,timed_endpoints,67326
uplink_converter,wire_length_um,1.18803e+06
