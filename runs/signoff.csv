name,figure,value
chert_lane,bench_cycles,2666
chert_lane,bench_operand_bits_per_cycle,1536
chert_lane,bench_operand_latency_cycles,9
chert_lane,cell_area_um2,5604.39
chert_lane,core_area_um2,17726.9
chert_lane,die_area_um2,18317.1
chert_lane,excepted_endpoints,0
chert_lane,exceptions,1
chert_lane,hold_slack_ns,0.004049
chert_lane,period_ns,1
chert_lane,power_mw,108.513
chert_lane,setup_slack_ns,0.004415
chert_lane,synth_cells,25971
chert_lane,timed_endpoints,36370
chert_lane,wire_length_um,415357
chert_lane-eco1,bench_cycles,2666
chert_lane-eco1,bench_operand_bits_per_cycle,1536
chert_lane-eco1,bench_operand_latency_cycles,9
chert_lane-eco1,cell_area_um2,5556.42
chert_lane-eco1,core_area_um2,17726.9
chert_lane-eco1,die_area_um2,18317.1
chert_lane-eco1,excepted_endpoints,0
chert_lane-eco1,exceptions,1
chert_lane-eco1,hold_slack_ns,0.006734
chert_lane-eco1,period_ns,1
chert_lane-eco1,power_mw,108.855
chert_lane-eco1,setup_slack_ns,0.004752
chert_lane-eco1,synth_cells,30303
chert_lane-eco1,timed_endpoints,34074
chert_lane-eco1,wire_length_um,397013
chert_rf,bench_cycles,2666
chert_rf,bench_operand_bits_per_cycle,1536
chert_rf,bench_operand_latency_cycles,9
chert_rf,cell_area_um2,3383.14
chert_rf,core_area_um2,120986
chert_rf,die_area_um2,121492
chert_rf,excepted_endpoints,4
chert_rf,exceptions,3
chert_rf,hold_slack_ns,0.007841
chert_rf,max_delays_ns,1
chert_rf,period_ns,1
chert_rf,power_mw,486.429
chert_rf,setup_slack_ns,0.029446
chert_rf,synth_cells,13814
chert_rf,timed_endpoints,28000
chert_rf,wire_length_um,496987
chert_rf-eco1,bench_cycles,2666
chert_rf-eco1,bench_operand_bits_per_cycle,1536
chert_rf-eco1,bench_operand_latency_cycles,9
chert_rf-eco1,cell_area_um2,3471.75
chert_rf-eco1,core_area_um2,120986
chert_rf-eco1,die_area_um2,121492
chert_rf-eco1,excepted_endpoints,4
chert_rf-eco1,exceptions,3
chert_rf-eco1,hold_slack_ns,0.006144
chert_rf-eco1,max_delays_ns,1
chert_rf-eco1,period_ns,1
chert_rf-eco1,power_mw,487.603
chert_rf-eco1,setup_slack_ns,0.030979
chert_rf-eco1,synth_cells,13889
chert_rf-eco1,timed_endpoints,27998
chert_rf-eco1,wire_length_um,494131
chert_rf-eco2,bench_cycles,2666
chert_rf-eco2,bench_operand_bits_per_cycle,1536
chert_rf-eco2,bench_operand_latency_cycles,9
chert_rf-eco2,cell_area_um2,3477.2
chert_rf-eco2,core_area_um2,120986
chert_rf-eco2,die_area_um2,121492
chert_rf-eco2,excepted_endpoints,4
chert_rf-eco2,exceptions,3
chert_rf-eco2,hold_slack_ns,0.006144
chert_rf-eco2,max_delays_ns,1
chert_rf-eco2,period_ns,1
chert_rf-eco2,power_mw,487.622
chert_rf-eco2,setup_slack_ns,0.030975
chert_rf-eco2,synth_cells,13961
chert_rf-eco2,timed_endpoints,28002
chert_rf-eco2,wire_length_um,496438
