# no top layer runs east-west over a slice, so a net between the north-west corner and slices 2 and 3 goes
# round them through the channels, about twice its placed length. Setup is repaired on global-route
# parasitics first, and the stock repair on placement parasitics follows.
set_global_routing_layer_adjustment M2-M7 0.25
set_routing_layers -signal M2-M7 -clock M4-M7
# M6 at the builder strip's extracted capacitance (grt_balance.tcl)
set_layer_rc -layer M6 -capacitance 0.26
global_route -allow_congestion
estimate_parasitics -global_routing
repair_design

global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $::env(PLACE_SETUP_MARGIN) -repair_tns $::env(TNS_END_PERCENT)
