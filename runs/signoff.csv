name,figure,value
precoder_engine,bench_report_cycles,9728
precoder_engine,cell_area_um2,7072.01
precoder_engine,core_area_um2,26069.3
precoder_engine,die_area_um2,26771.5
precoder_engine,excepted_endpoints,8
precoder_engine,exceptions,8
precoder_engine,hold_slack_ns,0.009672
precoder_engine,max_delays_ns,2.71267
precoder_engine,period_ns,0.904225
precoder_engine,power_mw,75.2801
precoder_engine,setup_slack_ns,0.043401
precoder_engine,synth_cells,33987
precoder_engine,timed_endpoints,42842
precoder_engine,wire_length_um,277152
precoder_engine_compact,bench_report_cycles,9728
precoder_engine_compact,cell_area_um2,6980.15
precoder_engine_compact,core_area_um2,19334.9
precoder_engine_compact,die_area_um2,19940.3
precoder_engine_compact,excepted_endpoints,8
precoder_engine_compact,exceptions,8
precoder_engine_compact,hold_slack_ns,0.009779
precoder_engine_compact,max_delays_ns,2.71267
precoder_engine_compact,period_ns,0.904225
precoder_engine_compact,power_mw,74.1235
precoder_engine_compact,setup_slack_ns,0.023474
precoder_engine_compact,synth_cells,33987
precoder_engine_compact,timed_endpoints,42842
precoder_engine_compact,wire_length_um,263627
precoder_engine_compact_eco1,bench_report_cycles,9728
precoder_engine_compact_eco1,cell_area_um2,6997.09
precoder_engine_compact_eco1,core_area_um2,19334.9
precoder_engine_compact_eco1,die_area_um2,19940.3
precoder_engine_compact_eco1,excepted_endpoints,8
precoder_engine_compact_eco1,exceptions,8
precoder_engine_compact_eco1,hold_slack_ns,0.008472
precoder_engine_compact_eco1,max_delays_ns,2.71267
precoder_engine_compact_eco1,period_ns,0.904225
precoder_engine_compact_eco1,power_mw,74.131
precoder_engine_compact_eco1,setup_slack_ns,0.023475
precoder_engine_compact_eco1,synth_cells,34031
precoder_engine_compact_eco1,timed_endpoints,42916
precoder_engine_compact_eco1,wire_length_um,264548
precoder_engine_compact_rev2,bench_report_cycles,9728
precoder_engine_compact_rev2,cell_area_um2,7180.34
precoder_engine_compact_rev2,core_area_um2,19334.9
precoder_engine_compact_rev2,die_area_um2,19940.3
precoder_engine_compact_rev2,excepted_endpoints,14
precoder_engine_compact_rev2,exceptions,8
precoder_engine_compact_rev2,hold_slack_ns,0.009055
precoder_engine_compact_rev2,max_delays_ns,2.71267
precoder_engine_compact_rev2,period_ns,0.904225
precoder_engine_compact_rev2,power_mw,74.9358
precoder_engine_compact_rev2,setup_slack_ns,0.029874
precoder_engine_compact_rev2,synth_cells,34310
precoder_engine_compact_rev2,timed_endpoints,43179
precoder_engine_compact_rev2,wire_length_um,274319
precoder_engine_compact_rev2_eco2,bench_report_cycles,9728
precoder_engine_compact_rev2_eco2,cell_area_um2,7182.15
precoder_engine_compact_rev2_eco2,core_area_um2,19334.9
precoder_engine_compact_rev2_eco2,die_area_um2,19940.3
precoder_engine_compact_rev2_eco2,excepted_endpoints,8
precoder_engine_compact_rev2_eco2,exceptions,8
precoder_engine_compact_rev2_eco2,hold_slack_ns,0.005888
precoder_engine_compact_rev2_eco2,max_delays_ns,2.71267
precoder_engine_compact_rev2_eco2,period_ns,0.904225
precoder_engine_compact_rev2_eco2,power_mw,74.8672
precoder_engine_compact_rev2_eco2,setup_slack_ns,0.025818
precoder_engine_compact_rev2_eco2,synth_cells,33976
precoder_engine_compact_rev2_eco2,timed_endpoints,43152
precoder_engine_compact_rev2_eco2,wire_length_um,279315
precoder_engine_eco1,bench_report_cycles,9728
precoder_engine_eco1,cell_area_um2,7088.81
precoder_engine_eco1,core_area_um2,26069.3
precoder_engine_eco1,die_area_um2,26771.5
precoder_engine_eco1,excepted_endpoints,8
precoder_engine_eco1,exceptions,8
precoder_engine_eco1,hold_slack_ns,0.009683
precoder_engine_eco1,max_delays_ns,2.71267
precoder_engine_eco1,period_ns,0.904225
precoder_engine_eco1,power_mw,75.2917
precoder_engine_eco1,setup_slack_ns,0.043401
precoder_engine_eco1,synth_cells,34031
precoder_engine_eco1,timed_endpoints,42916
precoder_engine_eco1,wire_length_um,278019
precoder_engine_fast,bench_report_cycles,9728
precoder_engine_fast,cell_area_um2,7225.54
precoder_engine_fast,core_area_um2,26069.3
precoder_engine_fast,die_area_um2,26771.5
precoder_engine_fast,excepted_endpoints,14
precoder_engine_fast,exceptions,8
precoder_engine_fast,hold_slack_ns,0.009996
precoder_engine_fast,max_delays_ns,2.44141
precoder_engine_fast,period_ns,0.813802
precoder_engine_fast,power_mw,83.1259
precoder_engine_fast,setup_slack_ns,0.02604
precoder_engine_fast,synth_cells,34550
precoder_engine_fast,timed_endpoints,43251
precoder_engine_fast,wire_length_um,281976
precoder_engine_rev2,bench_report_cycles,9728
precoder_engine_rev2,cell_area_um2,7250.58
precoder_engine_rev2,core_area_um2,26069.3
precoder_engine_rev2,die_area_um2,26771.5
precoder_engine_rev2,excepted_endpoints,8
precoder_engine_rev2,exceptions,8
precoder_engine_rev2,hold_slack_ns,0.007046
precoder_engine_rev2,max_delays_ns,2.71267
precoder_engine_rev2,period_ns,0.904225
precoder_engine_rev2,power_mw,75.2601
precoder_engine_rev2,setup_slack_ns,0.02951
precoder_engine_rev2,synth_cells,34031
precoder_engine_rev2,timed_endpoints,43248
precoder_engine_rev2,wire_length_um,286496
precoder_engine_rev2_eco2,bench_report_cycles,9728
precoder_engine_rev2_eco2,cell_area_um2,7250.58
precoder_engine_rev2_eco2,core_area_um2,26069.3
precoder_engine_rev2_eco2,die_area_um2,26771.5
precoder_engine_rev2_eco2,excepted_endpoints,8
precoder_engine_rev2_eco2,exceptions,8
precoder_engine_rev2_eco2,hold_slack_ns,0.007046
precoder_engine_rev2_eco2,max_delays_ns,2.71267
precoder_engine_rev2_eco2,period_ns,0.904225
precoder_engine_rev2_eco2,power_mw,75.2602
precoder_engine_rev2_eco2,setup_slack_ns,0.02951
precoder_engine_rev2_eco2,synth_cells,33976
precoder_engine_rev2_eco2,timed_endpoints,43248
precoder_engine_rev2_eco2,wire_length_um,286568
precoder_engine_rev3,bench_report_cycles,9728
precoder_engine_rev3,cell_area_um2,7288.94
precoder_engine_rev3,core_area_um2,26069.3
precoder_engine_rev3,die_area_um2,26771.5
precoder_engine_rev3,excepted_endpoints,10
precoder_engine_rev3,exceptions,8
precoder_engine_rev3,hold_slack_ns,0.009805
precoder_engine_rev3,max_delays_ns,2.71267
precoder_engine_rev3,period_ns,0.904225
precoder_engine_rev3,power_mw,57.3677
precoder_engine_rev3,setup_slack_ns,0.047915
precoder_engine_rev3,synth_cells,34332
precoder_engine_rev3,timed_endpoints,43225
precoder_engine_rev3,wire_length_um,284469
precoder_engine_sram128,bench_report_cycles,9728
precoder_engine_sram128,cell_area_um2,7317.16
precoder_engine_sram128,core_area_um2,26069.3
precoder_engine_sram128,die_area_um2,26771.5
precoder_engine_sram128,excepted_endpoints,8
precoder_engine_sram128,exceptions,8
precoder_engine_sram128,hold_slack_ns,0.005712
precoder_engine_sram128,max_delays_ns,2.71267
precoder_engine_sram128,period_ns,0.904225
precoder_engine_sram128,power_mw,58.3488
precoder_engine_sram128,setup_slack_ns,0.030462
precoder_engine_sram128,synth_cells,34952
precoder_engine_sram128,timed_endpoints,44528
precoder_engine_sram128,wire_length_um,304039
