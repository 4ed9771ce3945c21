# The top after global route: slew, setup and hold repaired on global-route parasitics
# (flow/route_repair.tcl), then the balance of the clock groups (clock_balance.tcl) reported. The groups
# are not delayed again here: a balance in incremental global-route rounds ahead of the repair stopped the
# repair with EST-0104 (run top-route-9), and on global-route parasitics the groups' means lay within
# 24.8 ps at SS before it. Netlist edits come before the global route (pre_grt.tcl): made inside the
# repair's incremental session, they stopped it with EST-0104 too (run top-route-12).
source [file join [file dirname [info script]] .. route_repair.tcl]
source [file join [file dirname [info script]] clock_balance.tcl]
::clock_balance::read_inner
set ::clock_tree_built 1
source $::env(FLOW_SDC)
::clock_balance::report [::clock_balance::means] "global-route parasitics, after repair"
