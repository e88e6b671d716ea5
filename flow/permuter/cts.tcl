# core_clk across the hierarchy: a partition's registers see its core_clk pin's
# arrival plus the partition's own insertion, which its slow view gives as the
# pin's clock-tree path; the top's registers hang on core_clk behind the mode mux
proc partition_insertion {} {
  set lib [lindex $::env(FLOW_BLOCK_LIBS_SLOW) 0]
  set file [open $lib]
  set text [read $file]
  close $file
  set start [string first {pin("core_clk")} $text]
  set text [string range $text $start [string first {pin(} $text [expr {$start + 10}]]]
  if {![regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"} $text -> insertion]} {
    error "clock tree: no core_clk insertion in $lib"
  }
  return $insertion
}

proc slow_ps {pin} {
  set arrival [::clock_arrival::at_vertex [lindex [[get_pins $pin] vertices] 0] rise 1]
  return [expr {[dict get $arrival core_clk slow] * 1e12}]
}

proc partition_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "link_port"} {
      lappend pins [$inst getName]/core_clk
    }
  }
  return [lsort -dictionary $pins]
}

# the link outputs run from the partitions' pins straight to the top's ports,
# where the window against the forwarded clock is timed; hold repair must
# not put delay on them
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL" || ![regexp {^p[0-7]_tx_} [$bterm getName]]} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      lappend fixed_nets [$net getName]
      lappend fixed_insts [[$iterm getInst] getName]
    }
  }
}
set fixed_insts [lsort -unique $fixed_insts]

# the partitions wait off the tree: the builder would balance their pins
# against the top's registers without their own insertion, so they get a
# trunk of their own after it, fed from the core_clk pin
set partition_clock_pins {}
foreach pin [partition_pins] {
  set iterm [$block findITerm $pin]
  lappend partition_clock_pins $iterm
  $iterm disconnect
}

# partition trunk: a root at the core_clk pin, a driver for each half of the
# row and a leaf for each pair of partitions, so that every pin sees the same
# three cells and about the same wire
set trunk_driver BUFx12f_ASAP7_75t_L
set trunk_leaf BUFx8_ASAP7_75t_L

proc trunk_cell {name master net x y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] core_clk_trunk_$name]
  set output [odb::dbNet_create $block core_clk_trunk_${name}_out]
  $output setSigType CLOCK
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $output
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  return $output
}

