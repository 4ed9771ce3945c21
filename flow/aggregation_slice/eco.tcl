# functional ECO of the routed and signed-off slice: the odb edits of flow/eco_patch.py, the new cells
# placed beside the cells that they connect, and only the touched nets routed again
source $::env(SCRIPTS_DIR)/util.tcl
foreach name {ECO_ODB ECO_EDITS ECO_SDC ECO_OUT ECO_THREADS ECO_SETUP_MARGIN} {
  if {![env_var_exists_and_non_empty $name]} {
    utl::error FLW 701 "$name is not set"
  }
}
set_thread_count $::env(ECO_THREADS)

source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_ODB)
set block [ord::get_db_block]

# The SDC counts its port budgets from the clock arrivals, which the ECO leaves as they are, so they are
# measured on the signed-off extraction where sign-off has one.
source $::env(PLATFORM_DIR)/setRC.tcl
if {[env_var_exists_and_non_empty ECO_SPEF_SLOW] && [env_var_exists_and_non_empty ECO_SPEF_FAST]} {
  read_spef -corner slow $::env(ECO_SPEF_SLOW)
  read_spef -corner fast $::env(ECO_SPEF_FAST)
} else {
  estimate_parasitics -placement
}
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)

# start state
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} {
    continue
  }
  dict set cells [$inst getName] [list [$master getName] [$inst getLocation] [$inst getOrient]]
}

proc net_pins {block} {
  set pins {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set terms {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend terms [list [$inst getName] [[$iterm getMTerm] getName] [$inst getLocation]]
    }
    dict set pins [$net getName] [lsort $terms]
  }
  return $pins
}
set pins_before [net_pins $block]

# edits
remove_fillers
global_route -start_incremental
source $::env(ECO_EDITS)
global_connect

# Each new cell starts at the mean of its fan-in and fan-out pins: the drivers of its inputs and the loads
# of its outputs, where those are placed (cells of the database first, then new cells placed in an earlier
# round). Pin places count, since a macro's origin lies far from its pins. Detailed placement then
# legalises the cell.
set added {}
foreach inst [$block getInsts] {
  if {![dict exists $cells [$inst getName]] && [[$inst getMaster] getType] ne "CORE_SPACER"} {
    lappend added $inst
  }
}
set placed {}
for {set round 0} {$round < 20 && [dict size $placed] < [llength $added]} {incr round} {
  set progress 0
  foreach inst $added {
    if {[dict exists $placed [$inst getName]]} {
      continue
    }
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      set output [$iterm isOutputSignal]
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        set name [$neighbour getName]
        if {$neighbour eq $inst || [$other isOutputSignal] == $output
            || (![dict exists $cells $name] && ![dict exists $placed $name])} {
          continue
        }
        lassign [$other getAvgXY] found x y
        if {!$found} {
          lassign [$neighbour getLocation] x y
        }
        lappend xs $x
        lappend ys $y
      }
      foreach bterm [$net getBTerms] {
        if {([$bterm getIoType] eq "OUTPUT") != $output} {
          continue
        }
        set box [$bterm getBBox]
        lappend xs [$box xMin]
        lappend ys [$box yMin]
      }
    }
    if {![llength $xs]} {
      continue
    }
    $inst setLocation [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
      [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    $inst setPlacementStatus PLACED
    dict set placed [$inst getName] 1
    incr progress
  }
  if {!$progress} {
    break
  }
}
set stranded {}
foreach inst $added {
  if {![dict exists $placed [$inst getName]]} {
    lappend stranded [$inst getName]
  }
}
if {[llength $stranded]} {
  utl::error FLW 702 "new cells that connect to no placed cell: $stranded"
}

# The new logic is sized and buffered on placement parasitics with every base cell and net held, so that
# the repair touches only what the ECO added. The copied gates keep the resynthesised netlist's sizes,
# which drove the write data of two macros and U1 from an AND3x1 and missed setup at SS by 46 ps
# (run slice-eco-1).
estimate_parasitics -placement
set held {}
foreach inst [$block getInsts] {
  if {[dict exists $cells [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}
foreach net [$block getNets] {
  if {[dict exists $pins_before [$net getName]] && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held $net
  }
}
set_dont_use $::env(DONT_USE_CELLS)
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -verbose
foreach object $held {
  $object setDoNotTouch 0
}
set added {}
foreach inst [$block getInsts] {
  if {![dict exists $cells [$inst getName]] && [[$inst getMaster] getType] ne "CORE_SPACER"} {
    lappend added $inst
    if {[$inst getPlacementStatus] ne "PLACED"} {
      utl::error FLW 712 "[$inst getName] is not placed after the repair"
    }
  }
}

# legalise the new cells only
set targets {}
foreach inst $added {
  dict set targets [$inst getName] [$inst getLocation]
}
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set moved 0
foreach inst $locked {
  if {[$inst getLocation] ne [lindex [dict get $cells [$inst getName]] 1]} {
    incr moved
  }
}
if {$moved} {
  utl::error FLW 703 "$moved cells of the database moved in legalisation"
}
set displacement 0
foreach inst $added {
  lassign [dict get $targets [$inst getName]] x y
  lassign [$inst getLocation] placed_x placed_y
  set displacement [expr {max($displacement, abs($placed_x - $x) + abs($placed_y - $y))}]
}
utl::info FLW 711 [format "%d new cells legalised, at most %.2f um from their start" [llength $added] \
  [expr {double($displacement) / [$block getDbUnitsPerMicron]}]]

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
utl::info FLW 704 "$changed nets to reroute"
global_route -end_incremental

# An ECO's detailed route can stop with DRT-1231 on a pin of a net that was not touched. That net's
# wires are destroyed too and the route is run again.
set arguments [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1]
set violations -1
for {set attempt 1} {$attempt <= 3 && $violations < 0} {incr attempt} {
  if {![catch {tee -variable log [list detailed_route {*}$arguments]} message]} {
    set violations [drt::detailed_route_num_drvs]
    break
  }
  set stopped [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $log]
  if {![llength $stopped]} {
    error $message
  }
  foreach {line pin} $stopped {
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
    utl::info FLW 705 "[$net getName] routed afresh for $pin"
  }
}
if {$violations < 0} {
  utl::error FLW 706 "detailed route still stops with DRT-1231 after three attempts"
}
if {$violations == 0 && [check_antennas]} {
  repair_antennas
  detailed_route {*}$arguments
  set violations [drt::detailed_route_num_drvs]
}
utl::info FLW 707 "router violations: $violations"
if {$violations > 0} {
  utl::error FLW 708 "$violations router violations, listed in $::env(REPORTS_DIR)/eco_route_drc.rpt"
}
set antennas [check_antennas]
if {$antennas > 0} {
  utl::error FLW 709 "$antennas nets break the antenna rules after the ECO"
}

filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# added, removed and moved cells against the start
set names {}
set added_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} {
    continue
  }
  dict set names [$inst getName] 1
  if {![dict exists $cells [$inst getName]]} {
    incr added_cells
  }
}
set removed_cells 0
foreach name [dict keys $cells] {
  if {![dict exists $names $name]} {
    incr removed_cells
  }
}
utl::info FLW 710 "cells added $added_cells, removed $removed_cells, moved $moved"

write_db $::env(ECO_OUT)
write_sdc -no_timestamp [file rootname $::env(ECO_OUT)].sdc
