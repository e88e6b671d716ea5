source $::env(FLOW_DIR)/scripts/open.tcl
set reports $::env(FLOW_REPORTS)
if {![info exists route_iterations]} {
  set route_iterations 64
}

# the router writes a database after each of its passes, so that a long route
# can be judged while it runs and a stopped one leaves its last pass
# (route_passes/drt_iterN.odb after pass N). The folder of the run that wrote
# the input is kept as route_passes.previous until the next run.
set passes [file dirname $::env(FLOW_OUTPUT)]/route_passes
set input [file normalize $::env(FLOW_INPUT)]
if {[string first [file normalize $passes]/ $input] == 0} {
  file delete -force $passes.previous
  file rename $passes $passes.previous
  set input [file normalize $passes.previous/[file tail $input]]
} elseif {[string first [file normalize $passes.previous]/ $input] != 0} {
  file delete -force $passes.previous
}
file delete -force $passes
file mkdir $passes

# the router's own schedule from its fourth pass on (FlexDR's strategy in this
# OpenROAD), each pass as clip size, offset, maze iterations, DRC cost, marker
# cost, fixed-shape cost, marker decay, rip-up mode (0 around violations, 1 all
# nets, 2 near violations) and whether to follow the guides; s is the router's
# shape cost and m its marker cost
proc route_schedule {} {
  set s 8
  set m 32
  set rows {}
  foreach {cost offsets fixed decay} {1 {0 -1 -2 -3 -4 -5 -6} 2 0.950
                                      2 {0 -1 -2 -3 -4} 3 0.950
                                      2 {-5 -6} 4 0.950} {
    foreach offset $offsets {
      lappend rows [list 7 $offset 8 [expr {$cost * $s}] $m [expr {$fixed * $s}] $decay 0 0]
    }
  }
  lappend rows [list 7 -3 8 $s $m [expr {4 * $s}] 0.950 1 0]
  foreach {offset cost mode fixed} {0 4 0 4  -1 4 0 4  -2 4 0 10  -3 4 0 10  -4 4 0 10  -5 1 2 10  -6 4 0 10} {
    lappend rows [list 7 $offset 8 [expr {$cost * $s}] $m [expr {$fixed * $s}] 0.950 $mode 0]
  }
  lappend rows [list 5 -2 8 $s $m [expr {10 * $s}] 0.950 1 0]
  foreach {offset cost marker mode fixed} {0 8 2 0 10  -1 8 2 0 10  -2 8 2 0 10  -3 8 2 0 10  -4 1 1 2 50
                                           -5 8 2 0 50  -6 8 2 0 50} {
    lappend rows [list 7 $offset 8 [expr {$cost * $s}] [expr {$marker * $m}] [expr {$fixed * $s}] 0.950 $mode 0]
  }
  lappend rows [list 3 -1 8 $s $m [expr {50 * $s}] 0.950 1 0]
  foreach {offset cost marker mode fixed decay} {0 16 4 0 50 0.950  -1 16 4 0 50 0.950  -2 16 4 0 50 0.950
                                                 -3 1 1 2 50 0.950  -4 16 4 0 50 0.950  -5 16 4 0 50 0.950
                                                 -6 16 4 0 100 0.990} {
    lappend rows [list 7 $offset 8 [expr {$cost * $s}] [expr {$marker * $m}] [expr {$fixed * $s}] $decay $mode 0]
  }
  lappend rows [list 3 -2 8 $s $m [expr {100 * $s}] 0.990 1 0]
  foreach {offset maze cost marker mode} {0 16 16 4 0  -1 16 16 4 0  -2 16 1 1 2  -3 16 16 4 0  -4 16 16 4 0
                                          -5 16 16 4 0  -6 16 16 4 0} {
    lappend rows [list 7 $offset $maze [expr {$cost * $s}] [expr {$marker * $m}] [expr {100 * $s}] 0.990 $mode 0]
  }
  lappend rows [list 3 0 8 $s $m [expr {100 * $s}] 0.990 1 0]
  foreach {offset maze cost marker mode} {0 32 32 8 0  -1 32 1 1 2  -2 32 32 8 0  -3 32 32 8 0  -4 32 32 8 0
                                          -5 32 32 8 0  -6 32 32 8 0} {
    lappend rows [list 7 $offset $maze [expr {$cost * $s}] [expr {$marker * $m}] [expr {100 * $s}] 0.999 $mode 0]
  }
  lappend rows [list 3 -1 8 $s $m [expr {100 * $s}] 0.999 1 0]
  foreach {offset maze cost marker mode} {0 64 1 1 2  -1 64 64 16 0  -2 64 64 16 0  -3 64 64 16 0  -4 64 64 16 0
                                          -5 64 64 16 0  -6 64 64 16 0} {
    lappend rows [list 7 $offset $maze [expr {$cost * $s}] [expr {$marker * $m}] [expr {100 * $s}] 0.999 $mode 0]
  }
  # passes 0 to 2 route every net from its guides and are not repeated here
  return [concat {{} {} {}} $rows]
}

