name,figure,value
pucch_engine,bench_detections_per_slot,3201
pucch_engine,bench_prb_interval_cycles,1537
pucch_engine,bench_report_latency_cycles,1985
pucch_engine,cell_area_um2,10878.6
pucch_engine,core_area_um2,29118
pucch_engine,die_area_um2,29859.8
pucch_engine,excepted_endpoints,0
pucch_engine,exceptions,1
pucch_engine,hold_slack_ns,-0.061225
pucch_engine,period_ns,0.8138
pucch_engine,power_mw,63.2982
pucch_engine,setup_slack_ns,-0.11819
pucch_engine,synth_cells,76366
pucch_engine,timed_endpoints,42215
pucch_engine,wire_length_um,501553
pucch_top,bench_detections_per_slot,3201
pucch_top,bench_prb_interval_cycles,1537
pucch_top,bench_report_latency_cycles,1985
pucch_top,synth_cells,12087
