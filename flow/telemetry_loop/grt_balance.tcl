# The top after global route: slew, setup and hold repaired on global-route parasitics as in
# flow/route_repair.tcl, then the balance of the clock groups (clock_balance.tcl) reported. The groups
# are not delayed again here: a balance in incremental global-route rounds ahead of the repair stopped the
# repair with EST-0104 (run top-route-9), and on global-route parasitics the groups' means lay within
# 24.8 ps at SS before it. Netlist edits come before the global route (pre_grt.tcl): made inside the
# repair's incremental session, they stopped it with EST-0104 too (run top-route-12).

# Horizontal top nets run on M6 in the builder strip, beside many others at minimum pitch. Sign-off's
# extraction gave them 0.22 to 0.27 fF/um there against the platform's 0.176, and placement buffers in
# the channels then drove 107 um of strip at up to 452.5 ps of slew at SS against 320 (run top-signoff-2).
# The repair estimates M6 at the strip's capacitance and keeps a slew margin for the rest. Two such nets
# still read 240 and 267 ps here and 359 and 351 ps in sign-off's extraction (run top-signoff-3). A margin of
# 40% cleared them, but the repair ECO's route on that layout stuck at 410 violations (run top-route-16).
set_layer_rc -layer M6 -capacitance 0.26
global_route -start_incremental
estimate_parasitics -global_routing
repair_design -slew_margin 15 -cap_margin 10
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns $::env(TNS_END_PERCENT)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
global_connect

source [file join [file dirname [info script]] clock_balance.tcl]
::clock_balance::read_inner
set ::clock_tree_built 1
source $::env(FLOW_SDC)
::clock_balance::report [::clock_balance::means] "global-route parasitics, after repair"
