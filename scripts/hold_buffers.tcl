# hold buffers of a routed level: for each one the worst hold path through it, with the endpoint, the clock
# arrivals at both ends and the hold cells on that path, and the chain of hold cells that it belongs to.
# One corner in the session, as sign-off times it.
foreach name {HOLD_DATABASE HOLD_SPEF HOLD_SDC HOLD_LIBS HOLD_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}
foreach path [list $::env(HOLD_DATABASE) $::env(HOLD_SPEF) $::env(HOLD_SDC) {*}$::env(HOLD_LIBS)] {
  if {![file isfile $path]} {
    error "no file $path"
  }
}
set out [open $::env(HOLD_OUT) w]

# timing
suppress_message STA 1212
foreach library $::env(HOLD_LIBS) {
  read_liberty $library
}
read_db $::env(HOLD_DATABASE)
read_spef $::env(HOLD_SPEF)
set ::clock_tree_built 1
read_sdc $::env(HOLD_SDC)
set block [ord::get_db_block]
puts $out "level\t[$block getName]"

# every cell with signal pins needs its timing view
set masters {}
foreach inst [$block getInsts] {
  dict set masters [[$inst getMaster] getName] [$inst getMaster]
}
dict for {name master} $masters {
  set signals 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signals
    }
  }
  if {$signals && ![llength [get_lib_cells -quiet */$name]]} {
    error "no Liberty cell for $name"
  }
}

# every driver with a load needs parasitics; the tree's dummy loads drive nothing
set unannotated [with_output_to_variable report {report_parasitic_annotation -report_unannotated}]
set missing 0
foreach line [split $report \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {[llength $pin]} {
    set net [[sta::sta_to_db_pin $pin] getNet]
  } else {
    set port [get_ports -quiet $name]
    if {![llength $port]} {
      error "unparsed line in the annotation report: $line"
    }
    set net [[sta::sta_to_db_port $port] getNet]
  }
  if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr missing
    puts "no parasitics on the net of $name"
  }
}
if {$missing} {
  error "$missing driven nets have no parasitics"
}
puts $out "worst_hold_ps\t[format %.2f [sta::worst_slack -min]]"

# hold cells, as the repair names them
set hold {}
foreach inst [$block getInsts] {
  if {[regexp {^hold[0-9]+$} [$inst getName]]} {
    dict set hold [$inst getName] $inst
  }
}
if {![dict size $hold]} {
  error "no hold cell (hold<N>) in [$block getName]"
}

# chains: hold cells driven by another hold cell, grouped from the cell at the head
proc signal_pins {inst direction} {
  set found {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} || [$iterm getIoType] ne $direction} {
      continue
    }
    lappend found $iterm
  }
  return $found
}

proc pin_name {inst direction} {
  return [$inst getName]/[[[lindex [signal_pins $inst $direction] 0] getMTerm] getName]
}

set parent {}
set children {}
dict for {name inst} $hold {
  set input [lindex [signal_pins $inst INPUT] 0]
  set output [lindex [signal_pins $inst OUTPUT] 0]
  if {$input eq "" || $output eq "" || [$input getNet] eq "NULL" || [$output getNet] eq "NULL"} {
    error "$name is not connected"
  }
  foreach iterm [[$input getNet] getITerms] {
    if {[$iterm isOutputSignal] && [dict exists $hold [[$iterm getInst] getName]]} {
      dict set parent $name [[$iterm getInst] getName]
    }
  }
  dict set children $name {}
  foreach iterm [[$output getNet] getITerms] {
    set load [[$iterm getInst] getName]
    if {[$iterm isInputSignal] && [dict exists $hold $load]} {
      dict lappend children $name $load
    }
  }
}
set head {}
set position {}
dict for {name inst} $hold {
  set cell $name
  set depth 1
  while {[dict exists $parent $cell]} {
    set cell [dict get $parent $cell]
    incr depth
    if {$depth > [dict size $hold]} {
      error "hold cells in a loop at $name"
    }
  }
  dict set head $name $cell
  dict set position $name $depth
}
set length {}
set members {}
dict for {name top} $head {
  dict lappend members $top $name
  set depth [dict get $position $name]
  if {![dict exists $length $top] || [dict get $length $top] < $depth} {
    dict set length $top $depth
  }
}

# early arrival of the rising clock at a clock pin, from the helper that the constraints source
proc early_clock {pin} {
  set best ""
  dict for {key time} [::clock_arrival::edges [lindex [$pin vertices] 0] rise min] {
    if {$best eq "" || $time < $best} {
      set best $time
    }
  }
  return $best
}

proc late_clock {pin} {
  set best ""
  dict for {key time} [::clock_arrival::edges [lindex [$pin vertices] 0] rise max] {
    if {$best eq "" || $time > $best} {
      set best $time
    }
  }
  return $best
}

