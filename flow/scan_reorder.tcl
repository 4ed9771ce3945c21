# Scan chains ordered again once the clock tree is built, before its timing repair. The stitch after global
# placement (flow/scan_stitch.tcl) orders flops by location before any tree exists, so neighbours on a chain
# often hang on different leaves, and a shift path between two leaves meets the derate over all of the clock
# path that launch and capture do not share: 3,158 of the slice's hold endpoints were scan-data pins (run
# slice-signoff-4, runs/hold_buffers.rst). Here each domain's flops are taken in the order of a walk of the
# built tree: the flops of one leaf follow each other, and leaves follow their siblings under the same
# driver, so that almost every shift path shares the tree down to its leaf and gets the common-path credit.
# Chain count, lengths, scan ports and domains stay those of the stitch (SCAN_DOMAINS); only the order
# within the domain changes, and synchronizer stages stay away from both ends of a chain.
set block [ord::get_db_block]

# the driving instance of a net, or ""
proc reorder_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# the clock input net of a tree cell (buffer, inverter or clock gate), or NULL for any other cell
proc reorder_cell_input {inst} {
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    return [[$inst findITerm CLK] getNet]
  }
  if {[string match BUF* $master] || [string match INV* $master] || [string match HB* $master]} {
    return [[$inst findITerm A] getNet]
  }
  return "NULL"
}

proc reorder_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# nearest-neighbour order of ITEMS ({name x y payload} each) from the point FROM; ties go by name
proc reorder_nearest {items from} {
  set left [lsort -index 0 $items]
  set ordered {}
  lassign $from at_x at_y
  while {[llength $left]} {
    set best -1
    set best_distance 0
    set index 0
    foreach item $left {
      set distance [expr {abs([lindex $item 1] - $at_x) + abs([lindex $item 2] - $at_y)}]
      if {$best < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set item [lindex $left $best]
    lappend ordered $item
    set left [lreplace $left $best $best]
    set at_x [lindex $item 1]
    set at_y [lindex $item 2]
  }
  return $ordered
}

# the tree of one domain: for every clock net on the way from a flop to the root, its flops and its child
# nets; returns the root net's name
proc reorder_tree {flops} {
  upvar 1 tree_flops tree_flops tree_children tree_children tree_nets tree_nets
  set roots {}
  foreach inst $flops {
    set net [[$inst findITerm CLK] getNet]
    dict lappend tree_flops [$net getName] $inst
    dict set tree_nets [$net getName] $net
    for {set depth 0} {$depth < 64} {incr depth} {
      set driver [reorder_driver $net]
      if {$driver eq ""} {
        break
      }
      set upper [reorder_cell_input $driver]
      if {$upper eq "NULL"} {
        break
      }
      set known [dict exists $tree_nets [$upper getName]]
      dict set tree_nets [$upper getName] $upper
      if {![dict exists $tree_children [$upper getName]] ||
          [lsearch -exact [dict get $tree_children [$upper getName]] [$net getName]] < 0} {
        dict lappend tree_children [$upper getName] [$net getName]
      }
      set net $upper
    }
    dict set roots [$net getName] 1
  }
  return [dict keys $roots]
}

# the mean location of the flops under a net
proc reorder_subtree_centre {name} {
  upvar 1 tree_flops tree_flops tree_children tree_children centres centres
  if {[dict exists $centres $name]} {
    return [dict get $centres $name]
  }
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  if {[dict exists $tree_flops $name]} {
    foreach inst [dict get $tree_flops $name] {
      lassign [reorder_centre $inst] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
  }
  if {[dict exists $tree_children $name]} {
    foreach child [dict get $tree_children $name] {
      lassign [reorder_subtree_centre $child] x y weight
      set sum_x [expr {$sum_x + $x * $weight}]
      set sum_y [expr {$sum_y + $y * $weight}]
      incr count $weight
    }
  }
  set centre [list [expr {$sum_x / max(1, $count)}] [expr {$sum_y / max(1, $count)}] $count]
  dict set centres $name $centre
  return $centre
}

# walk the tree from NAME, starting near the point AT: the net's own flops first, nearest first, then its
# child nets, nearest subtree first. Appends to the caller's order and returns the point where it ended.
proc reorder_walk {name at} {
  upvar 1 tree_flops tree_flops tree_children tree_children centres centres order order
  if {[dict exists $tree_flops $name]} {
    set items {}
    foreach inst [dict get $tree_flops $name] {
      lappend items [list [$inst getName] {*}[reorder_centre $inst] $inst]
    }
    foreach item [reorder_nearest $items $at] {
      lappend order [lindex $item 3]
      set at [lrange $item 1 2]
    }
  }
  if {[dict exists $tree_children $name]} {
    set items {}
    foreach child [dict get $tree_children $name] {
      lappend items [list $child {*}[lrange [reorder_subtree_centre $child] 0 1] $child]
    }
    # a subtree is left for the next only once it is walked whole, so the next is chosen from where it ended
    while {[llength $items]} {
      set next [lindex [reorder_nearest $items $at] 0]
      set items [lsearch -all -inline -not -exact -index 0 $items [lindex $next 0]]
      set at [reorder_walk [lindex $next 3] $at]
    }
  }
  return $at
}

proc reorder_synchronizer {inst} {
  return [regexp {(^|[./])stage[12]([^0-9]|$)} [$inst getName]]
}

# synchronizer stages away from both ends of a chain, as the stitch keeps them
proc reorder_settle_ends {chain} {
  set inner {}
  set stages {}
  foreach inst $chain {
    if {[reorder_synchronizer $inst]} {
      lappend stages $inst
    } else {
      lappend inner $inst
    }
  }
  if {![llength $stages]} {
    return $chain
  }
  if {[llength $inner] < 2} {
    utl::error FLW 132 "chain of [llength $chain] flops cannot start and end outside a synchronizer"
  }
  return [concat [lrange $inner 0 0] $stages [lrange $inner 1 end]]
}

# the scan flop whose SI a net reaches, directly or through buffers that the repairs put on the way, with the
# net on its SI pin, or "". At the top a shift path runs along a functional net through the wire buffers
# that the placement's repair put on it: one reached the next SI through 7 of them (this release's trial
# build, where a limit of 4 buffers ended the traced chain at 765 of its 1,317 flops), so up to 16 are
# followed, and a traced chain must end at its scan-out port's buffer.
proc reorder_next {net depth} {
  set buffers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* $master]} {
      return [list $inst $net]
    }
    if {[string match BUF* $master] || [string match HB* $master]} {
      lappend buffers $inst
    }
  }
  if {$depth < 16} {
    foreach buffer $buffers {
      set found [reorder_next [[$buffer findITerm Y] getNet] [expr {$depth + 1}]]
      if {$found ne ""} {
        return $found
      }
    }
  }
  return ""
}