proc mean_x {iterms} {
  set sum 0.0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] ok x y
    set sum [expr {$sum + $x}]
  }
  return [expr {$sum / [llength $iterms] / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc build_trunk {} {
  global partition_clock_pins trunk_driver trunk_leaf
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set port [$block findBTerm core_clk]
  set box [$port getBBox]
  set keyed {}
  foreach iterm $partition_clock_pins {
    lassign [$iterm getAvgXY] ok x pin_y
    lappend keyed [list $x $iterm]
  }
  set pins {}
  foreach entry [lsort -integer -index 0 $keyed] {
    lappend pins [lindex $entry 1]
  }
  set pin_y [expr {$pin_y / double($dbu)}]
  set top_y [expr {[$box yMin] / double($dbu) - 1.0}]
  set root [trunk_cell root $trunk_driver [$port getNet] [expr {[$box xMin] / double($dbu)}] $top_y]
  set half [expr {[llength $pins] / 2}]
  foreach side {west east} from [list 0 $half] {
    set group [lrange $pins $from [expr {$from + $half - 1}]]
    set branch [trunk_cell $side $trunk_driver $root [mean_x $group] [expr {($pin_y + $top_y) / 2}]]
    for {set pair 0} {$pair < [llength $group]} {incr pair 2} {
      set two [lrange $group $pair [expr {$pair + 1}]]
      set leaf [trunk_cell $side$pair $trunk_leaf $branch [mean_x $two] [expr {$pin_y + 0.5}]]
      foreach iterm $two {
        $iterm connect $leaf
      }
    }
  }
}

# delay cells for balancing, in chains ahead of the pin that is early; one
# cell's delay is measured, the chain sized from it and then corrected, since
# each measurement is a full timing update; the placer legalizes them later
set balance_cell BUFx2_ASAP7_75t_L
set balance_tolerance 10.0
set balance_count 0

proc delay_ahead {pin cells} {
  global balance_cell balance_count
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $balance_cell]
  set iterm [$block findITerm $pin]
  lassign [$iterm getAvgXY] ok x y
  for {set cell 0} {$cell < $cells} {incr cell} {
    set net [$iterm getNet]
    set name core_clk_balance_$balance_count
    incr balance_count
    set buffer [odb::dbInst_create $block $master $name]
    set output [odb::dbNet_create $block ${name}_out]
    $output setSigType CLOCK
    $iterm disconnect
    $iterm connect $output
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
  }
}

proc arrivals {insertion} {
  estimate_parasitics -placement
  set found [dict create top [mean_clock_arrival core_clk slow]]
  foreach pin [partition_pins] {
    dict set found $pin [expr {[slow_ps $pin] + $insertion}]
  }
  return $found
}

proc latest_partition {found} {
  set latest -1e9
  foreach pin [partition_pins] {
    set latest [expr {max($latest, [dict get $found $pin])}]
  }
  return $latest
}

proc mean_partition {found} {
  set sum 0.0
  foreach pin [partition_pins] {
    set sum [expr {$sum + [dict get $found $pin]}]
  }
  return [expr {$sum / [llength [partition_pins]]}]
}

# registers below a clock net, through buffers and clock gates
proc branch_sinks {net} {
  set pending [list $net]
  set sinks {}
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[string match BUFx* [$master getName]] || [string match ICG* [$master getName]]} {
        set output [[$iterm getInst] getFirstOutput]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      } elseif {[$master getType] eq "CORE" && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend sinks $iterm
      }
    }
  }
  return $sinks
}

proc branch_mean {sinks} {
  set sum 0.0
  set counted 0
  foreach iterm $sinks {
    if {![catch {slow_ps [pin_name $iterm]} arrival]} {
      set sum [expr {$sum + $arrival}]
      incr counted
    }
  }
  return [expr {$counted ? $sum / $counted : 0.0}]
}

# the tree builder balances the clock gates' branches against the ungated
# registers only coarsely: a packer branch came 80 ps early at the fast
# corner, and 9,000 hold misses followed; every gate whose registers come
# early gets a delay chain ahead of its clock pin, measured against the mean
# of all registers under the mode mux
proc balance_gates {} {
  global balance_tolerance
  set_propagated_clock [all_clocks]
  set block [ord::get_db_block]
  set mux_net [[[$block findInst u_core_mux.u_mux] findITerm Y] getNet]
  set all [branch_sinks $mux_net]
  set gates {}
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set output [[$inst findITerm GCLK] getNet]
      if {$output ne "NULL"} {
        set sinks [branch_sinks $output]
        if {[llength $sinks]} {
          lappend gates [$inst getName]/CLK $sinks
        }
      }
    }
  }
  set step 18.0
  for {set round 0} {$round < 2} {incr round} {
    estimate_parasitics -placement
    mean_clock_arrival core_clk slow
    set reference [branch_mean $all]
    set added 0
    set cells_added 0
    foreach {pin sinks} $gates {
      set mean [branch_mean $sinks]
      if {$mean > 0.0 && $reference - $mean > $balance_tolerance} {
        set cells [expr {max(1, int(round(($reference - $mean) / $step)))}]
        delay_ahead $pin $cells
        incr added
        incr cells_added $cells
      }
    }
    puts [format "clock tree: round %d, registers at %.1f ps, %d of %d gates early, %d balance cells" \
      $round $reference $added [expr {[llength $gates] / 2}] $cells_added]
    if {!$added} {
      break
    }
  }
}

