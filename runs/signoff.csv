name,figure,value
aggregation_slice-base,bench_event_latency_cycles,6
aggregation_slice-base,cell_area_um2,4301.77
aggregation_slice-base,core_area_um2,11034.1
aggregation_slice-base,die_area_um2,11494.9
aggregation_slice-base,excepted_endpoints,0
aggregation_slice-base,exceptions,4
aggregation_slice-base,hold_slack_ns,0.00603
aggregation_slice-base,period_ns,1.111
aggregation_slice-base,power_mw,28.4964
aggregation_slice-base,setup_slack_ns,0.049192
aggregation_slice-base,synth_cells,28606
aggregation_slice-base,timed_endpoints,21240
aggregation_slice-base,wire_length_um,177216
aggregation_slice-eco,bench_event_latency_cycles,6
aggregation_slice-eco,cell_area_um2,4318.13
aggregation_slice-eco,core_area_um2,11034.1
aggregation_slice-eco,die_area_um2,11494.9
aggregation_slice-eco,eco_cells_added_or_moved,176
aggregation_slice-eco,excepted_endpoints,0
aggregation_slice-eco,exceptions,4
aggregation_slice-eco,hold_slack_ns,0.00603
aggregation_slice-eco,period_ns,1.111
aggregation_slice-eco,power_mw,28.5032
aggregation_slice-eco,setup_slack_ns,0.010703
aggregation_slice-eco,synth_cells,22450
aggregation_slice-eco,timed_endpoints,21184
aggregation_slice-eco,wire_length_um,178086
report_formatter-base,bench_reports_per_cycle,4
report_formatter-base,cell_area_um2,4157.92
report_formatter-base,core_area_um2,15285.7
report_formatter-base,die_area_um2,16018.4
report_formatter-base,excepted_endpoints,0
report_formatter-base,exceptions,4
report_formatter-base,hold_slack_ns,0.005858
report_formatter-base,period_ns,1.111
report_formatter-base,power_mw,37.1352
report_formatter-base,setup_slack_ns,0.01321
report_formatter-base,synth_cells,20247
report_formatter-base,timed_endpoints,28326
report_formatter-base,wire_length_um,265596
report_formatter-eco,bench_reports_per_cycle,4
report_formatter-eco,cell_area_um2,4157.92
report_formatter-eco,core_area_um2,15285.7
report_formatter-eco,die_area_um2,16018.4
report_formatter-eco,excepted_endpoints,0
report_formatter-eco,exceptions,4
report_formatter-eco,hold_slack_ns,0.005858
report_formatter-eco,period_ns,1.111
report_formatter-eco,power_mw,37.1352
report_formatter-eco,setup_slack_ns,0.01321
report_formatter-eco,synth_cells,20247
report_formatter-eco,timed_endpoints,28326
report_formatter-eco,wire_length_um,265596
telemetry_loop-base,bench_reports_per_cycle,4
telemetry_loop-base,cell_area_um2,1307.11
telemetry_loop-base,core_area_um2,85139.9
telemetry_loop-base,die_area_um2,86497.5
telemetry_loop-base,excepted_endpoints,372
telemetry_loop-base,exceptions,16
telemetry_loop-base,hold_slack_ns,0.008164
telemetry_loop-base,max_delays_ns,1.111
telemetry_loop-base,period_ns,1.111
telemetry_loop-base,power_mw,153.844
telemetry_loop-base,setup_slack_ns,0.069327
telemetry_loop-base,synth_cells,4845
telemetry_loop-base,timed_endpoints,10218
telemetry_loop-base,wire_length_um,194529
telemetry_loop-eco,bench_reports_per_cycle,4
telemetry_loop-eco,cell_area_um2,1307.11
telemetry_loop-eco,core_area_um2,85139.9
telemetry_loop-eco,die_area_um2,86497.5
telemetry_loop-eco,excepted_endpoints,372
telemetry_loop-eco,exceptions,16
telemetry_loop-eco,hold_slack_ns,0.008164
telemetry_loop-eco,max_delays_ns,1.111
telemetry_loop-eco,period_ns,1.111
telemetry_loop-eco,power_mw,153.871
telemetry_loop-eco,setup_slack_ns,0.069327
telemetry_loop-eco,synth_cells,4845
telemetry_loop-eco,timed_endpoints,10218
telemetry_loop-eco,wire_length_um,194529