# whether NET reaches the input of BUFFER, directly or through up to 16 buffers
proc reorder_reaches {net buffer depth} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {$inst eq $buffer} {
      return 1
    }
    set master [[$inst getMaster] getName]
    if {$depth < 16 && ([string match BUF* $master] || [string match HB* $master])} {
      set out [[$inst findITerm Y] getNet]
      if {$out ne "NULL" && [reorder_reaches $out $buffer [expr {$depth + 1}]]} {
        return 1
      }
    }
  }
  return 0
}

# the flops of one chain, from its scan-in port along SI and QN to its scan-out port's buffer
proc reorder_chain {block scan_in scan_out} {
  set bterm [$block findBTerm $scan_in]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    utl::error FLW 130 "no net on scan port $scan_in"
  }
  set net [$bterm getNet]
  set members {}
  set head ""
  while {1} {
    lassign [reorder_next $net 0] next si_net
    if {$next eq ""} {
      break
    }
    # the chain's first SI keeps the net that the scan-in port's own buffer drives
    if {$head eq ""} {
      set head $si_net
    }
    lappend members $next
    if {[llength $members] > 100000} {
      utl::error FLW 131 "chain from $scan_in does not end"
    }
    set net [[$next findITerm QN] getNet]
  }
  set output [$block findBTerm $scan_out]
  if {[$output getNet] eq "NULL"} {
    utl::error FLW 133 "no net on scan port $scan_out"
  }
  set port_buffer [reorder_driver [$output getNet]]
  if {![llength $members] || $port_buffer eq "" || ![string match BUF* [[$port_buffer getMaster] getName]]} {
    utl::error FLW 133 "chain from $scan_in ([llength $members] flops) does not reach a buffer of $scan_out"
  }
  # the last flop's scan-out reaches the port buffer, directly or through buffers: else the trace stopped
  # inside the chain
  if {![reorder_reaches $net $port_buffer 0]} {
    utl::error FLW 138 "the chain traced from $scan_in ends after [llength $members] flops at [[lindex $members end] getName], whose scan-out does not reach $scan_out"
  }
  return [list $members $port_buffer $head]
}

