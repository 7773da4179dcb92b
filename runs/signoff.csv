name,figure,value
vsq,bench_cycles,1652
vsq,bench_elements_per_cycle,2
vsq,bench_l1_lines_per_cycle,1
vsq,bench_seg3_elements_per_cycle,2
vsq,bench_seg4x8_cycles,16
vsq,bench_seg8_elements_per_cycle,2
vsq,bench_seg8_scattered_elements_per_cycle,2
vsq,bench_workload_end_ns,1799
vsq,bench_workload_start_ns,66
vsq,cell_area_um2,10618.5
vsq,core_area_um2,26957.8
vsq,die_area_um2,27716
vsq,excepted_endpoints,0
vsq,exceptions,1
vsq,hold_slack_ns,0.008587
vsq,period_ns,1.111
vsq,power_mw,52.5897
vsq,setup_slack_ns,0.040732
vsq,synth_cells,62305
vsq,timed_endpoints,63024
vsq,wire_length_um,533199
vsq-1ghz,bench_cycles,1652
vsq-1ghz,bench_elements_per_cycle,2
vsq-1ghz,bench_l1_lines_per_cycle,1
vsq-1ghz,bench_seg3_elements_per_cycle,2
vsq-1ghz,bench_seg4x8_cycles,16
vsq-1ghz,bench_seg8_elements_per_cycle,2
vsq-1ghz,bench_seg8_scattered_elements_per_cycle,2
vsq-1ghz,bench_workload_end_ns,1799
vsq-1ghz,bench_workload_start_ns,66
vsq-1ghz,cell_area_um2,10534.8
vsq-1ghz,core_area_um2,24780
vsq-1ghz,die_area_um2,25497.4
vsq-1ghz,excepted_endpoints,0
vsq-1ghz,exceptions,1
vsq-1ghz,hold_slack_ns,0.008187
vsq-1ghz,period_ns,1
vsq-1ghz,power_mw,56.8302
vsq-1ghz,setup_slack_ns,0.008786
vsq-1ghz,synth_cells,62305
vsq-1ghz,timed_endpoints,63024
vsq-1ghz,wire_length_um,517265
vsq-revb,bench_cycles,1652
vsq-revb,bench_elements_per_cycle,2
vsq-revb,bench_l1_lines_per_cycle,1
vsq-revb,bench_seg3_elements_per_cycle,2
vsq-revb,bench_seg4x8_cycles,16
vsq-revb,bench_seg8_elements_per_cycle,2
vsq-revb,bench_seg8_scattered_elements_per_cycle,2
vsq-revb,bench_workload_end_ns,1799
vsq-revb,bench_workload_start_ns,66
vsq-revb,cell_area_um2,10579
vsq-revb,core_area_um2,24780
vsq-revb,die_area_um2,25497.4
vsq-revb,excepted_endpoints,0
vsq-revb,exceptions,1
vsq-revb,hold_slack_ns,0.007652
vsq-revb,period_ns,1.111
vsq-revb,power_mw,52.612
vsq-revb,setup_slack_ns,0.030436
vsq-revb,synth_cells,62305
vsq-revb,timed_endpoints,63024
vsq-revb,wire_length_um,514156
