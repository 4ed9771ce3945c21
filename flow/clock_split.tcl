# split_clock_leaves LIMIT_PS GROUP_UM: every clock leaf that drives registers and whose sinks see more than
# LIMIT_PS of slew at the slow corner (with the parasitics loaded at the time) has its sinks cut into groups
# of about GROUP_UM along the longer side of their spread. Each group away from the driver gets a buffer of
# the driver's kind, at the group's middle and fed from the driver's own input, so that every sink keeps
# its depth in the tree. Returns the number of buffers added; the caller legalizes.
proc split_clock_leaves {limit_ps group_um} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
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
    if {$driver eq "" || !$registers || [llength $sinks] < 4
        || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set worst 0
    foreach iterm $sinks {
      set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      if {[llength $pin]} {
        set worst [expr {max($worst, [get_property $pin slew_max])}]
      }
    }
    if {$worst > $limit_ps} {
      lappend leaves [list $net $driver $sinks $worst]
    }
  }
  utl::info FLW 520 "[llength $leaves] register clock leaves over $limit_ps ps of slew"

  set split 0
  foreach leaf $leaves {
    lassign $leaf net driver sinks worst
    set placed {}
    foreach iterm $sinks {
      lappend placed [list $iterm {*}[lrange [$iterm getAvgXY] 1 2]]
    }
    set xs [lmap entry $placed {lindex $entry 1}]
    set ys [lmap entry $placed {lindex $entry 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$width >= $height ? 1 : 2}]
    set groups [expr {max(2, int(ceil(max($width, $height) / ($group_um * $dbu))))}]
    set placed [lsort -integer -index $axis $placed]
    set size [expr {int(ceil(double([llength $placed]) / $groups))}]
    lassign [[$driver getInst] getLocation] driver_x driver_y
    set driver_at [expr {$axis == 1 ? $driver_x : $driver_y}]
    set chunks {}
    for {set first 0} {$first < [llength $placed]} {incr first $size} {
      lappend chunks [lrange $placed $first [expr {$first + $size - 1}]]
    }
    # the group nearest the driver stays on it
    set nearest 0
    set best ""
    set index 0
    foreach chunk $chunks {
      set middle [expr {([lindex $chunk 0 $axis] + [lindex $chunk end $axis]) / 2}]
      if {$best eq "" || abs($middle - $driver_at) < $best} {
        set best [expr {abs($middle - $driver_at)}]
        set nearest $index
      }
      incr index
    }
    set input [[[$driver getInst] findITerm A] getNet]
    set index 0
    foreach chunk $chunks {
      if {$index != $nearest} {
        incr split
        set buffer [odb::dbInst_create $block [[$driver getInst] getMaster] cts_split_buffer_$split]
        set branch [odb::dbNet_create $block cts_split_$split]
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
      incr index
    }
    utl::info FLW 521 "[$net getName] ([format %.0f $worst] ps) cut into [llength $chunks] groups"
  }
  utl::info FLW 522 "$split clock buffers added"
  return $split
}
