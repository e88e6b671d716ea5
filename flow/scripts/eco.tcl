source $::env(FLOW_DIR)/scripts/open.tcl
source $::env(FLOW_DIR)/scripts/dont_use.tcl
set reports $::env(FLOW_REPORTS)
set build [file dirname $::env(FLOW_OUTPUT)]
if {![info exists hold_margin]} {
  set hold_margin 5
}

# extracted parasitics, as the final stage reads them
remove_fillers
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set spef $build/$::env(FLOW_STAGE).spef
write_spef $spef
foreach corner $corners {
  read_spef -corner $corner $spef
}
report_checks -path_delay min -group_path_count 20 -format end -digits 1 > $reports/$::env(FLOW_STAGE).before.txt
report_worst_slack -min -digits 1
report_worst_slack -max -digits 1

set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# The router marks each net that repair touches, and routes only those at the
# end. Repair reads the extraction and estimates nothing itself: with routes
# estimated, every hold buffer rerouted the whole die at the top.
global_route -start_incremental
set hook $::env(FLOW_DIR)/$level/$::env(FLOW_STAGE).tcl
if {[file exists $hook]} {
  source $hook
}
repair_timing -hold -hold_margin $hold_margin

# only new and resized cells move, so that the rest keep their wires
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName] &&
      [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# every net on a new, resized or moved cell is routed afresh
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    continue
  }
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
puts "eco: $changed cells new, resized or moved"
global_route -end_incremental

detailed_route -output_drc $reports/$::env(FLOW_STAGE).drc.rpt -droute_end_iter 64 -verbose 1
check_antennas -report_file $reports/$::env(FLOW_STAGE).antennas.txt

source $::env(FLOW_DIR)/scripts/fill.tcl

write_db $::env(FLOW_OUTPUT)
