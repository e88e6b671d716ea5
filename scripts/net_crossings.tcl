# usage: openroad -no_init -exit scripts/net_crossings.tcl with DB and OUT set
# one line per cell (I name master x y inputs outputs) and per port (P name direction x y net)
read_db $::env(DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $::env(OUT) w]

proc centre {box dbu} {
  return [format "%.3f %.3f" [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

foreach inst [$block getInsts] {
  set inputs {}
  set outputs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      lappend outputs [$net getName]
    } elseif {[$iterm isInputSignal]} {
      lappend inputs [$net getName]
    }
  }
  puts $out "I [$inst getName] [[$inst getMaster] getName] [centre [$inst getBBox] $dbu] [join $inputs ,] [join $outputs ,]"
}

foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    continue
  }
  puts $out "P [$bterm getName] [$bterm getIoType] [centre [$bterm getBBox] $dbu] [$net getName]"
}
close $out