set reordered 0
foreach {clock ports} $::env(SCAN_DOMAINS) {
  # the chains as stitched: their members, lengths and port buffers
  set flops {}
  set lengths {}
  set buffers {}
  set heads {}
  foreach pair $ports {
    lassign $pair scan_in scan_out
    lassign [reorder_chain $block $scan_in $scan_out] members port_buffer head
    lappend flops {*}$members
    lappend heads $head
    lappend lengths [llength $members]
    lappend buffers $port_buffer
  }

  set tree_flops {}
  set tree_children {}
  set tree_nets {}
  set centres {}
  set roots [reorder_tree $flops]
  if {[llength $roots] != 1} {
    utl::error FLW 134 "the scan flops of $clock hang on [llength $roots] clock roots: $roots"
  }
  # the walk starts at the first chain's scan-in port
  set start [[$block findBTerm [lindex $ports 0 0]] getBBox]
  set order {}
  reorder_walk [lindex $roots 0] [list [$start xMin] [$start yMin]]
  if {[llength $order] != [llength $flops]} {
    utl::error FLW 135 "the tree walk of $clock reached [llength $order] of [llength $flops] scan flops"
  }

  # disconnect every scan-data pin and port-buffer input, then stitch in the new order
  foreach inst $flops {
    [$inst findITerm SI] disconnect
  }
  set first 0
  set chain 0
  foreach pair $ports length $lengths port_buffer $buffers head $heads {
    lassign $pair scan_in scan_out
    set members [reorder_settle_ends [lrange $order $first [expr {$first + $length - 1}]]]
    incr first $length
    set net $head
    foreach inst $members {
      [$inst findITerm SI] connect $net
      set net [[$inst findITerm QN] getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block [$inst getName]_scan]
        [$inst findITerm QN] connect $net
      }
    }
    [$port_buffer findITerm A] disconnect
    [$port_buffer findITerm A] connect $net
    incr chain
  }

  # links whose two flops hang on the same leaf, as a figure of the order
  set shared 0
  set links 0
  foreach inst $order previous [concat [list ""] [lrange $order 0 end-1]] {
    if {$previous eq ""} {
      continue
    }
    incr links
    if {[[$inst findITerm CLK] getNet] eq [[$previous findITerm CLK] getNet]} {
      incr shared
    }
  }
  utl::info FLW 136 "scan chains on $clock ordered along the clock tree: [llength $order] flops in $chain chains,\
    $shared of $links links within one leaf"
  incr reordered [llength $order]
}

# buffers that only the old order used, and a flop's own scan-out net that no longer has a load
set removed 0
set changed 1
while {$changed} {
  set changed 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match BUF* $master] && ![string match HB* $master]} {
      continue
    }
    set out [[$inst findITerm Y] getNet]
    if {$out ne "NULL" && ([llength [$out getITerms]] > 1 || [llength [$out getBTerms]] || [$out getSigType] eq "CLOCK")} {
      continue
    }
    odb::dbInst_destroy $inst
    if {$out ne "NULL"} {
      odb::dbNet_destroy $out
    }
    incr removed
    set changed 1
  }
}
foreach net [$block getNets] {
  if {[string match *_scan [$net getName]] && [llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
    [lindex [$net getITerms] 0] disconnect
    odb::dbNet_destroy $net
  }
}
utl::info FLW 137 "$removed buffers of the old chain order removed"
