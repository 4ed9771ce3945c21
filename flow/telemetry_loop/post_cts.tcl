# The top's clock trunk, after the trees of its own registers are built (pre_cts.tcl took the partitions
# off and gave the builder strip and the north-west registers a driver each).
#
# A buffered trunk runs from the clk pin on the south edge up the channel between slices 1 and 2 to the
# channel below the formatter, and a branch of repeaters runs from there to each partition's clock pin,
# ending in a leaf driver beside the pin, and to the north registers' driver. The south registers' driver
# hangs on the clk pin. Each group (clock_balance.tcl) is then delayed, one buffer at a time, until at the
# slow corner the mean clock arrivals of all groups agree on placement parasitics; grt_balance.tcl does it
# again on global-route parasitics. Port budgets count from those means at every level, so the partitions'
# port budgets hold at the top.
set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# register leaves whose sinks see over 40 ps of slew at the slow corner on placement parasitics are cut
# into groups of about 15 um, as in the formatter (flow/report_formatter/post_cts.tcl), before the groups
# are balanced. Left to the repair ECO on the routed top, three such leaves (98, 94 and 69 ps routed; the
# south registers' leaf spans 121 um) were cut after the balance, and the port registers behind them came
# 59.5 ps after the mean at SS, over the 55.6 ps port skew limit (this release's trial build; 58.5 ps
# already on the routed top before the ECO, kit extraction). Cut here, five leaves took 20 buffers, and the
# routed top's port registers lay at most 46.4 ps (SS) and 38.0 ps (FF) from the mean, kit extraction.
source [file join [file dirname [info script]] .. clock_split.tcl]
split_clock_leaves 40 15
detailed_placement
estimate_parasitics -placement

# hook scripts run inside a procedure: what the procedures below share is global
set block [ord::get_db_block]
set ::trunk_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
# repeater pitch along the trunk and the branches, in um
set ::pitch 50.0

source [file join [file dirname [info script]] clock_balance.tcl]
::clock_balance::read_inner

proc um_of {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

proc place_buffer {name master x y} {
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  $inst setLocation [expr {int($x * $dbu)}] [expr {int($y * $dbu)}]
  $inst setPlacementStatus PLACED
  return $inst
}

# repeaters at every pitch along an L path (x first, then y) from (x0, y0) to (x1, y1), driven from net;
# returns the net at the far end
proc repeat_path {net prefix x0 y0 x1 y1} {
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set count [expr {int($length / $::pitch)}]
  for {set index 1} {$index <= $count} {incr index} {
    set along [expr {$index * $::pitch}]
    if {$along <= abs($x1 - $x0)} {
      set x [expr {$x0 + ($x1 > $x0 ? $along : -$along)}]
      set y $y0
    } else {
      set x $x1
      set y [expr {$y0 + ($y1 > $y0 ? 1 : -1) * ($along - abs($x1 - $x0))}]
    }
    set buffer [place_buffer ${prefix}_$index $::trunk_master $x $y]
    [$buffer findITerm A] connect $net
    set net [clock_net ${prefix}_${index}_clk]
    [$buffer findITerm Y] connect $net
  }
  return $net
}

# geometry: the clk pin, the trunk channel between slices 1 and 2 and the channel below the formatter
set port [$block findBTerm clk]
set port_net [$port getNet]
set box [$port getBBox]
set port_x [um_of [expr {([$box xMin] + [$box xMax]) / 2}]]
set port_y [um_of [expr {([$box yMin] + [$box yMax]) / 2}]]
set slice1 [[$block findInst u_slice1] getBBox]
set slice2 [[$block findInst u_slice2] getBBox]
set formatter [[$block findInst u_formatter] getBBox]
set trunk_x [um_of [expr {([$slice1 xMax] + [$slice2 xMin]) / 2}]]
set junction_y [um_of [expr {([$slice1 yMax] + [$formatter yMin]) / 2}]]

# the south registers' driver stays on the clk pin; the north registers' driver moves to a branch
set north_driver [$block findInst top_clock_north]
set south_driver [$block findInst top_clock_south]
if {$north_driver eq "NULL" || $south_driver eq "NULL"} {
  utl::error FLW 422 "the registers' drivers from pre_cts.tcl are missing"
}

# the trunk and the partitions' branches
set trunk_start [place_buffer partition_trunk_0 $::trunk_master $port_x [expr {$port_y + 2.0}]]
[$trunk_start findITerm A] connect $port_net
set trunk_net [clock_net partition_trunk_0_clk]
[$trunk_start findITerm Y] connect $trunk_net
set junction [repeat_path $trunk_net partition_trunk $trunk_x [expr {$port_y + 2.0}] $trunk_x $junction_y]

set ::leaf_drivers {}
foreach name $::partition_clock_pins {
  set inst [$block findInst $name]
  set iterm [$inst findITerm clk]
  set pin [$iterm getBBox]
  set x [um_of [expr {([$pin xMin] + [$pin xMax]) / 2}]]
  set y [um_of [expr {([$pin yMin] + [$pin yMax]) / 2}]]
  # the leaf driver stands 1.5 um outside the edge that carries the pin
  set outline [$inst getBBox]
  set edges [list [expr {abs($x - [um_of [$outline xMin]])}] [expr {abs($x - [um_of [$outline xMax]])}] \
    [expr {abs($y - [um_of [$outline yMin]])}] [expr {abs($y - [um_of [$outline yMax]])}]]
  set nearest [lsearch $edges [tcl::mathfunc::min {*}$edges]]
  set leaf_x [expr {$x + [lindex {-1.5 1.5 0 0} $nearest]}]
  set leaf_y [expr {$y + [lindex {0 0 -1.5 1.5} $nearest]}]
  set branch [repeat_path $junction ${name}_clock_branch $trunk_x $junction_y $leaf_x $leaf_y]
  set leaf [place_buffer ${name}_clock_leaf $::trunk_master $leaf_x $leaf_y]
  [$leaf findITerm A] connect $branch
  set leaf_net [clock_net ${name}_clk]
  [$leaf findITerm Y] connect $leaf_net
  $iterm connect $leaf_net
  dict set ::leaf_drivers $name [list $leaf $leaf_x $leaf_y]
}

# the north registers' driver on a branch of its own from the junction
lassign [$north_driver getLocation] north_x north_y
set north_x [um_of $north_x]
set north_y [um_of $north_y]
set branch [repeat_path $junction top_clock_north_branch $trunk_x $junction_y $north_x $north_y]
set input [$north_driver findITerm A]
$input disconnect
$input connect $branch

# balance the groups on placement parasitics
::clock_balance::balance {detailed_placement; estimate_parasitics -placement} {} \
  {detailed_placement; estimate_parasitics -placement} "placement parasitics"

source [file join [file dirname [info script]] .. clock_attach.tcl]
