name,figure,value
aggregation_slice-base,bench_event_latency_cycles,6
aggregation_slice-base,cell_area_um2,4785.27
aggregation_slice-base,core_area_um2,11034.1
aggregation_slice-base,die_area_um2,11494.9
aggregation_slice-base,excepted_endpoints,0
aggregation_slice-base,exceptions,4
aggregation_slice-base,hold_slack_ns,0.014238
aggregation_slice-base,period_ns,1.111
aggregation_slice-base,power_mw,29.3275
aggregation_slice-base,setup_slack_ns,0.022314
aggregation_slice-base,synth_cells,28606
aggregation_slice-base,timed_endpoints,21240
aggregation_slice-base,wire_length_um,187428
