# The top's tree is built for its own registers only. The partitions' clock pins leave the clk net first:
# the tree builder would balance each of them against its view's clock insertion delay with chains of delay
# buffers in front of the top's registers, and in the first pass those chains left 113.6 ps of skew between
# the top's registers at SS and 1,051 hold buffers (run top-route-4). post_cts.tcl joins the partitions
# again through the trunk up the channel between slices 1 and 2.
source [file join [file dirname [info script]] .. clock_detach.tcl]

set block [ord::get_db_block]
set ::partition_clock_pins {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [string match fake* [$master getName]]} {
    continue
  }
  set iterm [$inst findITerm clk]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    utl::error FLW 410 "partition [$inst getName] has no connected clk pin"
  }
  set net [$iterm getNet]
  if {[$net getName] ne "clk"} {
    utl::error FLW 411 "partition [$inst getName] is clocked by [$net getName], not by the clk port"
  }
  lappend ::partition_clock_pins [$inst getName]
  $iterm disconnect
}
if {[llength $::partition_clock_pins] != 5} {
  utl::error FLW 412 "expected 5 partition clock pins, found [llength $::partition_clock_pins]"
}
utl::info FLW 413 "partition clock pins detached: $::partition_clock_pins"

# The top's registers stand in two places: the builder strip below the slices, beside the clk pin, and the
# north-west corner with the channel between slices 0 and 1. One tree over both ran its wires round the
# slices and spread its registers over 270 ps at SS on global-route parasitics (run top-route-5). Each
# group gets a driver of its own at its registers' centre, and the tree builder a tree for each; the
# trunk feeds the north driver and post_cts.tcl balances the two with the partitions.
source [file join [file dirname [info script]] clock_balance.tcl]
set clk_net [$block findNet clk]
set loads {}
foreach iterm [$clk_net getITerms] {
  if {![$iterm isOutputSignal]} {
    lappend loads $iterm
  }
}

# Each register joins the nearer of the two groups' centres. The channel between slices 0 and 1 reaches
# down to the builder strip, and by height alone builder 0's registers at its mouth joined the north group,
# on a leaf 120 um from its driver with 131.7 ps of clock slew (run top-signoff-2). The groups start from
# the slices' lower edge and are refined until no register changes side.
proc group_centre {loads} {
  set sum_x 0
  set sum_y 0
  foreach iterm $loads {
    lassign [[$iterm getInst] getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  return [list [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}]]
}

set side {}
foreach iterm $loads {
  dict set side $iterm [expr {[::clock_balance::is_south [$iterm getInst]] ? "south" : "north"}]
}
for {set round 1} {$round <= 20} {incr round} {
  set sinks {south {} north {}}
  dict for {iterm group} $side {
    dict lappend sinks $group $iterm
  }
  set centres {}
  foreach group {south north} {
    if {![llength [dict get $sinks $group]]} {
      utl::error FLW 414 "no $group registers on clk"
    }
    dict set centres $group [group_centre [dict get $sinks $group]]
  }
  set moved 0
  foreach iterm $loads {
    lassign [[$iterm getInst] getLocation] x y
    set best ""
    foreach group {south north} {
      lassign [dict get $centres $group] centre_x centre_y
      set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
      if {$best eq "" || $distance < $best} {
        set best $distance
        set nearest $group
      }
    }
    if {[dict get $side $iterm] ne $nearest} {
      dict set side $iterm $nearest
      incr moved
    }
  }
  utl::info FLW 416 "clock grouping round $round: $moved registers change group"
  if {!$moved} {
    break
  }
}
if {$moved} {
  utl::error FLW 417 "clock groups still change after $round rounds"
}
foreach group {south north} {
  set loads [dict get $sinks $group]
  lassign [dict get $centres $group] centre_x centre_y
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L] top_clock_$group]
  $buffer setLocation $centre_x $centre_y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $clk_net
  set net [odb::dbNet_create $block top_clock_${group}_clk]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  utl::info FLW 415 "[llength $loads] $group clock sinks behind top_clock_$group"
}
detailed_placement
