# netlist of one level and blackbox declarations of its macros, partitions and clock gates, for
# scripts/scan_capture_check
set out $::env(CAPTURE_OUT)
read_db $::env(CAPTURE_DATABASE)
set block [ord::get_db_block]
if {$block eq "NULL"} {
  error "no block in $::env(CAPTURE_DATABASE)"
}
if {[$block getName] ne $::env(CAPTURE_LEVEL)} {
  error "the database holds [$block getName], not $::env(CAPTURE_LEVEL)"
}

set physical {}
set boxes {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set signals {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      lappend signals $mterm
    }
  }
  if {![llength $signals]} {
    if {$name ni $physical} {
      lappend physical $name
    }
  } elseif {[$master isBlock] || [string match ICG* $name]} {
    dict set boxes $name $signals
  }
}
write_verilog -remove_cells $physical $out/netlist.v

# one port for each bit, with its direction
set stubs [open $out/boxes.v w]
dict for {name mterms} $boxes {
  set ports {}
  set declarations {}
  set buses {}
  foreach mterm $mterms {
    set pin [$mterm getName]
    set direction [string tolower [$mterm getIoType]]
    if {[regexp {^(.+)\[([0-9]+)\]$} $pin -> base index]} {
      if {[dict exists $buses $base]} {
        lassign [dict get $buses $base] direction low high
        dict set buses $base [list $direction [expr {min($low, $index)}] [expr {max($high, $index)}]]
      } else {
        dict set buses $base [list $direction $index $index]
      }
    } else {
      dict set buses $pin [list $direction 0 -1]
    }
  }
  dict for {base entry} $buses {
    lassign $entry direction low high
    lappend ports $base
    lappend declarations "  $direction [expr {$high >= 0 ? "\[$high:$low\] " : ""}]$base;"
  }
  puts $stubs "(* blackbox *)\nmodule $name ([join $ports {, }]);\n[join $declarations \n]\nendmodule\n"
}
close $stubs
