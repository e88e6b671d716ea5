source $::env(FLOW_DIR)/scripts/open.tcl
source $::env(FLOW_DIR)/scripts/dont_use.tcl

# settings that a level may leave out
foreach {name value} {clock_root_buffer BUFx12f_ASAP7_75t_L clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
                      hold_margin 5 tree_macros "" tree_clocks {} clock_delay_buffer BUFx4_ASAP7_75t_L delay_step 12
                      leaf_buffer BUFx6f_ASAP7_75t_L leaf_driver BUFx12f_ASAP7_75t_L leaf_fanout 20
                      gated_tree_ndr 1} {
  if {![info exists $name]} {
    set $name $value
  }
}

# level hook: it names the sinks of each dedicated leaf level as
# {clock {iterms}} under leaf_levels, and the nets and cells that repair must
# leave alone
set leaf_levels {}
set fixed_nets {}
set fixed_insts {}
set hook $::env(FLOW_DIR)/$level/cts.tcl
if {[file exists $hook]} {
  source $hook
}

# macro clock pins wait off the tree, so that the builder gives them no
# macro tree of their own, and join the register tree's leaves after it
set waiting {}
if {$tree_macros ne ""} {
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || ![string match $tree_macros [$master getName]]} {
      continue
    }
    foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
      if {[get_property $pin direction] ne "input" || ![get_property $pin is_clock]} {
        continue
      }
      set iterm [$inst findITerm [get_property $pin lib_pin_name]]
      if {[$iterm getNet] ne "NULL"} {
        lappend waiting $iterm [$iterm getNet]
        $iterm disconnect
      }
    }
  }
}

# the sinks of the dedicated leaf levels wait too
set roots {}
dict for {name level_spec} $leaf_levels {
  lassign $level_spec clock sinks
  dict set roots $name [[lindex $sinks 0] getNet]
  foreach iterm $sinks {
    $iterm disconnect
  }
}

# register tree
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -balance_levels -repair_clock_nets

# a level that sets gated_tree_ndr to 0 keeps the builder's rule of twice the
# spacing on its trunk only (clock_ndr.tcl)
if {!$gated_tree_ndr} {
  source $::env(FLOW_DIR)/scripts/clock_ndr.tcl
  gated_tree_ndr_off
}

# nets of the tree below a root, through its buffers only, so that gated
# branches stay out
proc tree_nets {root} {
  set pending [list $root]
  set found {}
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    lappend found $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match BUFx* [[$inst getMaster] getName]]} {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend pending $output
      }
    }
  }
  return $found
}

proc is_leaf {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match BUFx* [[[$iterm getInst] getMaster] getName]]} {
      return 0
    }
  }
  return 1
}

proc distance {iterm x y} {
  lassign [$iterm getAvgXY] ok px py
  return [expr {abs($px - $x) + abs($py - $y)}]
}

# macros back on the leaf of their own tree nearest their clock pin
foreach {iterm root} $waiting {
  lassign [$iterm getAvgXY] ok x y
  set best ""
  foreach net [tree_nets $root] {
    if {![is_leaf $net] || [$net getFirstOutput] eq "NULL"} {
      continue
    }
    set away [distance [$net getFirstOutput] $x $y]
    if {$best eq "" || $away < $best_away} {
      set best $net
      set best_away $away
    }
  }
  $iterm connect $best
  puts "macro clock [[$iterm getInst] getName]/[[$iterm getMTerm] getName] on [$best getName]"
}

set_propagated_clock [all_clocks]
proc slow_arrival {clock pin} {
  set arrival [::clock_arrival::at_vertex [lindex [[get_pins $pin] vertices] 0] rise 1]
  return [expr {[dict get $arrival $clock slow] * 1e12}]
}
proc pin_name {iterm} {
  return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

# a delay buffer right behind a net's driver, which takes over all its loads
proc delay_net {net name} {
  global block clock_delay_buffer
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $clock_delay_buffer] $name]
  lassign [[$net getFirstOutput] getAvgXY] ok x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set delayed [odb::dbNet_create $block ${name}_out]
  $delayed setSigType CLOCK
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $delayed
    }
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $delayed
}

# domains as late as the latest under the shared test clock, so that shift
# paths between them need no hold buffers
for {set round 0} {$round < 4 && [llength $tree_clocks]} {incr round} {
  estimate_parasitics -placement
  set means {}
  foreach clock $tree_clocks {
    dict set means $clock [mean_clock_arrival $clock slow]
  }
  set latest [tcl::mathfunc::max {*}[dict values $means]]
  set added 0
  dict for {clock mean} $means {
    puts [format "domain %s, round %d: mean %.1f ps, latest %.1f ps" $clock $round $mean $latest]
    if {$latest - $mean >= $delay_step} {
      set port [$block findBTerm [get_full_name [get_property [get_clocks $clock] sources]]]
      set root [[[[lindex [[$port getNet] getITerms] 0] getInst] getFirstOutput] getNet]
      delay_net $root ${clock}_delay$round
      incr added
    }
  }
  if {!$added} {
    break
  }
}

