# the top after global route: the clock groups are balanced again on global-route parasitics, which run
# the top's own trees about 100 ps later than placement parasitics did against the partitions' trunk
# (run top-route-5), and the repair of flow/route_repair.tcl follows
source [file join [file dirname [info script]] clock_balance.tcl]
::clock_balance::read_inner
::clock_balance::balance {global_route -start_incremental} \
  {detailed_placement; global_route -end_incremental; estimate_parasitics -global_routing} "global-route parasitics"
source [file join [file dirname [info script]] .. route_repair.tcl]
