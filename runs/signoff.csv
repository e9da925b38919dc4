name,figure,value
imola_cqs,bench_cycles_per_capsule,1.741
imola_cqs,bench_mixed_quanta_cycles_per_capsule,1.731
imola_cqs,bench_single_bank_cycles_per_capsule,5.609
imola_cqs,bench_single_queue_cycles_per_capsule,4.016
imola_cqs,cell_area_um2,5991.13
imola_cqs,core_area_um2,32711.6
imola_cqs,die_area_um2,34316.1
imola_cqs,excepted_endpoints,164
imola_cqs,exceptions,11
imola_cqs,hold_slack_ns,0.001724
imola_cqs,max_delays_ns,1.176
imola_cqs,period_ns,1.176
imola_cqs,power_mw,122.581
imola_cqs,setup_slack_ns,0.077226
imola_cqs,synth_cells,32590
imola_cqs,timed_endpoints,32786
imola_cqs,wire_length_um,462394
imola_cqs_1ghz,bench_cycles_per_capsule,1.763
imola_cqs_1ghz,bench_mixed_quanta_cycles_per_capsule,1.731
imola_cqs_1ghz,bench_single_bank_cycles_per_capsule,5.609
imola_cqs_1ghz,bench_single_queue_cycles_per_capsule,4.016
imola_cqs_1ghz,cell_area_um2,5971.97
imola_cqs_1ghz,core_area_um2,32711.6
imola_cqs_1ghz,die_area_um2,34316.1
imola_cqs_1ghz,excepted_endpoints,164
imola_cqs_1ghz,exceptions,11
imola_cqs_1ghz,hold_slack_ns,0.004074
imola_cqs_1ghz,max_delays_ns,2.176
imola_cqs_1ghz,period_ns,1
imola_cqs_1ghz,power_mw,143.777
imola_cqs_1ghz,setup_slack_ns,0.036116
imola_cqs_1ghz,synth_cells,33060
imola_cqs_1ghz,timed_endpoints,32786
imola_cqs_1ghz,wire_length_um,473756
imola_cqs_1ghz_eco1,bench_cycles_per_capsule,1.763
imola_cqs_1ghz_eco1,bench_mixed_quanta_cycles_per_capsule,1.731
imola_cqs_1ghz_eco1,bench_single_bank_cycles_per_capsule,5.609
imola_cqs_1ghz_eco1,bench_single_queue_cycles_per_capsule,4.016
imola_cqs_1ghz_eco1,cell_area_um2,5974.88
imola_cqs_1ghz_eco1,core_area_um2,32711.6
imola_cqs_1ghz_eco1,die_area_um2,34316.1
imola_cqs_1ghz_eco1,excepted_endpoints,164
imola_cqs_1ghz_eco1,exceptions,11
imola_cqs_1ghz_eco1,hold_slack_ns,0.004079
imola_cqs_1ghz_eco1,max_delays_ns,2.176
imola_cqs_1ghz_eco1,period_ns,1
imola_cqs_1ghz_eco1,power_mw,143.694
imola_cqs_1ghz_eco1,setup_slack_ns,0.036116
imola_cqs_1ghz_eco1,synth_cells,33117
imola_cqs_1ghz_eco1,timed_endpoints,32786
imola_cqs_1ghz_eco1,wire_length_um,474519
imola_cqs_1ghz_eco2,bench_cycles_per_capsule,1.763
imola_cqs_1ghz_eco2,bench_mixed_quanta_cycles_per_capsule,1.731
imola_cqs_1ghz_eco2,bench_single_bank_cycles_per_capsule,5.609
imola_cqs_1ghz_eco2,bench_single_queue_cycles_per_capsule,4.016
imola_cqs_1ghz_eco2,cell_area_um2,5974.88
imola_cqs_1ghz_eco2,core_area_um2,32711.6
imola_cqs_1ghz_eco2,die_area_um2,34316.1
imola_cqs_1ghz_eco2,excepted_endpoints,164
imola_cqs_1ghz_eco2,exceptions,11
imola_cqs_1ghz_eco2,hold_slack_ns,0.004075
imola_cqs_1ghz_eco2,max_delays_ns,2.176
imola_cqs_1ghz_eco2,period_ns,1
imola_cqs_1ghz_eco2,power_mw,143.692
imola_cqs_1ghz_eco2,setup_slack_ns,0.036116
imola_cqs_1ghz_eco2,synth_cells,32826
imola_cqs_1ghz_eco2,timed_endpoints,32786
imola_cqs_1ghz_eco2,wire_length_um,474834
imola_cqs_eco1,bench_cycles_per_capsule,1.741
imola_cqs_eco1,bench_mixed_quanta_cycles_per_capsule,1.731
imola_cqs_eco1,bench_single_bank_cycles_per_capsule,5.609
imola_cqs_eco1,bench_single_queue_cycles_per_capsule,4.016
imola_cqs_eco1,cell_area_um2,5993.28
imola_cqs_eco1,core_area_um2,32711.6
imola_cqs_eco1,die_area_um2,34316.1
imola_cqs_eco1,excepted_endpoints,164
imola_cqs_eco1,exceptions,11
imola_cqs_eco1,hold_slack_ns,0.001963
imola_cqs_eco1,max_delays_ns,1.176
imola_cqs_eco1,period_ns,1.176
imola_cqs_eco1,power_mw,122.513
imola_cqs_eco1,setup_slack_ns,0.077226
imola_cqs_eco1,synth_cells,32551
imola_cqs_eco1,timed_endpoints,32786
imola_cqs_eco1,wire_length_um,464830
imola_cqs_eco2,bench_cycles_per_capsule,1.741
imola_cqs_eco2,bench_mixed_quanta_cycles_per_capsule,1.731
imola_cqs_eco2,bench_single_bank_cycles_per_capsule,5.609
imola_cqs_eco2,bench_single_queue_cycles_per_capsule,4.016
imola_cqs_eco2,cell_area_um2,5993.28
imola_cqs_eco2,core_area_um2,32711.6
imola_cqs_eco2,die_area_um2,34316.1
imola_cqs_eco2,excepted_endpoints,164
imola_cqs_eco2,exceptions,11
imola_cqs_eco2,hold_slack_ns,0.001556
imola_cqs_eco2,max_delays_ns,1.176
imola_cqs_eco2,period_ns,1.176
imola_cqs_eco2,power_mw,122.509
imola_cqs_eco2,setup_slack_ns,0.077226
imola_cqs_eco2,synth_cells,32504
imola_cqs_eco2,timed_endpoints,32782
imola_cqs_eco2,wire_length_um,465053