# dedicated leaf levels: the sinks in runs along x, a leaf buffer a run, and
# one driver for all leaf buffers, so that their skew is a few ps of wire
set dbu [$block getDbUnitsPerMicron]
set leaf_master [[ord::get_db] findMaster $leaf_buffer]
set driver_master [[ord::get_db] findMaster $leaf_driver]
set drivers {}
set taps {}
dict for {name level_spec} $leaf_levels {
  lassign $level_spec clock sinks
  dict set taps $name [tree_nets [dict get $roots $name]]
  set keyed {}
  foreach iterm $sinks {
    lassign [$iterm getAvgXY] ok x y
    lappend keyed [list $iterm $x $y]
  }
  set keyed [lsort -integer -index 1 $keyed]
  set runs [expr {int(ceil([llength $keyed] / double($leaf_fanout)))}]
  set trunk [odb::dbNet_create $block ${name}_trunk]
  $trunk setSigType CLOCK
  set leaf_x 0
  set leaf_y 0
  for {set run 0} {$run < $runs} {incr run} {
    set first [expr {$run * [llength $keyed] / $runs}]
    set last [expr {($run + 1) * [llength $keyed] / $runs - 1}]
    set net [odb::dbNet_create $block ${name}_branch$run]
    $net setSigType CLOCK
    set sum_x 0
    set sum_y 0
    foreach entry [lrange $keyed $first $last] {
      lassign $entry iterm x y
      $iterm connect $net
      incr sum_x $x
      incr sum_y $y
    }
    set count [expr {$last - $first + 1}]
    set leaf [odb::dbInst_create $block $leaf_master ${name}_leaf$run]
    $leaf setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
    $leaf setPlacementStatus PLACED
    [$leaf findITerm A] connect $trunk
    [$leaf findITerm Y] connect $net
    incr leaf_x [expr {$sum_x / $count}]
    incr leaf_y [expr {$sum_y / $count}]
  }
  set driver [odb::dbInst_create $block $driver_master ${name}_driver]
  $driver setLocation [expr {$leaf_x / $runs}] [expr {$leaf_y / $runs}]
  $driver setPlacementStatus PLACED
  [$driver findITerm Y] connect $trunk
  [$driver findITerm A] connect [dict get $roots $name]
  dict set drivers $name $driver
  puts "leaf level $name: [llength $sinks] sinks on $runs leaf buffers"
}
global_connect
detailed_placement

# each driver taps the tree where its sinks land on their clock's mean arrival
# at the slow corner; two passes, since the level's own sinks move the mean
foreach pass {1 2} {
  estimate_parasitics -placement
  dict for {name driver} $drivers {
    lassign [dict get $leaf_levels $name] clock sinks
    set target [mean_clock_arrival $clock slow]
    set total 0.0
    set counted 0
    foreach iterm $sinks {
      if {![string match SDF* [[[$iterm getInst] getMaster] getName]]} {
        continue
      }
      set total [expr {$total + [slow_arrival $clock [pin_name $iterm]]}]
      incr counted
    }
    set now [expr {$total / $counted}]
    set tap [[$driver findITerm A] getNet]
    set tap_arrival [slow_arrival $clock [pin_name [$tap getFirstOutput]]]
    lassign [[$driver findITerm A] getAvgXY] ok x y
    set best ""
    foreach net [dict get $taps $name] {
      if {[$net getFirstOutput] eq "NULL"} {
        continue
      }
      set error [expr {abs($now - $tap_arrival + [slow_arrival $clock [pin_name [$net getFirstOutput]]] - $target)}]
      set away [distance [$net getFirstOutput] $x $y]
      # within 10 ps the nearest tap wins
      set cost [expr {max($error, 10.0) * 1e6 + $away}]
      if {$best eq "" || $cost < $best_cost} {
        set best $net
        set best_cost $cost
        set best_error $error
      }
    }
    [$driver findITerm A] disconnect
    [$driver findITerm A] connect $best
    puts [format "leaf level %s, pass %d: sinks at %.1f ps, %s mean %.1f ps, tap %s off by %.1f ps" \
      $name $pass $now $clock $target [$best getName] $best_error]
  }
}

# level's own steps once the tree stands, such as a trunk to its blocks
if {[llength [info procs level_after_tree]]} {
  level_after_tree
}

# timing after the tree: the constraints again, now against the built tree
set ::clock_tree_built 1
odb::dbBoolProperty_create $block clock_tree_built 1
foreach sdc $::env(FLOW_SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
if {[llength $fixed_nets]} {
  set_dont_touch [get_nets $fixed_nets]
  set_dont_touch [get_cells $fixed_insts]
}
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_connect

write_db $::env(FLOW_OUTPUT)

estimate_parasitics -placement
source $::env(FLOW_DIR)/scripts/report.tcl
