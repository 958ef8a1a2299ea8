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
