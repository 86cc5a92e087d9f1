name,figure,value
beaune_ptr,bench_check_cycles_per_order,1
beaune_ptr,bench_converters,4
beaune_ptr,bench_decision_cycles,6
beaune_ptr,bench_render_cycles_per_order,2
beaune_ptr,cell_area_um2,5874.41
beaune_ptr,converter_cycles_per_order,8
beaune_ptr,core_area_um2,24147.4
beaune_ptr,core_aspect_ratio,1.6
beaune_ptr,die_area_um2,24842
beaune_ptr,excepted_endpoints,350
beaune_ptr,exceptions,15
beaune_ptr,hold_slack_ns,0.009708
beaune_ptr,max_delays_ns,1
beaune_ptr,period_ns,1
beaune_ptr,power_mw,89.2994
beaune_ptr,setup_slack_ns,0.066628
beaune_ptr,synth_cells,31973
beaune_ptr,timed_endpoints,38267
beaune_ptr,wire_length_um,275931
beaune_ptr_1100mhz,bench_check_cycles_per_order,1
beaune_ptr_1100mhz,bench_converters,4
beaune_ptr_1100mhz,bench_decision_cycles,6
beaune_ptr_1100mhz,bench_render_cycles_per_order,2
beaune_ptr_1100mhz,cell_area_um2,5936.33
beaune_ptr_1100mhz,converter_cycles_per_order,8
beaune_ptr_1100mhz,core_area_um2,24147.4
beaune_ptr_1100mhz,core_aspect_ratio,1.6
beaune_ptr_1100mhz,die_area_um2,24842
beaune_ptr_1100mhz,excepted_endpoints,350
beaune_ptr_1100mhz,exceptions,15
beaune_ptr_1100mhz,hold_slack_ns,0.006743
beaune_ptr_1100mhz,max_delays_ns,0.9
beaune_ptr_1100mhz,period_ns,0.909
beaune_ptr_1100mhz,power_mw,95.5562
beaune_ptr_1100mhz,setup_slack_ns,0.040953
beaune_ptr_1100mhz,synth_cells,32084
beaune_ptr_1100mhz,timed_endpoints,38347
beaune_ptr_1100mhz,wire_length_um,276284
beaune_ptr_compact,bench_check_cycles_per_order,1
beaune_ptr_compact,bench_converters,4
beaune_ptr_compact,bench_decision_cycles,6
beaune_ptr_compact,bench_render_cycles_per_order,2
beaune_ptr_compact,cell_area_um2,5883.32
beaune_ptr_compact,converter_cycles_per_order,8
beaune_ptr_compact,core_area_um2,20673.4
beaune_ptr_compact,core_aspect_ratio,1.6
beaune_ptr_compact,die_area_um2,21316.4
beaune_ptr_compact,excepted_endpoints,348
beaune_ptr_compact,exceptions,15
beaune_ptr_compact,hold_slack_ns,0.010487
beaune_ptr_compact,max_delays_ns,1
beaune_ptr_compact,period_ns,1
beaune_ptr_compact,power_mw,89.1548
beaune_ptr_compact,setup_slack_ns,0.048806
beaune_ptr_compact,synth_cells,32038
beaune_ptr_compact,timed_endpoints,38346
beaune_ptr_compact,wire_length_um,277281
beaune_ptr_eco1,bench_check_cycles_per_order,1
beaune_ptr_eco1,bench_converters,4
beaune_ptr_eco1,bench_decision_cycles,6
beaune_ptr_eco1,bench_render_cycles_per_order,2
beaune_ptr_eco1,cell_area_um2,5896.65
beaune_ptr_eco1,converter_cycles_per_order,8
beaune_ptr_eco1,core_area_um2,24147.4
beaune_ptr_eco1,core_aspect_ratio,1.6
beaune_ptr_eco1,die_area_um2,24842
beaune_ptr_eco1,excepted_endpoints,352
beaune_ptr_eco1,exceptions,15
beaune_ptr_eco1,hold_slack_ns,0.00964
beaune_ptr_eco1,max_delays_ns,1
beaune_ptr_eco1,period_ns,1
beaune_ptr_eco1,power_mw,89.3346
beaune_ptr_eco1,setup_slack_ns,0.076154
beaune_ptr_eco1,synth_cells,32038
beaune_ptr_eco1,timed_endpoints,38348
beaune_ptr_eco1,wire_length_um,278393
beaune_ptr_eco2,bench_check_cycles_per_order,1
beaune_ptr_eco2,bench_converters,4
beaune_ptr_eco2,bench_decision_cycles,6
beaune_ptr_eco2,bench_render_cycles_per_order,2
beaune_ptr_eco2,cell_area_um2,5896.65
beaune_ptr_eco2,converter_cycles_per_order,8
beaune_ptr_eco2,core_area_um2,24147.4
beaune_ptr_eco2,core_aspect_ratio,1.6
beaune_ptr_eco2,die_area_um2,24842
beaune_ptr_eco2,excepted_endpoints,352
beaune_ptr_eco2,exceptions,15
beaune_ptr_eco2,hold_slack_ns,0.009641
beaune_ptr_eco2,max_delays_ns,1
beaune_ptr_eco2,period_ns,1
beaune_ptr_eco2,power_mw,89.4805
beaune_ptr_eco2,setup_slack_ns,0.076154
beaune_ptr_eco2,synth_cells,32350
beaune_ptr_eco2,timed_endpoints,38348
beaune_ptr_eco2,wire_length_um,278401
