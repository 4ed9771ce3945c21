# setup and hold repair of a routed and filled level, timed with the parasitics that sign-off extracted
# from it, written out as a new routed and filled database
source $::env(SCRIPTS_DIR)/util.tcl
foreach name {ECO_ODB ECO_SDC ECO_SPEF_SLOW ECO_SPEF_FAST ECO_SETUP_MARGIN ECO_HOLD_MARGIN ECO_OUT ECO_THREADS} {
  if {![env_var_exists_and_non_empty $name]} {
    utl::error FLW 501 "$name is not set"
  }
}
set_thread_count $::env(ECO_THREADS)

source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_ODB)
set block [ord::get_db_block]

# parasitics go in ahead of the SDC, whose port budgets count from the clock arrivals at that time
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef -corner slow $::env(ECO_SPEF_SLOW)
read_spef -corner fast $::env(ECO_SPEF_FAST)
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)

proc report_slack {stage} {
  foreach corner {slow fast} {
    puts [format "%s, %s corner: worst setup slack %.1f ps, worst hold slack %.1f ps" $stage $corner \
      [sta::worst_slack -corner $corner -max] [sta::worst_slack -corner $corner -min]]
  }
  report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end -digits 1
  report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end -digits 1
}

report_slack "before repair"

set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin $::env(ECO_HOLD_MARGIN)
set stem [file rootname $::env(ECO_OUT)]
file mkdir [file dirname $::env(ECO_OUT)]
if {[sta::worst_slack -max] >= $setup_margin && [sta::worst_slack -min] >= $hold_margin} {
  utl::info FLW 502 "setup and hold are met with their margins, the database is written unchanged"
  write_db $::env(ECO_OUT)
  write_sdc -no_timestamp $stem.sdc
  exit
}

# each signal net as its pins, with their cells' masters and places
proc net_pins {block} {
  set pins {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set terms {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend terms [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
        [$inst getLocation] [$inst getOrient]]
    }
    dict set pins [$net getName] [lsort $terms]
  }
  return $pins
}

# repair
set_dont_use $::env(DONT_USE_CELLS)
remove_fillers
set cells {}
foreach inst [$block getInsts] {
  dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set pins_before [net_pins $block]
global_route -start_incremental
repair_timing -hold -setup_margin $setup_margin -hold_margin $hold_margin -verbose
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose

# legalize new and resized cells only
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set cell [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells $name] && [dict get $cells $name] eq $cell} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# reroute every net whose pins changed or moved
set changed 0
dict for {name terms} [net_pins $block] {
  if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $terms} {
    continue
  }
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr changed
}
utl::info FLW 503 "$changed nets to reroute"
global_route -end_incremental

# An ECO's detailed route can stop with DRT-1231 on a pin of a net that was not touched. That net's
# wires are destroyed too and the route is run again.
proc route_changes {block} {
  set arguments [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1]
  for {set attempt 1} {$attempt <= 3} {incr attempt} {
    if {![catch {tee -variable log [list detailed_route {*}$arguments]} message]} {
      return [drt::detailed_route_num_drvs]
    }
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $log]
    if {![llength $pins]} {
      error $message
    }
    foreach {line pin} $pins {
      set slash [string last / $pin]
      set owner [string range $pin 0 [expr {$slash - 1}]]
      set term [string range $pin [expr {$slash + 1}] end]
      if {$owner eq "PIN"} {
        set net [[$block findBTerm $term] getNet]
      } else {
        set net [[[$block findInst $owner] findITerm $term] getNet]
      }
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      utl::info FLW 504 "[$net getName] routed afresh for $pin"
    }
  }
  utl::error FLW 505 "detailed route still stops with DRT-1231 after [expr {$attempt - 1}] attempts"
}

set violations [route_changes $block]
if {$violations == 0 && [check_antennas]} {
  repair_antennas
  set violations [route_changes $block]
}
utl::info FLW 506 "router violations: $violations"
if {$violations > 0} {
  utl::error FLW 507 "$violations router violations, listed in $::env(REPORTS_DIR)/eco_route_drc.rpt"
}
set antennas [check_antennas]
if {$antennas > 0} {
  utl::error FLW 508 "$antennas nets break the antenna rules after repair"
}

filler_placement $::env(FILL_CELLS)
check_placement
global_connect

set added 0
set resized 0
set names {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  dict set names $name 1
  if {[string match FILLER* $master] || [string match DECAP* $master]} {
    continue
  }
  if {![dict exists $cells $name]} {
    incr added
  } elseif {[lindex [dict get $cells $name] 0] ne $master} {
    incr resized
  }
}
set removed 0
foreach name [dict keys $cells] {
  if {![dict exists $names $name]} {
    incr removed
  }
}
utl::info FLW 509 "cells added $added, resized $resized, removed $removed"

# The database is written ahead of extraction, which drops the router's patches, and takes its name only
# once the report is complete.
write_db $stem.part.odb
write_sdc -no_timestamp $stem.sdc
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $stem.spef
read_spef -corner slow $stem.spef
read_spef -corner fast $stem.spef
report_slack "after repair, on parasitics extracted with the kit's rules"
file rename -force $stem.part.odb $::env(ECO_OUT)
