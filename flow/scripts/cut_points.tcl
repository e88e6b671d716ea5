# unwire_cut_points DB REPORT: takes the wires off every net that
# cut_points.py lists for DB, the database that the block in memory was read
# from, writes its list to REPORT and returns the count of nets unwired.
#
# The router cuts wires at its windows' edges, which lie on the global routing
# cell lines. Read back from a database, such a cut on a pin that a later
# window's edge meets again makes the router look for that pin's access
# points inside the window, and it stops with DRT-1231 when they are all
# outside: the four stops of the top's runs on from pass 7 of the a9085bd
# build were all of this kind (runs/top_closure.rst). The nets listed are
# routed afresh by the next detailed route.
proc unwire_cut_points {db report} {
  global block
  exec [info nameofexecutable] -no_splash -python -exit $::env(FLOW_DIR)/scripts/cut_points.py $db $report \
    >@ stdout 2>@ stderr
  set source [open $report]
  set lines [split [read $source] \n]
  close $source
  set unwired 0
  foreach line $lines {
    if {$line eq ""} {
      continue
    }
    set name [lindex [split $line " "] 0]
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "cut points: no net $name in the block read from $db"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr unwired
    }
  }
  puts "cut points: $unwired nets with a cut on a pin lose their wires"
  return $unwired
}
