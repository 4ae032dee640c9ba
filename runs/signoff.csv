name,figure,value
aplite_hse,bench_cycles,5511
aplite_hse,bench_ingress_gbps,512
aplite_hse,bench_short_ingress_gbps,260.2
aplite_hse,bench_short_latency_cycles,12
aplite_hse,cell_area_um2,12103.6
aplite_hse,core_area_um2,24963.3
aplite_hse,die_area_um2,26376.5
aplite_hse,excepted_endpoints,1770
aplite_hse,exceptions,13
aplite_hse,hold_slack_ns,0.004124
aplite_hse,max_delays_ns,13
aplite_hse,period_ns,1
aplite_hse,power_mw,99.0453
aplite_hse,setup_slack_ns,0.031495
aplite_hse,synth_cells,59519
aplite_hse,timed_endpoints,76277
aplite_hse,wire_length_um,748405
aplite_hse_2l,bench_cycles,5522
aplite_hse_2l,bench_ingress_gbps,512
aplite_hse_2l,bench_short_ingress_gbps,512
aplite_hse_2l,bench_short_latency_cycles,9
aplite_hse_2l,cell_area_um2,14039.4
aplite_hse_2l,core_area_um2,28542.3
aplite_hse_2l,die_area_um2,30051.4
aplite_hse_2l,excepted_endpoints,1770
aplite_hse_2l,exceptions,13
aplite_hse_2l,hold_slack_ns,0.006077
aplite_hse_2l,max_delays_ns,13
aplite_hse_2l,period_ns,1
aplite_hse_2l,power_mw,104.138
aplite_hse_2l,setup_slack_ns,0.036053
aplite_hse_2l,synth_cells,70672
aplite_hse_2l,timed_endpoints,84283
aplite_hse_2l,wire_length_um,906659
aplite_hse_2l_1100,bench_cycles,5623
aplite_hse_2l_1100,bench_ingress_gbps,563.3
aplite_hse_2l_1100,bench_short_ingress_gbps,563.3
aplite_hse_2l_1100,bench_short_latency_cycles,9
aplite_hse_2l_1100,cell_area_um2,14027.2
aplite_hse_2l_1100,core_area_um2,28542.3
aplite_hse_2l_1100,die_area_um2,30051.4
aplite_hse_2l_1100,excepted_endpoints,1797
aplite_hse_2l_1100,exceptions,16
aplite_hse_2l_1100,hold_slack_ns,0.003082
aplite_hse_2l_1100,max_delays_ns,15.236
aplite_hse_2l_1100,period_ns,0.909
aplite_hse_2l_1100,power_mw,112.19
aplite_hse_2l_1100,setup_slack_ns,0.03727
aplite_hse_2l_1100,synth_cells,69752
aplite_hse_2l_1100,timed_endpoints,84414
aplite_hse_2l_1100,wire_length_um,916515
aplite_hse_eco,bench_cycles,5511
aplite_hse_eco,bench_ingress_gbps,512
aplite_hse_eco,bench_short_ingress_gbps,260.2
aplite_hse_eco,bench_short_latency_cycles,12
aplite_hse_eco,cell_area_um2,11855.5
aplite_hse_eco,core_area_um2,24963.3
aplite_hse_eco,die_area_um2,26376.5
aplite_hse_eco,excepted_endpoints,1774
aplite_hse_eco,exceptions,13
aplite_hse_eco,hold_slack_ns,0.003819
aplite_hse_eco,max_delays_ns,13
aplite_hse_eco,period_ns,1
aplite_hse_eco,power_mw,98.844
aplite_hse_eco,setup_slack_ns,0.048381
aplite_hse_eco,synth_cells,59519
aplite_hse_eco,timed_endpoints,76449
aplite_hse_eco,wire_length_um,749698
aplite_hse_r11,bench_cycles,5507
aplite_hse_r11,bench_ingress_gbps,512
aplite_hse_r11,bench_short_ingress_gbps,260.2
aplite_hse_r11,bench_short_latency_cycles,12
aplite_hse_r11,cell_area_um2,11818.1
aplite_hse_r11,core_area_um2,24963.3
aplite_hse_r11,die_area_um2,26376.5
aplite_hse_r11,excepted_endpoints,1678
aplite_hse_r11,exceptions,13
aplite_hse_r11,hold_slack_ns,0.011587
aplite_hse_r11,max_delays_ns,13
aplite_hse_r11,period_ns,1
aplite_hse_r11,power_mw,99.1299
aplite_hse_r11,setup_slack_ns,0.041161
aplite_hse_r11,synth_cells,58934
aplite_hse_r11,timed_endpoints,75853
aplite_hse_r11,wire_length_um,738211
aplite_hse_r13,bench_cycles,5511
aplite_hse_r13,bench_ingress_gbps,512
aplite_hse_r13,bench_short_ingress_gbps,260.2
aplite_hse_r13,bench_short_latency_cycles,12
aplite_hse_r13,cell_area_um2,12103.6
aplite_hse_r13,core_area_um2,24963.3
aplite_hse_r13,die_area_um2,26376.5
aplite_hse_r13,excepted_endpoints,1770
aplite_hse_r13,exceptions,13
aplite_hse_r13,hold_slack_ns,0.004124
aplite_hse_r13,max_delays_ns,13
aplite_hse_r13,period_ns,1
aplite_hse_r13,power_mw,99.0453
aplite_hse_r13,setup_slack_ns,0.031495
aplite_hse_r13,synth_cells,59519
aplite_hse_r13,timed_endpoints,76277
aplite_hse_r13,wire_length_um,748405
aplite_hse_r14,bench_cycles,5511
aplite_hse_r14,bench_ingress_gbps,512
aplite_hse_r14,bench_short_ingress_gbps,260.2
aplite_hse_r14,bench_short_latency_cycles,12
aplite_hse_r14,cell_area_um2,12103.6
aplite_hse_r14,core_area_um2,24963.3
aplite_hse_r14,die_area_um2,26376.5
aplite_hse_r14,excepted_endpoints,1770
aplite_hse_r14,exceptions,13
aplite_hse_r14,hold_slack_ns,0.004129
aplite_hse_r14,max_delays_ns,13
aplite_hse_r14,period_ns,1
aplite_hse_r14,power_mw,99.0526
aplite_hse_r14,setup_slack_ns,0.032097
aplite_hse_r14,synth_cells,59271
aplite_hse_r14,timed_endpoints,76281
aplite_hse_r14,wire_length_um,749430
