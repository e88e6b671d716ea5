set reports $::env(FLOW_REPORTS)
file mkdir $reports
set stage $::env(FLOW_STAGE)

# slack by clock at the slow corner, and hold at the fast one
set summary [open $reports/$stage.timing.txt w]
set clocks {}
foreach clock [all_clocks] {
  lappend clocks [get_full_name $clock]
}
foreach clock [lsort $clocks] {
  foreach {delay scene} {max slow min fast} {
    set wns none
    set tns 0.0
    set failing 0
    foreach path [find_timing_paths -path_group $clock -path_delay $delay -scenes $scene \
                    -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack] {
      set slack [get_property $path slack]
      if {$wns eq "none"} {
        set wns $slack
      }
      if {$slack < 0} {
        set tns [expr {$tns + $slack}]
        incr failing
      }
    }
    puts $summary [format "%-10s %-4s %-5s wns %10s tns %12.1f failing %d" $clock $delay $scene $wns $tns $failing]
  }
}
close $summary
report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded \
  -fields {fanout capacitance slew} -digits 1 > $reports/$stage.setup.txt
report_checks -path_delay min -scenes fast -group_path_count 3 -digits 1 > $reports/$stage.hold.txt
report_checks -unconstrained -group_path_count 5 > $reports/$stage.unconstrained.txt

# insertion at every register and macro clock pin once the tree is built,
# midway between early and late as the port budgets count it
if {[info exists ::clock_tree_built]} {
  set sinks [sta::all_registers -clock_pins]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
        if {[get_property $pin direction] eq "input" && [get_property $pin is_clock]} {
          lappend sinks $pin
        }
      }
    }
  }
  set latencies [dict create]
  foreach pin $sinks {
    set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    dict for {clock corners} $arrival {
      dict for {corner time} $corners {
        dict lappend latencies [list $clock $corner] [expr {$time * 1e12}]
      }
    }
  }
  set insertion [open $reports/$stage.clocks.txt w]
  puts $insertion [format "%-10s %-5s %6s %8s %8s %8s %8s" clock corner sinks min mean max skew]
  foreach key [lsort [dict keys $latencies]] {
    set times [lsort -real [dict get $latencies $key]]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    puts $insertion [format "%-10s %-5s %6d %8.1f %8.1f %8.1f %8.1f" {*}$key [llength $times] \
      [lindex $times 0] $mean [lindex $times end] [expr {[lindex $times end] - [lindex $times 0]}]]
  }
  close $insertion
  puts [exec cat $reports/$stage.clocks.txt]
}

# cells by threshold voltage, without taps, end caps, fill and decap
set counts [dict create L 0 R 0 SL 0]
set cells 0
set cell_area 0.0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[regexp {_75t_(L|R|SL)$} [$master getName] -> vt]} {
    dict incr counts $vt
  }
}
set area [open $reports/$stage.area.txt w]
puts $area [format "cells %d area %.1f um2" $cells $cell_area]
dict for {vt count} $counts {
  puts $area [format "vt %-2s %6d %5.1f%%" $vt $count [expr {100.0 * $count / $cells}]]
}
close $area
report_design_area
puts [exec cat $reports/$stage.timing.txt $reports/$stage.area.txt]

# a net named as an instance stops Yosys reading the written netlist
set instances {}
foreach inst [$block getInsts] {
  dict set instances [$inst getName] 1
}
set clashes {}
foreach net [$block getNets] {
  if {[dict exists $instances [$net getName]]} {
    lappend clashes [$net getName]
  }
}
if {[llength $clashes]} {
  error "[llength $clashes] nets share their name with an instance: [lrange $clashes 0 9]"
}
