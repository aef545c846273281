name,figure,value
odtu_slice,bench_channels,4
odtu_slice,bench_payload_bytes_per_kcycle,15933.1
odtu_slice,cell_area_um2,507434
odtu_slice,core_area_um2,6.04235e+06
odtu_slice,die_area_um2,6.07734e+06
odtu_slice,excepted_endpoints,1578
odtu_slice,exceptions,22
odtu_slice,hold_slack_ns,0.036224
odtu_slice,max_delays_ns,12
odtu_slice,payload_bytes_per_kcycle_per_channel,3983.28
odtu_slice,period_ns,12
odtu_slice,power_mw,185.707
odtu_slice,setup_slack_ns,0.153875
odtu_slice,synth_cells,25001
odtu_slice,timed_endpoints,45741
odtu_slice,wire_length_um,3.49367e+06
