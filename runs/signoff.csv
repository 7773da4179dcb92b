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
vsq,cell_area_um2,10757.1
vsq,core_area_um2,26957.8
vsq,die_area_um2,27716
vsq,excepted_endpoints,0
vsq,exceptions,1
vsq,hold_slack_ns,0.008587
vsq,period_ns,1.111
vsq,power_mw,52.5919
vsq,setup_slack_ns,0.041866
vsq,synth_cells,62305
vsq,timed_endpoints,63024
vsq,wire_length_um,534260
vsq-1ghz,bench_cycles,1652
vsq-1ghz,bench_elements_per_cycle,2
vsq-1ghz,bench_l1_lines_per_cycle,1
vsq-1ghz,bench_seg3_elements_per_cycle,2
vsq-1ghz,bench_seg4x8_cycles,16
vsq-1ghz,bench_seg8_elements_per_cycle,2
vsq-1ghz,bench_seg8_scattered_elements_per_cycle,2
vsq-1ghz,bench_workload_end_ns,1799
vsq-1ghz,bench_workload_start_ns,66
vsq-1ghz,cell_area_um2,10673.3
vsq-1ghz,core_area_um2,24780
vsq-1ghz,die_area_um2,25497.4
vsq-1ghz,excepted_endpoints,0
vsq-1ghz,exceptions,1
vsq-1ghz,hold_slack_ns,0.008187
vsq-1ghz,period_ns,1
vsq-1ghz,power_mw,56.8339
vsq-1ghz,setup_slack_ns,0.014489
vsq-1ghz,synth_cells,62305
vsq-1ghz,timed_endpoints,63024
vsq-1ghz,wire_length_um,518370
vsq-1ghz-m1,bench_cycles,1652
vsq-1ghz-m1,bench_elements_per_cycle,2
vsq-1ghz-m1,bench_l1_lines_per_cycle,1
vsq-1ghz-m1,bench_seg3_elements_per_cycle,2
vsq-1ghz-m1,bench_seg4x8_cycles,16
vsq-1ghz-m1,bench_seg8_elements_per_cycle,2
vsq-1ghz-m1,bench_seg8_scattered_elements_per_cycle,2
vsq-1ghz-m1,bench_workload_end_ns,1799
vsq-1ghz-m1,bench_workload_start_ns,66
vsq-1ghz-m1,cell_area_um2,10673.3
vsq-1ghz-m1,core_area_um2,24780
vsq-1ghz-m1,die_area_um2,25497.4
vsq-1ghz-m1,excepted_endpoints,0
vsq-1ghz-m1,exceptions,1
vsq-1ghz-m1,hold_slack_ns,0.008187
vsq-1ghz-m1,period_ns,1
vsq-1ghz-m1,power_mw,56.8357
vsq-1ghz-m1,setup_slack_ns,0.012436
vsq-1ghz-m1,synth_cells,63105
vsq-1ghz-m1,timed_endpoints,63024
vsq-1ghz-m1,wire_length_um,519152
vsq-1ghz-m2,bench_cycles,1652
vsq-1ghz-m2,bench_elements_per_cycle,2
vsq-1ghz-m2,bench_l1_lines_per_cycle,1
vsq-1ghz-m2,bench_seg3_elements_per_cycle,2
vsq-1ghz-m2,bench_seg4x8_cycles,16
vsq-1ghz-m2,bench_seg8_elements_per_cycle,2
vsq-1ghz-m2,bench_seg8_scattered_elements_per_cycle,2
vsq-1ghz-m2,bench_workload_end_ns,1799
vsq-1ghz-m2,bench_workload_start_ns,66
vsq-1ghz-m2,cell_area_um2,10673.3
vsq-1ghz-m2,core_area_um2,24780
vsq-1ghz-m2,die_area_um2,25497.4
vsq-1ghz-m2,excepted_endpoints,0
vsq-1ghz-m2,exceptions,1
vsq-1ghz-m2,hold_slack_ns,0.008187
vsq-1ghz-m2,period_ns,1
vsq-1ghz-m2,power_mw,56.8381
vsq-1ghz-m2,setup_slack_ns,0.013252
vsq-1ghz-m2,synth_cells,62534
vsq-1ghz-m2,timed_endpoints,63024
vsq-1ghz-m2,wire_length_um,520420
vsq-m1,bench_cycles,1652
vsq-m1,bench_elements_per_cycle,2
vsq-m1,bench_l1_lines_per_cycle,1
vsq-m1,bench_seg3_elements_per_cycle,2
vsq-m1,bench_seg4x8_cycles,16
vsq-m1,bench_seg8_elements_per_cycle,2
vsq-m1,bench_seg8_scattered_elements_per_cycle,2
vsq-m1,bench_workload_end_ns,1799
vsq-m1,bench_workload_start_ns,66
vsq-m1,cell_area_um2,10757.1
vsq-m1,core_area_um2,26957.8
vsq-m1,die_area_um2,27716
vsq-m1,excepted_endpoints,0
vsq-m1,exceptions,1
vsq-m1,hold_slack_ns,0.008587
vsq-m1,period_ns,1.111
vsq-m1,power_mw,52.5926
vsq-m1,setup_slack_ns,0.040457
vsq-m1,synth_cells,63105
vsq-m1,timed_endpoints,63024
vsq-m1,wire_length_um,535073
vsq-m2,bench_cycles,1652
vsq-m2,bench_elements_per_cycle,2
vsq-m2,bench_l1_lines_per_cycle,1
vsq-m2,bench_seg3_elements_per_cycle,2
vsq-m2,bench_seg4x8_cycles,16
vsq-m2,bench_seg8_elements_per_cycle,2
vsq-m2,bench_seg8_scattered_elements_per_cycle,2
vsq-m2,bench_workload_end_ns,1799
vsq-m2,bench_workload_start_ns,66
vsq-m2,cell_area_um2,10757.1
vsq-m2,core_area_um2,26957.8
vsq-m2,die_area_um2,27716
vsq-m2,excepted_endpoints,0
vsq-m2,exceptions,1
vsq-m2,hold_slack_ns,0.008587
vsq-m2,period_ns,1.111
vsq-m2,power_mw,52.5939
vsq-m2,setup_slack_ns,0.040344
vsq-m2,synth_cells,62534
vsq-m2,timed_endpoints,63024
vsq-m2,wire_length_um,536405
vsq-revb,bench_cycles,1652
vsq-revb,bench_elements_per_cycle,2
vsq-revb,bench_l1_lines_per_cycle,1
vsq-revb,bench_seg3_elements_per_cycle,2
vsq-revb,bench_seg4x8_cycles,16
vsq-revb,bench_seg8_elements_per_cycle,2
vsq-revb,bench_seg8_scattered_elements_per_cycle,2
vsq-revb,bench_workload_end_ns,1799
vsq-revb,bench_workload_start_ns,66
vsq-revb,cell_area_um2,10717.5
vsq-revb,core_area_um2,24780
vsq-revb,die_area_um2,25497.4
vsq-revb,excepted_endpoints,0
vsq-revb,exceptions,1
vsq-revb,hold_slack_ns,0.007652
vsq-revb,period_ns,1.111
vsq-revb,power_mw,52.6145
vsq-revb,setup_slack_ns,0.032492
vsq-revb,synth_cells,62305
vsq-revb,timed_endpoints,63024
vsq-revb,wire_length_um,515300
vsq-revb-m1,bench_cycles,1652
vsq-revb-m1,bench_elements_per_cycle,2
vsq-revb-m1,bench_l1_lines_per_cycle,1
vsq-revb-m1,bench_seg3_elements_per_cycle,2
vsq-revb-m1,bench_seg4x8_cycles,16
vsq-revb-m1,bench_seg8_elements_per_cycle,2
vsq-revb-m1,bench_seg8_scattered_elements_per_cycle,2
vsq-revb-m1,bench_workload_end_ns,1799
vsq-revb-m1,bench_workload_start_ns,66
vsq-revb-m1,cell_area_um2,10717.5
vsq-revb-m1,core_area_um2,24780
vsq-revb-m1,die_area_um2,25497.4
vsq-revb-m1,excepted_endpoints,0
vsq-revb-m1,exceptions,1
vsq-revb-m1,hold_slack_ns,0.007652
vsq-revb-m1,period_ns,1.111
vsq-revb-m1,power_mw,52.6152
vsq-revb-m1,setup_slack_ns,0.033542
vsq-revb-m1,synth_cells,63105
vsq-revb-m1,timed_endpoints,63024
vsq-revb-m1,wire_length_um,516072
vsq-revb-m2,bench_cycles,1652
vsq-revb-m2,bench_elements_per_cycle,2
vsq-revb-m2,bench_l1_lines_per_cycle,1
vsq-revb-m2,bench_seg3_elements_per_cycle,2
vsq-revb-m2,bench_seg4x8_cycles,16
vsq-revb-m2,bench_seg8_elements_per_cycle,2
vsq-revb-m2,bench_seg8_scattered_elements_per_cycle,2
vsq-revb-m2,bench_workload_end_ns,1799
vsq-revb-m2,bench_workload_start_ns,66
vsq-revb-m2,cell_area_um2,10717.5
vsq-revb-m2,core_area_um2,24780
vsq-revb-m2,die_area_um2,25497.4
vsq-revb-m2,excepted_endpoints,0
vsq-revb-m2,exceptions,1
vsq-revb-m2,hold_slack_ns,0.007652
vsq-revb-m2,period_ns,1.111
vsq-revb-m2,power_mw,52.6172
vsq-revb-m2,setup_slack_ns,0.033361
vsq-revb-m2,synth_cells,62534
vsq-revb-m2,timed_endpoints,63024
vsq-revb-m2,wire_length_um,517376
vsq48,bench_cycles,1652
vsq48,bench_elements_per_cycle,2
vsq48,bench_held_beat_gated,3
vsq48,bench_l1_lines_per_cycle,1
vsq48,bench_seg3_elements_per_cycle,2
vsq48,bench_seg4x8_cycles,16
vsq48,bench_seg8_elements_per_cycle,2
vsq48,bench_seg8_scattered_elements_per_cycle,2
vsq48,bench_workload_end_ns,1799
vsq48,bench_workload_start_ns,66
vsq48,cell_area_um2,11514.6
vsq48,core_area_um2,29001.4
vsq48,die_area_um2,29787.5
vsq48,excepted_endpoints,0
vsq48,exceptions,1
vsq48,hold_slack_ns,0.003386
vsq48,period_ns,1.111
vsq48,power_mw,52.9821
vsq48,setup_slack_ns,0.042682
vsq48,synth_cells,69337
vsq48,timed_endpoints,67815
vsq48,wire_length_um,610293
vsq48-m2,bench_cycles,1652
vsq48-m2,bench_elements_per_cycle,2
vsq48-m2,bench_held_beat_gated,3
vsq48-m2,bench_l1_lines_per_cycle,1
vsq48-m2,bench_seg3_elements_per_cycle,2
vsq48-m2,bench_seg4x8_cycles,16
vsq48-m2,bench_seg8_elements_per_cycle,2
vsq48-m2,bench_seg8_scattered_elements_per_cycle,2
vsq48-m2,bench_workload_end_ns,1799
vsq48-m2,bench_workload_start_ns,66
vsq48-m2,cell_area_um2,11514.6
vsq48-m2,core_area_um2,29001.4
vsq48-m2,die_area_um2,29787.5
vsq48-m2,excepted_endpoints,0
vsq48-m2,exceptions,1
vsq48-m2,hold_slack_ns,0.003289
vsq48-m2,period_ns,1.111
vsq48-m2,power_mw,52.9843
vsq48-m2,setup_slack_ns,0.042726
vsq48-m2,synth_cells,68525
vsq48-m2,timed_endpoints,67815
vsq48-m2,wire_length_um,611745
