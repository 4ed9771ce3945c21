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

# the scan stitcher names its port buffers and their nets after the port bit (scan_out[0]_buffer), and
# sign-off then finds those nets without parasitics: the bit index goes to the end of the name
set renamed 0
foreach object [concat [$block getInsts] [$block getNets]] {
  if {[regexp {^(\w+)\[(\d+)\]_(buffer|port)$} [$object getName] -> base index kind]} {
    $object rename ${base}_${kind}_$index
    incr renamed
  }
}
utl::info FLW 510 "$renamed scan port buffers and nets renamed"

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
  puts "$stage: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations"
  report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end -digits 1
  report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end -digits 1
}

# a level's own settings for the repair session
if {[env_var_exists_and_non_empty ECO_SETUP_TCL]} {
  source $::env(ECO_SETUP_TCL)
}

report_slack "before repair"


# register clock leaves whose sinks see more than this slew at the slow corner, in ps: sign-off holds the
# slew at register clock pins to 60 ps at TT. Nets inside the tree, which drive only buffers, are left as
# they are: cutting them in the formatter moved so many arrivals that 688 hold buffers followed (run
# formatter-eco-2).
set clock_slew_limit 55
proc slow_clock_leaves {block limit} {
  set leaves {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" && ![string match clknet* [$net getName]]} {
      continue
    }
    set driver ""
    set sinks {}
    set registers 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } else {
        lappend sinks $iterm
        if {[string match *DF* [[[$iterm getInst] getMaster] getName]]} {
          incr registers
        }
      }
    }
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]] || [llength $sinks] < 4
        || !$registers} {
      continue
    }
    set worst 0
    foreach iterm $sinks {
      set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      if {[llength $pin]} {
        set worst [expr {max($worst, [get_property $pin slew_max])}]
      }
    }
    if {$worst > $limit} {
      lappend leaves [list $net $driver $sinks $worst]
    }
  }
  return $leaves
}

set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin $::env(ECO_HOLD_MARGIN)
set stem [file rootname $::env(ECO_OUT)]
file mkdir [file dirname $::env(ECO_OUT)]
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
utl::info FLW 511 "$electrical slew and capacitance violations"
proc lib_cell {name} {
  lindex [get_lib_cells -quiet */$name] 0
}
set leaves [slow_clock_leaves $block $clock_slew_limit]
utl::info FLW 512 "[llength $leaves] clock leaves over $clock_slew_limit ps of slew"

