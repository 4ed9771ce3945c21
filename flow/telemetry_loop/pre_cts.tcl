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
set sinks {south {} north {}}
foreach iterm [$clk_net getITerms] {
  if {[$iterm isOutputSignal]} {
    continue
  }
  set group [expr {[::clock_balance::is_south [$iterm getInst]] ? "south" : "north"}]
  dict lappend sinks $group $iterm
}
foreach group {south north} {
  set loads [dict get $sinks $group]
  if {![llength $loads]} {
    utl::error FLW 414 "no $group registers on clk"
  }
  set sum_x 0
  set sum_y 0
  foreach iterm $loads {
    lassign [[$iterm getInst] getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L] top_clock_$group]
  $buffer setLocation [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}]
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
