name,figure,value
pucch_engine,bench_detections_per_slot,3201
pucch_engine,bench_prb_interval_cycles,1537
pucch_engine,bench_report_latency_cycles,1985
pucch_engine,synth_cells,76421
pucch_top,bench_detections_per_slot,3201
pucch_top,bench_prb_interval_cycles,1537
pucch_top,bench_report_latency_cycles,1985
pucch_top,synth_cells,12087