# Macro clocks fed by arrival (flow/clock_attach.tcl, MACRO_CLOCK_OFFSET) are placed on placement
# parasitics; routed, they moved by -17 to +9 ps at SS, and one of the formatter's came to -36.5 ps of the
# register mean, outside the plan's window of -30 to +30 ps (this release's trial build). Here, on the
# parasitics that sign-off extracted, each pair (macro_clock_feed_N, macro_clock_buffer_N) takes the sizes
# that bring its macro's clock nearest the offset at both corners, where that gains over 2 ps and the
# macro is far off (below); the feed drives the long wire, so its size sets most of
# the delay. A size whose slew at the pair's pins passes the clock slew limit above is not taken.
# Only a macro more than 20 ps off the target (outside -25 to +15 ps with the formatter's -5) is sized:
# that keeps 5 ps of the window for the rest of the route. Sizing every macro more than 5 ps off moved six
# of eleven, and the hold repair at their data pins then took 236 hold cells where it had taken 130 (this
# release's trial of the step on the trial build's formatter), against a routed utilization already at 60.9%.
set macro_resize {}
if {[env_var_exists_and_non_empty MACRO_CLOCK_OFFSET]} {
  set macro_target [expr {$::env(MACRO_CLOCK_OFFSET) * 1e-12}]
  set macro_tolerance 20e-12
  lassign [::clock_arrival::measure clk] macro_clock register_pins macro_means
  if {![dict size $macro_means]} {
    utl::error FLW 525 "no register clock arrival to place the macro clocks against"
  }
  set feed_sizes {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f}
  set attach_sizes {BUFx4 BUFx4f BUFx6f BUFx8 BUFx10 BUFx12f}
  # a macro pin's miss from the target: the worst over the corners
  proc macro_miss {pins clock means target} {
    # arrivals are read from the timing graph, which a query brings up to date after a resize
    sta::worst_slack_cmd max
    set miss 0.0
    foreach pin $pins {
      set arrivals [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] $clock]
      dict for {corner mean} $means {
        set miss [expr {max($miss, abs([dict get $arrivals $corner] - $mean - $target))}]
      }
    }
    return $miss
  }
  proc worst_slew {pins} {
    tcl::mathfunc::max {*}[lmap pin $pins {get_property $pin slew_max}]
  }
  set pairs 0
  foreach inst [$block getInsts] {
    if {![regexp {^macro_clock_buffer_(\d+)$} [$inst getName] -> index]} {
      continue
    }
    set feed [$block findInst macro_clock_feed_$index]
    if {$feed eq "NULL"} {
      utl::error FLW 526 "macro_clock_buffer_$index has no feed buffer macro_clock_feed_$index"
    }
    incr pairs
    set net [[$inst findITerm Y] getNet]
    set pins {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      }
    }
    set watched [concat $pins [get_pins [$inst getName]/A]]
    set feed_cell [get_cells [$feed getName]]
    set attach_cell [get_cells [$inst getName]]
    set feed_master [[$feed getMaster] getName]
    set attach_master [[$inst getMaster] getName]
    set before [macro_miss $pins $macro_clock $macro_means $macro_target]
    utl::info FLW 529 "macro_clock_buffer_$index: [format %.1f [expr {$before * 1e12}]] ps off [format %.1f [expr {$macro_target * 1e12}]], slew [format %.1f [worst_slew $watched]] ps"
    if {$before <= $macro_tolerance} {
      continue
    }
    set best [list $feed_master $attach_master $before]
    foreach feed_size $feed_sizes {
      replace_cell $feed_cell [lib_cell ${feed_size}_ASAP7_75t_L]
      foreach attach_size $attach_sizes {
        replace_cell $attach_cell [lib_cell ${attach_size}_ASAP7_75t_L]
        set miss [macro_miss $pins $macro_clock $macro_means $macro_target]
        if {[info exists ::env(ECO_DEBUG)]} {
          puts "  $feed_size $attach_size [format %.1f [expr {$miss * 1e12}]] slew [format %.1f [worst_slew $watched]]"
        }
        if {$miss < [lindex $best 2] - 2e-12 && [worst_slew $watched] <= $clock_slew_limit} {
          set best [list ${feed_size}_ASAP7_75t_L ${attach_size}_ASAP7_75t_L $miss]
        }
      }
    }
    replace_cell $feed_cell [lib_cell $feed_master]
    replace_cell $attach_cell [lib_cell $attach_master]
    lassign $best new_feed new_attach miss
    if {$new_feed ne $feed_master || $new_attach ne $attach_master} {
      lappend macro_resize [$feed getName] $new_feed [$inst getName] $new_attach
      utl::info FLW 527 "macro_clock_feed_$index $feed_master -> $new_feed, macro_clock_buffer_$index $attach_master -> $new_attach: [format %.1f [expr {$before * 1e12}]] -> [format %.1f [expr {$miss * 1e12}]] ps off [format %.1f [expr {$macro_target * 1e12}]]"
    }
  }
  utl::info FLW 528 "[expr {[llength $macro_resize] / 4}] of $pairs macro clock feeds resized"
}

