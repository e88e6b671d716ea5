source $::env(FLOW_DIR)/scripts/open.tcl
set failures {}

# every endpoint constrained
estimate_parasitics -placement
check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks \
  > $::env(FLOW_REPORTS)/check_setup.txt
report_checks -unconstrained -group_path_count 20 > $::env(FLOW_REPORTS)/unconstrained.txt
set setup_report [exec cat $::env(FLOW_REPORTS)/check_setup.txt]
if {[string trim $setup_report] ne ""} {
  lappend failures "check_setup: [lindex [split [string trim $setup_report] \n] 0]"
}

# macros inside the die, apart and on the manufacturing grid
set grid [[ord::get_db_tech] getManufacturingGrid]
set die [$block getDieArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend failures "macro [$inst getName] outside the die"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} {
    lappend failures "macro [$inst getName] off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macros [$inst getName] and [$other getName] overlap"
    }
  }
  lappend macros $inst
}

# every supply pin on its net, and each net's grid whole
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] unconnected"
    }
  }
}
# cells are only legal once detailed placement has run
set floorplanning [expr {[file tail $::env(FLOW_INPUT)] eq "global_place.odb" ? "-floorplanning" : ""}]
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net {*}$floorplanning} message]} {
    lappend failures "check_power_grid $net: $message"
  }
}

set report [open $::env(FLOW_REPORTS)/checks.txt w]
foreach failure $failures {
  puts $report $failure
}
close $report
if {[llength $failures]} {
  utl::error FLW 1 "[llength $failures] checks failed:\n[join [lrange $failures 0 19] \n]"
}
