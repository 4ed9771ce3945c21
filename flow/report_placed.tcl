# figures of a placed level: cells, Vt share, utilization, slack and the worst paths.
# REPORT_ODB and REPORT_SDC name the database and the flow SDC, REPORT_TREE is set once the clock tree
# is built; the report goes to standard output.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(REPORT_ODB)

# parasitics go in ahead of the SDC, whose port budgets count from the clock arrivals at that time
source $::env(PLATFORM_DIR)/setRC.tcl
set parasitics placement
if {[info exists ::env(REPORT_PARASITICS)]} {
  set parasitics $::env(REPORT_PARASITICS)
}
if {[info exists ::env(REPORT_TREE)]} {
  set ::clock_tree_built 1
  set_wire_rc -clock -layer M5
}
if {$parasitics eq "placement"} {
  estimate_parasitics -placement
} elseif {$parasitics eq "global_routing"} {
  if {![grt::have_routes]} {
    utl::error FLW 410 "[file tail $::env(REPORT_ODB)] holds no global route"
  }
  estimate_parasitics -global_routing
} elseif {[file isdirectory $parasitics]} {
  # sign-off's extraction, one file for each corner
  read_spef -corner slow $parasitics/SS.spef
  read_spef -corner fast $parasitics/FF.spef
} else {
  read_spef $parasitics
}
read_sdc $::env(REPORT_SDC)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

set cells 0
set slvt 0
set flops 0
set taps 0
set cell_area 0.0
set macro_area 0.0
set masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[string match TAPCELL* $name]} {
    incr taps
    set cell_area [expr {$cell_area + $area}]
    continue
  }
  if {[string match FILLER* $name] || [string match DECAP* $name]} {
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[string match *_SL $name]} {
    incr slvt
  }
  if {[string match SDF* $name] || [string match DFF* $name]} {
    incr flops
  }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]

puts "FIGURE cells $cells"
puts "FIGURE flops $flops"
puts "FIGURE taps $taps"
puts [format "FIGURE slvt_pct %.1f" [expr {100.0 * $slvt / max($cells, 1)}]]
puts [format "FIGURE cell_area_um2 %.1f" $cell_area]
puts [format "FIGURE macro_area_um2 %.1f" $macro_area]
puts [format "FIGURE core_area_um2 %.1f" $core_area]
puts [format "FIGURE utilization_pct %.1f" $utilization]
puts [format "FIGURE setup_wns_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts [format "FIGURE setup_tns_ps %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts [format "FIGURE hold_wns_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
foreach corner {slow fast} {
  puts [format "FIGURE setup_wns_${corner}_ps %.1f" [sta::worst_slack -corner $corner -max]]
  puts [format "FIGURE setup_tns_${corner}_ps %.1f" [sta::total_negative_slack -corner $corner -max]]
  puts [format "FIGURE hold_wns_${corner}_ps %.1f" [sta::worst_slack -corner $corner -min]]
  puts [format "FIGURE hold_tns_${corner}_ps %.1f" [sta::total_negative_slack -corner $corner -min]]
}

puts "\nworst setup paths"
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {fanout capacitance slew} -digits 1

# the record loop: from the read-data registers and U1 back to U1 and the macro write pins
if {[info exists ::env(REPORT_LOOP_FROM)] && $::env(REPORT_LOOP_FROM) ne ""} {
  set loop_from [get_cells $::env(REPORT_LOOP_FROM)]
  set loop_to [get_pins $::env(REPORT_LOOP_TO)]
  puts "\nworst path of the record loop"
  report_checks -path_delay max -from $loop_from -to $loop_to -format full_clock_expanded \
    -fields {fanout capacitance slew} -digits 1
  foreach corner {slow fast} {
    # a search frees the path ends of the one before, so each slack is read before the next search
    foreach {delay name} {max setup min hold} {
      set paths [find_timing_paths -path_delay $delay -corner $corner -from $loop_from -to $loop_to]
      if {![llength $paths]} {
        utl::error FLW 411 "no $name path of the record loop at the $corner corner"
      }
      puts [format "FIGURE loop_%s_%s_ps %.1f" $name $corner [get_property [lindex $paths 0] slack]]
    }
  }
  puts "\nrecord loop endpoints, worst first"
  report_checks -path_delay max -from $loop_from -to $loop_to -group_path_count 20 -endpoint_path_count 1 \
    -format end -digits 1
}