if {[sta::worst_slack -max] >= $setup_margin && [sta::worst_slack -min] >= $hold_margin && $electrical == 0
    && ![llength $leaves] && ![llength $macro_resize]} {
  utl::info FLW 502 "setup and hold are met with their margins, the database is written unchanged but for names"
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

# Drivers of long routed nets. repair_design judges slew on the global router's estimate, which read the
# nets from the channels beside the slices, routed over them for about 106 um, under the limit, while on
# the extracted parasitics their far ends reached 358.9 ps at SS against 320 (run top-signoff-3); a wider
# driver is what serves there, since no buffer can stand over a partition. A level's setup hook asks for
# this step by setting ::eco_upsize_limit and ::eco_upsize_margin: each driver whose loads see more than
# the limit less the margin, on the parasitics read above, is tried at each larger buffer or inverter of
# its kind with the net's extracted wire, and takes the first that brings its loads under that, or the
# largest. The choice is made here and applied once the global router follows the changes.
set upsize {}
if {[info exists ::eco_upsize_limit]} {
  set target [expr {$::eco_upsize_limit * (1.0 - $::eco_upsize_margin)}]
  set_max_transition $target [current_design]
  tee -variable report [list report_check_types -max_slew -violators -digits 3]
  set_max_transition $::eco_upsize_limit [current_design]
  set drivers {}
  set unread 0
  foreach line [split $report \n] {
    if {![regexp {^(\S+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+) \(VIOLATED\)} $line -> name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {[llength $pin]} {
      set net [get_nets -of_objects $pin]
    } elseif {[set port [$block findBTerm $name]] ne "NULL"} {
      set net [get_nets [[$port getNet] getName]]
    } else {
      incr unread
      continue
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {![llength $driver]} {
      set driver [get_ports -quiet -of_objects $net -filter "direction == input"]
    }
    if {[llength $driver] == 1 && [lsearch -exact $drivers [get_full_name $driver]] < 0} {
      lappend drivers [get_full_name $driver]
    }
  }
  if {$unread} {
    utl::error FLW 517 "$unread pins of the slew report not found in the design"
  }
  foreach name $drivers {
    set driver [get_pins -quiet $name]
    if {![llength $driver]} {
      utl::warn FLW 521 "$name drives loads over [format %.0f $target] ps and is no cell's pin"
      continue
    }
    set cell [get_cells -of_objects $driver]
    set master [get_property $cell ref_name]
    if {![regexp {^(BUF|INV)x\d+\w*_ASAP7_75t_(\w+)$} $master -> kind vt]} {
      utl::warn FLW 518 "$name drives loads over [format %.0f $target] ps from $master, which is no buffer or inverter"
      continue
    }
    set sizes [expr {$kind eq "BUF" ? {BUFx4f BUFx6f BUFx12f} : {INVx4 INVx6 INVx8 INVx11 INVx13}}]
    set net [get_nets -of_objects $driver]
    set loads [concat [get_pins -of_objects $net -filter "direction == input"] \
      [get_ports -quiet -of_objects $net -filter "direction == output"]]
    set before [tcl::mathfunc::max {*}[lmap load $loads {get_property $load slew_max}]]
    set area [get_property [lib_cell $master] area]
    set chosen ""
    foreach size $sizes {
      set candidate [lib_cell ${size}_ASAP7_75t_$vt]
      if {![llength $candidate] || [get_property $candidate area] <= $area} {
        continue
      }
      replace_cell $cell $candidate
      set chosen [get_property $candidate name]
      set after [tcl::mathfunc::max {*}[lmap load $loads {get_property $load slew_max}]]
      if {$after <= $target} {
        break
      }
    }
    replace_cell $cell [lib_cell $master]
    if {$chosen ne ""} {
      lappend upsize [get_full_name $cell] $chosen
      utl::info FLW 519 "[get_full_name $cell] $master -> $chosen: loads [format %.1f $before] -> [format %.1f $after] ps"
    }
  }
  utl::info FLW 520 "[expr {[llength $upsize] / 2}] drivers to upsize for loads over [format %.0f $target] ps"
}
# The global router's layer settings live in the session, not in the database. Without the platform's
# (clock nets from M4, 0.25 adjustment), nets that the repair routed afresh took their clock wires on M2
# beside the rails: 198 of the top's 208 router violations (run top-route-14), and in this release's first
# build 361 at the slice, where 40 nets were rerouted and the gated trees' clock nets met the rails on M1
# and M2. Every level's repair session reads them.
source $::env(FASTROUTE_TCL)
global_route -start_incremental
foreach {name master} $upsize {
  replace_cell [get_cells $name] [lib_cell $master]
}
foreach {feed feed_master buffer buffer_master} $macro_resize {
  replace_cell [get_cells $feed] [lib_cell $feed_master]
  replace_cell [get_cells $buffer] [lib_cell $buffer_master]
}

# A leaf whose sinks lie along a port edge can span 60 um, and its slew then breaks the clock limit. Its
# sinks are cut into groups of about 20 um along the longer side, and each group away from the driver gets
# a buffer of the driver's kind, placed at its middle and fed from the driver's own input, so that every
# sink keeps its depth in the tree.
set dbu [$block getDbUnitsPerMicron]
set split 0
foreach leaf $leaves {
  lassign $leaf net driver sinks worst
  set xs {}
  set ys {}
  foreach iterm $sinks {
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 1 : 2}]
  set groups [expr {max(2, int(ceil(max($width, $height) / (20.0 * $dbu))))}]
  set placed {}
  foreach iterm $sinks {
    lappend placed [list $iterm {*}[lrange [$iterm getAvgXY] 1 2]]
  }
  set placed [lsort -integer -index $axis $placed]
  set size [expr {int(ceil(double([llength $placed]) / $groups))}]
  lassign [[$driver getInst] getLocation] driver_x driver_y
  set driver_at [expr {$axis == 1 ? $driver_x : $driver_y}]
  set chunks {}
  for {set first 0} {$first < [llength $placed]} {incr first $size} {
    lappend chunks [lrange $placed $first [expr {$first + $size - 1}]]
  }
  set nearest 0
  set best ""
  foreach chunk $chunks index [lsearch -all $chunks *] {
    set middle [expr {([lindex $chunk 0 $axis] + [lindex $chunk end $axis]) / 2}]
    if {$best eq "" || abs($middle - $driver_at) < $best} {
      set best [expr {abs($middle - $driver_at)}]
      set nearest $index
    }
  }
  set input [[[$driver getInst] findITerm A] getNet]
  foreach chunk $chunks index [lsearch -all $chunks *] {
    if {$index == $nearest} {
      continue
    }
    incr split
    # names free in this database: a second round finds the first round's buffers
    set serial $split
    while {[$block findInst clock_split_buffer_$serial] ne "NULL" || [$block findNet clock_split_$serial] ne "NULL"} {
      incr serial
    }
    set buffer [odb::dbInst_create $block [[$driver getInst] getMaster] clock_split_buffer_$serial]
    set branch [odb::dbNet_create $block clock_split_$serial]
    $branch setSigType CLOCK
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $branch
    set sum_x 0
    set sum_y 0
    foreach entry $chunk {
      lassign $entry iterm x y
      $iterm disconnect
      $iterm connect $branch
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    $buffer setLocation [expr {$sum_x / [llength $chunk]}] [expr {$sum_y / [llength $chunk]}]
    $buffer setPlacementStatus PLACED
  }
  utl::info FLW 513 "[$net getName] ([format %.0f $worst] ps) cut into [llength $chunks] groups"
}
utl::info FLW 514 "$split clock buffers added"
# the HB delay cells serve the hold repair only: as repeaters on long wires they took 127 ps at 243 ps of
# slew and broke the slew and capacitance limits (run formatter-signoff-2)
set delay_cells [get_lib_cells -quiet HB*_ASAP7*]
if {![llength $delay_cells]} {
  utl::error FLW 515 "no HB delay cells in the libraries"
}
set_dont_use $delay_cells
repair_design -slew_margin 10 -cap_margin 10
unset_dont_use $delay_cells
repair_timing -hold -setup_margin $setup_margin -hold_margin $hold_margin -verbose
set_dont_use $delay_cells
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose
unset_dont_use $delay_cells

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

# The tree's non-default rule (double spacing) is taken off the clock nets ahead of the ECO's detailed
# route. Routing around the old wires, the router judged the rule at the pins of the gated trees' root
# buffers and clock gates (BUFx12f and ICGx1, on M1 beside the rails): the slice's repair of 40 nets
# kept 361 clock-to-rail spacing violations, none of which the first route had (this release's first
# build). The kit's rules, which sign-off's DRC judges, are the router's own without the rule.
set ndr_nets 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr ndr_nets
  }
}
utl::info FLW 524 "non-default rule taken off $ndr_nets clock nets for the ECO route"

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

# Violations that the router keeps are cleared by routing every signal net afresh from its guides.
set violations [route_changes $block]
if {$violations > 0} {
  set destroyed 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  utl::info FLW 516 "$violations router violations: $destroyed nets routed afresh from their guides"
  set violations [route_changes $block]
}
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
