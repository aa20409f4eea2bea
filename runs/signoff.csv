name,figure,value
wagga_sb,bench_cycles,8642
wagga_sb,bench_headers_per_kcycle,1981
wagga_sb,bench_latency_read_cycles,9
wagga_sb,bench_latency_write_cycles,9
wagga_sb,cell_area_um2,10548.3
wagga_sb,core_area_um2,95253.7
wagga_sb,die_area_um2,96666.3
wagga_sb,excepted_endpoints,60
wagga_sb,exceptions,5
wagga_sb,hold_slack_ns,-0.051763
wagga_sb,max_delays_ns,0.555
wagga_sb,period_ns,1.111
wagga_sb,power_mw,188.781
wagga_sb,setup_slack_ns,-0.133924
wagga_sb,synth_cells,46281
wagga_sb,timed_endpoints,70703
wagga_sb,wire_length_um,1.12595e+06
wsb_slice,bench_cycles,8652
wsb_slice,bench_headers_per_kcycle,1900
wsb_slice,bench_latency_read_cycles,9
wsb_slice,bench_latency_write_cycles,9
wsb_slice,cell_area_um2,4594.11
wsb_slice,core_area_um2,8398.08
wsb_slice,die_area_um2,8799.32
wsb_slice,excepted_endpoints,0
wsb_slice,exceptions,2
wsb_slice,hold_slack_ns,0.012567
wsb_slice,period_ns,1.111
wsb_slice,power_mw,33.6155
wsb_slice,setup_slack_ns,0.008223
wsb_slice,synth_cells,23485
wsb_slice,timed_endpoints,24532
wsb_slice,wire_length_um,187962
