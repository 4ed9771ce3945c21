# Clock balance of the top: the groups whose mean clock arrival is brought together, how each is measured,
# and how it is delayed. Sourced by post_cts.tcl (placement parasitics) and grt_balance.tcl (global-route
# parasitics). Hook scripts run inside a procedure, so everything shared lives in the namespace.
#
# Groups:
# - south: the top's registers in the builder strip below the slices, behind the driver top_clock_south;
# - north: the top's other registers (the north-west corner and the channel between slices 0 and 1),
#   behind top_clock_north;
# - each partition, behind its leaf driver <instance>_clock_leaf, measured as its clk pin's arrival plus
#   the mean insertion delay of its registers that its views record (PARTITION_CLOCK_MEANS).
# Delay is added as BUFx4 buffers between a group's driver and the net that feeds it.
namespace eval ::clock_balance {
  variable inner {}
  variable step_master BUFx4_ASAP7_75t_L
  variable partitions {u_formatter u_slice0 u_slice1 u_slice2 u_slice3}

  proc um_of {value} {
    return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
  }

  # each partition's mean register insertion delay, by master and corner
  proc read_inner {} {
    variable inner
    set inner {}
    foreach path $::env(PARTITION_CLOCK_MEANS) {
      if {![regexp {^(.*)_(slow|fast)\.clock$} [file tail $path] -> level corner]} {
        utl::error FLW 420 "cannot tell the level and corner of $path"
      }
      set handle [open $path]
      set line [string trim [read $handle]]
      close $handle
      if {![regexp "^clk $corner (\[0-9.\]+)\$" $line -> mean]} {
        utl::error FLW 421 "unparsed line in $path: $line"
      }
      dict set inner $level $corner $mean
    }
  }

  # the builder strip lies below the slices
  proc south_limit {} {
    return [um_of [[[[ord::get_db_block] findInst u_slice0] getBBox] yMin]]
  }

  proc is_south {inst} {
    lassign [$inst getLocation] x y
    return [expr {[um_of $y] < [south_limit]}]
  }

  # the group whose driver (top_clock_south or top_clock_north) feeds a register's clock pin, found by
  # walking the tree up through buffers, inverters and clock gates
  proc tree_group {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
      switch -- [$net getName] {
        top_clock_south_clk { return south }
        top_clock_north_clk { return north }
      }
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        break
      }
      set inst [$driver getInst]
      set input NULL
      foreach pin {A CLK} {
        set input [$inst findITerm $pin]
        if {$input ne "NULL"} {
          break
        }
      }
      if {$input eq "NULL"} {
        break
      }
      set net [$input getNet]
    }
    utl::error FLW 434 "no clock group drives [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }

  proc group_names {} {
    variable partitions
    return [concat south north $partitions]
  }

  proc driver {group} {
    set name [expr {$group in {south north} ? "top_clock_$group" : "${group}_clock_leaf"}]
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
      utl::error FLW 430 "no clock driver $name"
    }
    return $inst
  }

  # mean arrival of every group, in ps, at each corner: {group {corner ps}}
  proc means {} {
    variable inner
    sta::worst_slack_cmd max
    set sums {}
    set counts {}
    dict for {clock pins} [::clock_arrival::latencies] {
      if {$clock ne "clk"} {
        continue
      }
      dict for {pin corners} $pins {
        set inst [[sta::sta_to_db_pin $pin] getInst]
        set master [[$inst getMaster] getName]
        if {[[$inst getMaster] isBlock]} {
          set group [$inst getName]
        } else {
          set group [tree_group [sta::sta_to_db_pin $pin]]
        }
        dict for {corner time} $corners {
          set ps [expr {$time * 1e12}]
          if {[[$inst getMaster] isBlock]} {
            set ps [expr {$ps + [dict get $inner $master $corner]}]
          }
          dict set sums $group $corner [expr {[dict exists $sums $group $corner] ? [dict get $sums $group $corner] + $ps : $ps}]
          dict incr counts "$group $corner"
        }
      }
    }
    set found {}
    foreach group [group_names] {
      foreach corner {slow fast} {
        if {![dict exists $sums $group $corner]} {
          utl::error FLW 431 "no clock arrival for group $group at $corner"
        }
        dict set found $group $corner [expr {[dict get $sums $group $corner] / [dict get $counts "$group $corner"]}]
      }
    }
    return $found
  }

  proc report {means label} {
    foreach corner {slow fast} {
      set values {}
      foreach group [group_names] {
        lappend values [dict get $means $group $corner]
      }
      set top [expr {([dict get $means south $corner] + [dict get $means north $corner]) / 2}]
      set parts {}
      foreach group [group_names] {
        lappend parts [format "%s %.1f" $group [dict get $means $group $corner]]
      }
      utl::info FLW 432 [format "%s, %s: spread %.1f ps of group means (%s)" $label $corner \
        [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}] [join $parts ", "]]
    }
  }

  # a BUFx4 between the group's driver and the net that feeds it, beside the driver
  proc delay {group index} {
    variable step_master
    set block [ord::get_db_block]
    set driver [driver $group]
    set input [$driver findITerm A]
    set net [$input getNet]
    set name ${group}_clock_delay_$index
    while {[$block findInst $name] ne "NULL"} {
      append name _
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $step_master] $name]
    $buffer setLocation {*}[$driver getLocation]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set out [odb::dbNet_create $block ${name}_clk]
    $out setSigType CLOCK
    [$buffer findITerm Y] connect $out
    $input disconnect
    $input connect $out
  }

  # Delay every group that is early against the latest group by more than half its last measured step,
  # a buffer a round, until none is. prepare runs before the first measurement, before_edit ahead of each
  # round's edits and after_edit after them (placement, routing and parasitics).
  proc balance {prepare before_edit after_edit label} {
    uplevel #0 $prepare
    set means [means]
    report $means "$label, before"
    set steps {}
    foreach group [group_names] {
      dict set steps $group 25.0
    }
    # the target is the latest group as first measured, so that an overshoot does not raise it
    set target 0
    foreach group [group_names] {
      set target [expr {max($target, [dict get $means $group slow])}]
    }
    for {set round 1} {1} {incr round} {
      set early {}
      foreach group [group_names] {
        if {$target - [dict get $means $group slow] > [dict get $steps $group] / 2} {
          lappend early $group
        }
      }
      if {![llength $early]} {
        break
      }
      if {$round > 40} {
        utl::error FLW 425 "groups $early stay early against $target ps after 40 rounds"
      }
      utl::info FLW 433 [format "%s, round %d: %s delayed against %.1f ps" $label $round $early $target]
      uplevel #0 $before_edit
      foreach group $early {
        delay $group $round
      }
      uplevel #0 $after_edit
      set before $means
      set means [means]
      foreach group $early {
        dict set steps $group [expr {max(4.0, [dict get $means $group slow] - [dict get $before $group slow])}]
      }
    }
    report $means "$label, balanced"
    return $means
  }
}
