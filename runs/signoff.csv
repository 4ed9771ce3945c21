name,figure,value
aggregation_slice-base,bench_event_latency_cycles,6
aggregation_slice-base,cell_area_um2,4783.17
aggregation_slice-base,core_area_um2,11034.1
aggregation_slice-base,die_area_um2,11494.9
aggregation_slice-base,excepted_endpoints,0
aggregation_slice-base,exceptions,4
aggregation_slice-base,hold_slack_ns,0.014237
aggregation_slice-base,period_ns,1.111
aggregation_slice-base,power_mw,29.2906
aggregation_slice-base,setup_slack_ns,0.03903
aggregation_slice-base,synth_cells,28606
aggregation_slice-base,timed_endpoints,21240
aggregation_slice-base,wire_length_um,187331
aggregation_slice-eco,bench_event_latency_cycles,6
aggregation_slice-eco,cell_area_um2,4799.33
aggregation_slice-eco,core_area_um2,11034.1
aggregation_slice-eco,die_area_um2,11494.9
aggregation_slice-eco,eco_cells_added_or_moved,176
aggregation_slice-eco,excepted_endpoints,0
aggregation_slice-eco,exceptions,4
aggregation_slice-eco,hold_slack_ns,0.01427
aggregation_slice-eco,period_ns,1.111
aggregation_slice-eco,power_mw,29.2972
aggregation_slice-eco,setup_slack_ns,0.021662
aggregation_slice-eco,synth_cells,22450
aggregation_slice-eco,timed_endpoints,21184
aggregation_slice-eco,wire_length_um,188169
report_formatter-base,bench_reports_per_cycle,4
report_formatter-base,cell_area_um2,4570.71
report_formatter-base,core_area_um2,15285.7
report_formatter-base,die_area_um2,16018.4
report_formatter-base,excepted_endpoints,0
report_formatter-base,exceptions,4
report_formatter-base,hold_slack_ns,0.00772
report_formatter-base,period_ns,1.111
report_formatter-base,power_mw,37.6595
report_formatter-base,setup_slack_ns,0.012142
report_formatter-base,synth_cells,20247
report_formatter-base,timed_endpoints,28326
report_formatter-base,wire_length_um,271867
report_formatter-eco,bench_reports_per_cycle,4
report_formatter-eco,cell_area_um2,4570.71
report_formatter-eco,core_area_um2,15285.7
report_formatter-eco,die_area_um2,16018.4
report_formatter-eco,excepted_endpoints,0
report_formatter-eco,exceptions,4
report_formatter-eco,hold_slack_ns,0.00772
report_formatter-eco,period_ns,1.111
report_formatter-eco,power_mw,37.6595
report_formatter-eco,setup_slack_ns,0.012142
report_formatter-eco,synth_cells,20247
report_formatter-eco,timed_endpoints,28326
report_formatter-eco,wire_length_um,271867
telemetry_loop-base,bench_reports_per_cycle,4
telemetry_loop-base,cell_area_um2,1326.98
telemetry_loop-base,core_area_um2,85139.9
telemetry_loop-base,die_area_um2,86497.5
telemetry_loop-base,excepted_endpoints,372
telemetry_loop-base,exceptions,16
telemetry_loop-base,hold_slack_ns,0.002409
telemetry_loop-base,max_delays_ns,1.111
telemetry_loop-base,period_ns,1.111
telemetry_loop-base,power_mw,158.095
telemetry_loop-base,setup_slack_ns,0.029765
telemetry_loop-base,synth_cells,4845
telemetry_loop-base,timed_endpoints,10218
telemetry_loop-base,wire_length_um,192484
telemetry_loop-eco,bench_reports_per_cycle,4
telemetry_loop-eco,cell_area_um2,1326.98
telemetry_loop-eco,core_area_um2,85139.9
telemetry_loop-eco,die_area_um2,86497.5
telemetry_loop-eco,excepted_endpoints,372
telemetry_loop-eco,exceptions,16
telemetry_loop-eco,hold_slack_ns,0.002519
telemetry_loop-eco,max_delays_ns,1.111
telemetry_loop-eco,period_ns,1.111
telemetry_loop-eco,power_mw,158.122
telemetry_loop-eco,setup_slack_ns,0.029836
telemetry_loop-eco,synth_cells,4845
telemetry_loop-eco,timed_endpoints,10218
telemetry_loop-eco,wire_length_um,192491
