source $::env(FLOW_DIR)/scripts/open.tcl
source $::env(FLOW_DIR)/scripts/dont_use.tcl
set reports $::env(FLOW_REPORTS)
set stage $::env(FLOW_STAGE)
set build [file dirname $::env(FLOW_OUTPUT)]
if {![info exists hold_margin]} {
  set hold_margin 5
}
if {![info exists route_iterations]} {
  set route_iterations 64
}

# hold repair in the mode that the make rule names, on placement estimates
# ahead of global routing, on the global routes, or, once routed, on the
# extraction
set routed 0
set guided 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
  }
  if {[llength [$net getGuides]]} {
    set guided 1
  }
  if {$routed && $guided} {
    break
  }
}
if {$routed} {
  remove_fillers
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  set spef $build/$stage.spef
  write_spef $spef
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
} elseif {$guided} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
report_checks -path_delay min -group_path_count 20 -format end -digits 1 > $reports/$stage.before.txt
report_worst_slack -min -digits 1
report_worst_slack -max -digits 1

set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# The router marks each net that the stage touches, and routes only those at
# the end. Repair estimates nothing from routes: with global routes estimated,
# every hold buffer rerouted the whole die at the top. Before detailed routing
# it reads placement estimates, after it the extraction.
set incremental [expr {$routed || $guided}]
if {$incremental} {
  global_route -start_incremental
}
set hook $::env(FLOW_DIR)/$level/$stage.tcl
if {[file exists $hook]} {
  source $hook
}
if {$routed} {
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
} else {
  estimate_parasitics -placement
}
# Setup on the routed database is the swap stage's, which keeps every wire.
# Setup repair here resizes cells, and each resized cell's nets lose their
# wires: with setup and hold repair on the routed partition 11,030 nets were
# unwired and its route did not converge, where hold repair alone (443
# buffers, 885 nets unwired) routed clean in four passes
# (runs/top_closure.rst). eco_setup 1 brings setup repair back, without
# buffer removal, which crashed on the extracted top in its slew estimate
# (signal 11 in stitchTrees).
if {![info exists eco_setup]} {
  set eco_setup 0
}
if {$routed && $eco_setup} {
  repair_timing -setup -skip_buffer_removal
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
if {$incremental} {
  global_route -end_incremental
}

if {$routed} {
  # nets whose wires were cut on a pin at a window's edge are routed afresh,
  # since the router stops with DRT-1231 where a window's edge meets such a
  # cut again (cut_points.tcl)
  source $::env(FLOW_DIR)/scripts/cut_points.tcl
  unwire_cut_points $::env(FLOW_INPUT) $reports/$stage.cut_points.txt
  # The router can stop with DRT-1231 on a pin that the stage did not touch,
  # whose old wire no longer reaches an access point. Its nets are then routed
  # afresh and the route is run again.
  set log $build/logs/$stage.log
  for {set attempt 1} {1} {incr attempt} {
    if {![catch {detailed_route -output_drc $reports/$stage.drc.rpt -droute_end_iter $route_iterations -verbose 1} message]} {
      break
    }
    set source [open $log]
    set text [read $source]
    close $source
    if {$message ne "DRT-1231" || $attempt == 6 ||
        ![regexp {.*DRT-1231\] Pin (\S+) does not have access point} $text match pin]} {
      error $message
    }
    set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
    if {$inst eq "NULL"} {
      error "eco: no instance for $pin"
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    puts "eco: routing again without the wires of [$inst getName] (attempt $attempt)"
  }
  check_antennas -report_file $reports/$stage.antennas.txt
  source $::env(FLOW_DIR)/scripts/fill.tcl
} else {
  if {$guided} {
    estimate_parasitics -global_routing
  } else {
    estimate_parasitics -placement
  }
  report_checks -path_delay min -group_path_count 20 -format end -digits 1 > $reports/$stage.after.txt
  report_worst_slack -min -digits 1
  report_worst_slack -max -digits 1
}

write_db $::env(FLOW_OUTPUT)
