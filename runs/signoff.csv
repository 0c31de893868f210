name,figure,value
pucch_engine,bench_detections_per_slot,3201
pucch_engine,bench_prb_interval_cycles,1537
pucch_engine,bench_report_latency_cycles,1985
pucch_engine,cell_area_um2,10944.2
pucch_engine,core_area_um2,29118
pucch_engine,die_area_um2,29859.8
pucch_engine,excepted_endpoints,0
pucch_engine,exceptions,1
pucch_engine,hold_slack_ns,0.008197
pucch_engine,period_ns,0.8138
pucch_engine,power_mw,64.8333
pucch_engine,setup_slack_ns,0.000571
pucch_engine,synth_cells,76543
pucch_engine,timed_endpoints,41866
pucch_engine,wire_length_um,506022
pucch_engine_eco,bench_detections_per_slot,3201
pucch_engine_eco,bench_prb_interval_cycles,1537
pucch_engine_eco,bench_report_latency_cycles,1985
pucch_engine_eco,cell_area_um2,11051.4
pucch_engine_eco,core_area_um2,29118
pucch_engine_eco,die_area_um2,29859.8
pucch_engine_eco,excepted_endpoints,0
pucch_engine_eco,exceptions,1
pucch_engine_eco,hold_slack_ns,0.00837
pucch_engine_eco,period_ns,0.8138
pucch_engine_eco,power_mw,64.8654
pucch_engine_eco,setup_slack_ns,-0.010889
pucch_engine_eco,synth_cells,77070
pucch_engine_eco,timed_endpoints,41866
pucch_engine_eco,wire_length_um,514456
pucch_top,bench_detections_per_slot,3201
pucch_top,bench_prb_interval_cycles,1537
pucch_top,bench_report_latency_cycles,1985
pucch_top,cell_area_um2,3100.07
pucch_top,core_area_um2,282511
pucch_top,die_area_um2,282511
pucch_top,excepted_endpoints,0
pucch_top,exceptions,1
pucch_top,hold_slack_ns,0.001724
pucch_top,period_ns,0.8138
pucch_top,power_mw,552.516
pucch_top,setup_slack_ns,-0.231398
pucch_top,synth_cells,12087
pucch_top,timed_endpoints,23153
pucch_top,wire_length_um,789925
pucch_top_eco,bench_detections_per_slot,3201
pucch_top_eco,bench_prb_interval_cycles,1537
pucch_top_eco,bench_report_latency_cycles,1985
pucch_top_eco,cell_area_um2,3100.07
pucch_top_eco,core_area_um2,282511
pucch_top_eco,die_area_um2,282511
pucch_top_eco,excepted_endpoints,0
pucch_top_eco,exceptions,1
pucch_top_eco,hold_slack_ns,0.001724
pucch_top_eco,period_ns,0.8138
pucch_top_eco,power_mw,552.772
pucch_top_eco,setup_slack_ns,-0.231398
pucch_top_eco,synth_cells,12087
pucch_top_eco,timed_endpoints,23153
pucch_top_eco,wire_length_um,789925