proc endpoint_class {pin} {
  if {[$pin is_top_level_port]} {
    return [list output_port [get_full_name $pin]]
  }
  set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
  set port [get_property $pin lib_pin_name]
  regsub {\[[0-9]+\]$} $port {} port
  if {[$master isBlock]} {
    # a hardened partition at the top, or a memory inside a partition
    if {[string match fake* [$master getName]]} {
      return [list macro_input $port]
    }
    return [list partition_input [$master getName]/$port]
  }
  if {[string match ICG* [$master getName]]} {
    return [list clock_gate_enable $port]
  }
  if {[string match *DFF* [$master getName]] || [string match SDF* [$master getName]]} {
    return [list register_data $port]
  }
  return [list other [$master getName]/$port]
}

proc start_kind {pin clock_pin} {
  if {[$pin is_top_level_port]} {
    return input_port
  }
  if {$clock_pin eq ""} {
    return other
  }
  set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
  if {[$master isBlock]} {
    return [expr {[string match fake* [$master getName]] ? "macro" : "partition"}]
  }
  return register
}

# the worst hold path through each hold cell
puts $out [join {cell master chain_head chain_length position on_path hold_delay_ps endpoint class port start start_kind
  launch_ps capture_ps skew_ps crpr_ps slack_ps} \t]
set unconstrained 0
dict for {name inst} $hold {
  set output [get_pins [pin_name $inst OUTPUT]]
  set ends [find_timing_paths -path_delay min -through $output -group_path_count 1 -endpoint_path_count 1]
  if {![llength $ends]} {
    incr unconstrained
    puts $out [join [list $name [[$inst getMaster] getName] [dict get $head $name] \
      [dict get $length [dict get $head $name]] [dict get $position $name] - - - unconstrained - - - - - - - -] \t]
    continue
  }
  set end [lindex $ends 0]
  set path [$end path]
  set endpoint [get_property $end endpoint]
  lassign [endpoint_class $endpoint] class port

  # launch: the clock pin ahead of the start pin, or the port itself
  set pins [$path pins]
  set start [[$path start_path] pin]
  set index [lsearch -exact $pins $start]
  set clock_pin ""
  if {$index >= 0 && $index + 1 < [llength $pins]} {
    set next [lindex $pins [expr {$index + 1}]]
    if {[sta::is_clock $next]} {
      set clock_pin $next
    }
  }
  if {$clock_pin ne ""} {
    set launch [early_clock $clock_pin]
  } else {
    set launch [[$path start_path] arrival]
  }
  set target [$end target_clk_path]
  set capture [$target arrival]

  # pessimism removed at the last pin that the launch and capture clock paths share
  set crpr 0.0
  if {$clock_pin ne ""} {
    set launch_tree [lreverse [lrange $pins [expr {$index + 1}] end]]
    set capture_tree [lreverse [$target pins]]
    set common ""
    foreach a $launch_tree b $capture_tree {
      if {$a eq "" || $b eq "" || $a ne $b} {
        break
      }
      set common $a
    }
    if {$common ne ""} {
      set crpr [expr {[late_clock $common] - [early_clock $common]}]
    }
  }

  # hold cells on the path and the delay through them, from the path's own arrivals (ps)
  set arrivals {}
  foreach point [get_property $end points] {
    dict set arrivals [get_full_name [get_property $point pin]] [get_property $point arrival]
  }
  set cells {}
  foreach pin $pins {
    if {![$pin is_top_level_port] && [dict exists $hold [get_full_name [$pin instance]]]} {
      dict set cells [get_full_name [$pin instance]] 1
    }
  }
  set on_path [dict size $cells]
  set hold_delay 0.0
  foreach cell [dict keys $cells] {
    set a [pin_name [dict get $hold $cell] INPUT]
    set y [pin_name [dict get $hold $cell] OUTPUT]
    if {![dict exists $arrivals $a] || ![dict exists $arrivals $y]} {
      error "no arrival at $a or $y on the path to [get_full_name $endpoint]"
    }
    set hold_delay [expr {$hold_delay + [dict get $arrivals $y] - [dict get $arrivals $a]}]
  }

  puts $out [join [list $name [[$inst getMaster] getName] [dict get $head $name] \
    [dict get $length [dict get $head $name]] [dict get $position $name] $on_path [format %.2f $hold_delay] \
    [get_full_name $endpoint] $class $port [get_full_name $start] [start_kind $start $clock_pin] \
    [format %.2f [expr {$launch * 1e12}]] [format %.2f [expr {$capture * 1e12}]] \
    [format %.2f [expr {($capture - $launch) * 1e12}]] [format %.2f [expr {$crpr * 1e12}]] \
    [format %.2f [expr {[$end slack] * 1e12}]]] \t]
}
puts $out "end\t[dict size $hold]\t$unconstrained"
close $out
