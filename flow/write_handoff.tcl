# hand-off constraints of one signed-off level in one mode, the SDC as the timer resolves it on the slow
# corner's extraction, so that the port budgets, which count from the layout's mean clock arrival, come out
# as plain numbers; with HANDOFF_NETLIST set, the Verilog netlist too
source $::env(SCRIPTS_DIR)/util.tcl
foreach name {HANDOFF_ODB HANDOFF_SPEF HANDOFF_LEVEL HANDOFF_MODE HANDOFF_CONSTRAINTS HANDOFF_OUT} {
  if {![env_var_exists_and_non_empty $name]} {
    utl::error FLW 801 "$name is not set"
  }
}
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(HANDOFF_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(HANDOFF_SPEF)
set level $::env(HANDOFF_LEVEL)
set mode $::env(HANDOFF_MODE)
file mkdir $::env(HANDOFF_OUT)/netlist $::env(HANDOFF_OUT)/sdc
if {[env_var_exists_and_non_empty HANDOFF_NETLIST]} {
  write_verilog $::env(HANDOFF_OUT)/netlist/$level.v
}

set ::clock_tree_built 1
read_sdc $::env(HANDOFF_CONSTRAINTS)/$level.$mode.sdc
set_propagated_clock [all_clocks]
set sdc $::env(HANDOFF_OUT)/sdc/$level.$mode.sdc
write_sdc -no_timestamp $sdc
if {![file exists $sdc] || ![file size $sdc]} {
  utl::error FLW 802 "no SDC written for $level in $mode"
}
utl::info FLW 803 "$level: SDC of $mode written"
