name,figure,value
aplite_hse,bench_cycles,5507
aplite_hse,bench_ingress_gbps,512
aplite_hse,cell_area_um2,14299.7
aplite_hse,core_area_um2,28344.7
aplite_hse,die_area_um2,29846.5
aplite_hse,excepted_endpoints,1674
aplite_hse,exceptions,13
aplite_hse,hold_slack_ns,0.011316
aplite_hse,max_delays_ns,13
aplite_hse,period_ns,1
aplite_hse,power_mw,104.123
aplite_hse,setup_slack_ns,0.045849
aplite_hse,synth_cells,69696
aplite_hse,timed_endpoints,83795
aplite_hse,wire_length_um,895032
