name,figure,value
wsb_slice,bench_cycles,8642
wsb_slice,bench_headers_per_kcycle,1981
wsb_slice,bench_latency_read_cycles,9
wsb_slice,bench_latency_write_cycles,9
wsb_slice,cell_area_um2,4594.96
wsb_slice,core_area_um2,8398.08
wsb_slice,die_area_um2,8799.32
wsb_slice,excepted_endpoints,0
wsb_slice,exceptions,2
wsb_slice,hold_slack_ns,0.006176
wsb_slice,period_ns,1.111
wsb_slice,power_mw,33.1963
wsb_slice,setup_slack_ns,0.007232
wsb_slice,synth_cells,23317
wsb_slice,timed_endpoints,24528
wsb_slice,wire_length_um,179817