# once the register tree is built: the clock gates' branches, the
# partitions' trunk, then a common delay ahead of whichever side is early,
# then a trim at each early partition
proc level_after_tree {} {
  global balance_tolerance
  balance_gates
  build_trunk
  set_propagated_clock [all_clocks]
  set insertion [partition_insertion]
  set found [arrivals $insertion]
  puts [format "clock tree: top registers at %.1f ps, partition registers %.1f to %.1f ps" \
    [dict get $found top] [tcl::mathfunc::min {*}[lrange [dict values $found] 1 end]] [latest_partition $found]]

  set root core_clk_trunk_root/A
  set mux u_core_mux.u_mux/A1
  set step 0.0
  for {set round 0} {$round < 3} {incr round} {
    set common [expr {[dict get $found top] - [mean_partition $found]}]
    if {abs($common) <= $balance_tolerance} {
      break
    }
    set cells [expr {$step > 0 ? max(1, int(round(abs($common) / $step))) : 1}]
    delay_ahead [expr {$common > 0 ? $root : $mux}] $cells
    set found [arrivals $insertion]
    set moved [expr {abs(([dict get $found top] - [mean_partition $found]) - $common)}]
    set step [expr {max(1.0, $moved / $cells)}]
    puts [format "clock tree: %d delay cells ahead of %s, %.1f ps each" $cells [expr {$common > 0 ? $root : $mux}] $step]
  }

  set added [dict create]
  for {set round 0} {$round < 3} {incr round} {
    set top [dict get $found top]
    set changed 0
    foreach pin [partition_pins] {
      set early [expr {$top - [dict get $found $pin]}]
      if {$early <= $balance_tolerance} {
        continue
      }
      set cells [expr {max(1, int(round($early / $step)))}]
      delay_ahead $pin $cells
      dict incr added $pin $cells
      set changed 1
    }
    if {!$changed} {
      break
    }
    set found [arrivals $insertion]
  }
  foreach pin [partition_pins] {
    puts [format "clock tree: %s registers at %.1f ps, top registers at %.1f ps, %d trim cells" $pin \
      [dict get $found $pin] [dict get $found top] [expr {[dict exists $added $pin] ? [dict get $added $pin] : 0}]]
  }
  hang_write_clocks
}

# landing macros' write clocks: the macros need 50 ps of hold, and the data
# from the partitions comes about 30 ps after the registers' clock at the
# fast corner, so each write clock moves to the net of its ungated tree
# within 40 um whose arrival comes nearest 80 ps (slow corner) before the
# registers' mean; the read clocks stay on their leaves
set write_clock_lead 80.0
set write_clock_reach 40.0
proc tree_root {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUFx* [[[$driver getInst] getMaster] getName]]} {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}
proc drives_block {net} {
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      return 1
    }
  }
  return 0
}
proc hang_write_clocks {} {
  global write_clock_lead write_clock_reach
  set block [ord::get_db_block]
  estimate_parasitics -placement
  set target [expr {[mean_clock_arrival core_clk slow] - $write_clock_lead}]
  foreach inst [$block getInsts] {
    if {![string match fakeregfile_* [[$inst getMaster] getName]]} {
      continue
    }
    set iterm [$inst findITerm wclk]
    lassign [$iterm getAvgXY] ok x y
    set best ""
    foreach net [tree_nets [tree_root [$iterm getNet]]] {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || [drives_block $net]} {
        continue
      }
      set arrival [slow_ps [pin_name $driver]]
      lassign [$driver getAvgXY] ok dx dy
      set error [expr {abs($arrival - $target)}]
      set away [expr {(abs($dx - $x) + abs($dy - $y)) / double([$block getDbUnitsPerMicron])}]
      set cost [expr {max($error, 15.0) + 1e3 * max(0.0, $away - $write_clock_reach) + $away / 1e3}]
      if {$best eq "" || $cost < $best_cost} {
        set best $net
        set best_cost $cost
        set best_arrival $arrival
      }
    }
    $iterm disconnect
    $iterm connect $best
    puts [format "clock tree: %s/wclk on %s at %.1f ps, target %.1f ps" [$inst getName] [$best getName] $best_arrival $target]
  }
}