if {[regexp {drt_iter([0-9]+)\.odb$} $input -> last]} {
  # Routing on from the database of pass N: nets that arrive with wires put
  # the router's first three passes in its incremental mode, which routes
  # only unwired nets, so on the partition three such passes left 867
  # violations at 768, 768 and 768 (runs/top_closure.rst). Stepped instead,
  # one incremental pass finds the violations and the schedule then goes on
  # from pass N + 1. A stepped run writes its database only at its end.
  puts "route: routing on from pass $last of an earlier run"
  # nets whose wires were cut on a pin at a window's edge are routed afresh,
  # since the router stops with DRT-1231 where a window's edge meets such a
  # cut again (cut_points.tcl)
  source $::env(FLOW_DIR)/scripts/cut_points.tcl
  unwire_cut_points $input $reports/route.cut_points.txt
  # a database whose clock tree was built before its level kept the rule of
  # twice the spacing to the trunk (gated_tree_ndr 0) gets that here, and
  # the nets that lose the rule are routed afresh
  if {[info exists gated_tree_ndr] && !$gated_tree_ndr} {
    source $::env(FLOW_DIR)/scripts/clock_ndr.tcl
    set unwired 0
    foreach net [gated_tree_ndr_off] {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr unwired
      }
    }
    puts "route: $unwired clock nets that lose the rule lose their wires"
  }
  # the router writes no snapshot of its own in the stepped mode (none in
  # the top's 101-minute pass 8 on from pass 7); the file route_passes/stop,
  # made while the run goes on, ends it after the pass in progress, and the
  # stage then writes that pass's database
  detailed_route -single_step_dr -output_drc $reports/route.drc.rpt -drc_report_iter_step 1 \
    -droute_end_iter $route_iterations -verbose 1
  # Should the router still stop with DRT-1231 (a pin with no access point
  # in a window; before the cut points above were unwired, four runs on the
  # top from pass 7 of the a9085bd build stopped so, runs/top_closure.rst),
  # the nets of that pin's cell lose their wires in the input database,
  # which is written again, and the stage ends with the error, to be run
  # again on the same input, since a stepped run writes nothing before its
  # end.
  proc step {args} {
    global block input
    if {![catch {drt::step_dr {*}$args} message]} {
      return
    }
    set source [open [file dirname $::env(FLOW_OUTPUT)]/logs/$::env(FLOW_STAGE).log]
    set text [read $source]
    close $source
    if {$message ne "DRT-1231" || ![regexp {.*DRT-1231\] Pin (\S+) does not have access point} $text -> pin]} {
      error $message
    }
    set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
    if {$inst eq "NULL"} {
      error "route: no cell for $pin"
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        puts "route: [$net getName] loses its wires"
      }
    }
    write_db $input
    error "route: DRT-1231 at $pin; its cell's nets are unwired in $input, run the stage again on it"
  }
  step 7 0 3 8 0 8 0.950 3 1
  puts "route: incremental pass, [detailed_route_num_drvs] violations"
  set done $last
  set schedule [route_schedule]
  # passes 1 and 2 route every net from its guides, so a run on from pass 0
  # or 1 goes on with pass 3
  for {set pass [expr {max($last + 1, 3)}]} {$pass <= $route_iterations && $pass < [llength $schedule]} {incr pass} {
    if {[detailed_route_num_drvs] == 0} {
      break
    }
    step {*}[lindex $schedule $pass]
    puts "route: pass $pass, [detailed_route_num_drvs] violations"
    set done $pass
    if {[file exists $passes/stop]} {
      puts "route: stopped after pass $pass ($passes/stop)"
      break
    }
  }
  drt::step_end
  # the stepped router writes no database of its own passes, so the last
  # pass's is kept before fill, for a later run to go on from it
  write_db $passes/drt_iter$done.odb
} else {
  # each pass from the second on also writes its violations' report
  # (route.drc.rpt-N.rpt, N the router's count of its passes in this run), so
  # that a long route can be read by where its violations stay
  set_debug_level DRT snapshot 1
  detailed_route_debug -snapshot_dir $passes
  detailed_route -output_drc $reports/route.drc.rpt -drc_report_iter_step 1 -droute_end_iter $route_iterations \
    -verbose 1
}
check_antennas -report_file $reports/route.antennas.txt

write_db $::env(FLOW_OUTPUT)

source $::env(FLOW_DIR)/scripts/fill.tcl

write_db $::env(FLOW_OUTPUT)

estimate_parasitics -global_routing
source $::env(FLOW_DIR)/scripts/report.tcl
