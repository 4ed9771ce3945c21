# the top's repair after global route, first pass: slew and setup on global-route parasitics, no hold
# repair. Nets round the slices run about twice their placed length (route_repair.tcl in this folder), so
# unbuffered configuration nets reach 1.9 ns of slew at the slices' pins without this step (run
# top-route-3), and the hold repair stalled on a shift path between the top's own counters (top-route-1).
global_route -start_incremental
estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns $::env(TNS_END_PERCENT)
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
global_connect
