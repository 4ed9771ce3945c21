# connectivity of a database for flow/eco_patch.py, by odb names: ports, then each cell with its place
# and signal pins. Cells without signal pins (fill, taps) are left out.
read_db $::env(ECO_ODB)
set block [ord::get_db_block]
set out [open $::env(ECO_DUMP) w]

foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net ne "NULL" && [$net getSigType] in {POWER GROUND}} {
    continue
  }
  puts $out [join [list port [$bterm getName] [$bterm getIoType] [expr {$net eq "NULL" ? "-" : [$net getName]}]] \t]
}

set cells 0
foreach inst [$block getInsts] {
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    lappend pins [join [list pin [$inst getName] [[$iterm getMTerm] getName] [$net getName]] \t]
  }
  if {![llength $pins]} {
    continue
  }
  lassign [$inst getLocation] x y
  puts $out [join [list inst [$inst getName] [[$inst getMaster] getName] $x $y] \t]
  puts $out [join $pins \n]
  incr cells
}
close $out
utl::info FLW 620 "$cells cells written to $::env(ECO_DUMP)"
