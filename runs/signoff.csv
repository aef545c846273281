name,figure,value
odtu_slice,bench_channels,4
odtu_slice,bench_payload_bytes_per_kcycle,15933.1
odtu_slice,cell_area_um2,522014
odtu_slice,core_area_um2,6.04235e+06
odtu_slice,die_area_um2,6.07734e+06
odtu_slice,excepted_endpoints,1404
odtu_slice,exceptions,22
odtu_slice,hold_slack_ns,0.05783
odtu_slice,max_delays_ns,12
odtu_slice,payload_bytes_per_kcycle_per_channel,3983.28
odtu_slice,period_ns,12
odtu_slice,power_mw,194.227
odtu_slice,setup_slack_ns,0.396328
odtu_slice,synth_cells,24987
odtu_slice,timed_endpoints,45727
odtu_slice,wire_length_um,3.49692e+06
