# core_clk across the hierarchy: a partition's registers see its core_clk pin's
# arrival plus the partition's own insertion; the top's registers hang on
# core_clk behind the mode mux
source $::env(FLOW_DIR)/permuter/trunk.tcl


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
        delay_ahead core_clk $pin $cells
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

# A balance cell can overshoot: on the routed top eight gates whose chains
# were sized at 18 ps a cell came 60 to 100 ps after the registers' mean, and
# with them the worst skew across the levels. Behind each gate that is late
# by more than the tolerance, the chain loses its last cell, measured again
# each round.
proc trim_late_gates {} {
  global balance_tolerance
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
          lappend gates $inst $sinks
        }
      }
    }
  }
  for {set round 0} {$round < 3} {incr round} {
    estimate_parasitics -placement
    mean_clock_arrival core_clk slow
    set reference [branch_mean $all]
    set removed 0
    foreach {inst sinks} $gates {
      if {[branch_mean $sinks] - $reference <= $balance_tolerance} {
        continue
      }
      set clock_pin [$inst findITerm CLK]
      set delayed [$clock_pin getNet]
      set driver [$delayed getFirstOutput]
      if {$driver eq "NULL" || ![string match *_balance_* [[$driver getInst] getName]]} {
        continue
      }
      set cell [$driver getInst]
      set feed [[$cell findITerm A] getNet]
      foreach iterm [$delayed getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm disconnect
          $iterm connect $feed
        }
      }
      odb::dbInst_destroy $cell
      odb::dbNet_destroy $delayed
      incr removed
    }
    puts [format "clock tree: trim round %d, registers at %.1f ps, %d cells taken from late gates" \
      $round $reference $removed]
    if {!$removed} {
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
  set port [[ord::get_db_block] findBTerm core_clk]
  build_trunk core_clk $::partition_clock_pins [$port getNet] [lindex [port_xy core_clk] 0]
  set_propagated_clock [all_clocks]
  set insertion [partition_insertion core_clk]
  set found [arrivals $insertion]
  puts [format "clock tree: top registers at %.1f ps, partition registers %.1f to %.1f ps" \
    [dict get $found top] [tcl::mathfunc::min {*}[lrange [dict values $found] 1 end]] [latest_partition $found]]

  set root core_clk_trunk_root/A
  set mux u_core_mux.u_mux/A1
  set step 0.0
  for {set round 0} {$round < 3} {incr round} {
    set common [expr {[dict get $found top] + $::partition_clock_offset - [mean_partition $found]}]
    if {abs($common) <= $balance_tolerance} {
      break
    }
    set cells [expr {$step > 0 ? max(1, int(round(abs($common) / $step))) : 1}]
    delay_ahead core_clk [expr {$common > 0 ? $root : $mux}] $cells
    set found [arrivals $insertion]
    set moved [expr {abs(([dict get $found top] + $::partition_clock_offset - [mean_partition $found]) - $common)}]
    set step [expr {max(1.0, $moved / $cells)}]
    puts [format "clock tree: %d delay cells ahead of %s, %.1f ps each" $cells [expr {$common > 0 ? $root : $mux}] $step]
  }

  set added [dict create]
  for {set round 0} {$round < 3} {incr round} {
    set top [dict get $found top]
    set changed 0
    foreach pin [partition_pins] {
      set early [expr {$top + $::partition_clock_offset - [dict get $found $pin]}]
      if {$early <= $balance_tolerance} {
        continue
      }
      set cells [expr {$step > 0 ? max(1, int(round($early / $step))) : 1}]
      delay_ahead core_clk $pin $cells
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
  hang_macro_clocks
  trim_late_gates
  reorder_chains
}

# landing macros' clocks: the macros need 50 ps of hold, and the data from
# the partitions comes about 30 ps after the registers' clock at the fast
# corner, so each write clock moves to the net of its ungated tree within
# 40 um whose arrival comes nearest 80 ps (slow corner) before the registers'
# mean. On the routed top that left the write clocks no earlier than the
# partitions' registers (flat hold -34.0 ps at FF into the write data), but
# hung 130 ps ahead they loaded the tree's upper nets and its balance chains
# with long wires: a clock gate's pin reached 159 ps of slew, and 4,357
# endpoints missed hold at the tree stage (runs/top_closure.rst). The read address comes from the write port's ready input, whose budget
# counts from that mean, and the read clocks sat on leaves 45 to 140 ps ahead
# of it (setup -127 ps at global routing), so they move to the mean.
set macro_clock_lead {wclk 80.0 rclk 0.0}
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
proc hang_macro_clocks {} {
  global macro_clock_lead write_clock_reach
  set block [ord::get_db_block]
  estimate_parasitics -placement
  set mean [mean_clock_arrival core_clk slow]
  foreach inst [$block getInsts] {
    if {![string match fakeregfile_* [[$inst getMaster] getName]]} {
      continue
    }
    dict for {pin lead} $macro_clock_lead {
      set target [expr {$mean - $lead}]
      set iterm [$inst findITerm $pin]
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
      puts [format "clock tree: %s/%s on %s at %.1f ps, target %.1f ps" [$inst getName] $pin [$best getName] $best_arrival $target]
    }
  }
}

# scan chains again, by clock leaf: placement stitched each chain in
# serpentine order before the tree existed, so neighbours in a chain sat on
# different leaves and gated branches, and of the 3,560 hold cells under the
# north edge of the recorded top 2,555 fed a scan input. Each chain keeps its
# registers and its last register, a few gates clear of any synchronizer;
# the rest are taken a clock leaf at a time, nearest leaf next, nearest
# register next within the leaf.
proc scan_source {net} {
  # back through buffers to the register or scan port that drives a net
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [list port $net]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      return [list register $inst]
    }
    if {![string match BUF* $master] && ![string match HB* $master]} {
      error "scan: [$net getName] is driven by $master, not a register or buffer"
    }
    set net [[$inst findITerm A] getNet]
  }
}
proc nearest {items x y} {
  # index of the {item x y} entry nearest x y
  set best -1
  set index 0
  foreach entry $items {
    lassign $entry item ix iy
    set away [expr {abs($ix - $x) + abs($iy - $y)}]
    if {$best < 0 || $away < $best_away} {
      set best $index
      set best_away $away
    }
    incr index
  }
  return $best
}
proc reorder_chains {} {
  global scan_chains
  set block [ord::get_db_block]
  foreach {clock chains} $scan_chains {
    foreach chain $chains {
      set out [$block findBTerm "scan_out\[$chain\]"]
      set order {}
      lassign [scan_source [$out getNet]] kind item
      while {$kind eq "register"} {
        set order [linsert $order 0 $item]
        if {[llength $order] > 100000} {
          error "scan: chain $chain does not end at a port"
        }
        lassign [scan_source [[$item findITerm SI] getNet]] kind item
      }
      set in_net $item
      set names {}
      foreach bterm [$in_net getBTerms] {
        lappend names [$bterm getName]
      }
      if {"scan_in\[$chain\]" ni $names} {
        error "scan: chain $chain starts at [$in_net getName], not at scan_in\[$chain\]"
      }
      set last [lindex $order end]
      set leaves [dict create]
      set same_before 0
      set previous ""
      foreach inst $order {
        set leaf [[$inst findITerm CLK] getNet]
        if {$previous ne "" && $leaf eq $previous} {
          incr same_before
        }
        set previous $leaf
        if {$inst ne $last} {
          lassign [[$inst findITerm CLK] getAvgXY] ok x y
          dict lappend leaves [$leaf getName] [list $inst $x $y]
        }
      }
      # leaves by their centroids, from the scan input onwards
      set groups {}
      dict for {name members} $leaves {
        set sx 0.0
        set sy 0.0
        foreach entry $members {
          lassign $entry inst x y
          set sx [expr {$sx + $x}]
          set sy [expr {$sy + $y}]
        }
        lappend groups [list $members [expr {$sx / [llength $members]}] [expr {$sy / [llength $members]}]]
      }
      set bterm [lindex [$in_net getBTerms] 0]
      set box [$bterm getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set ordered {}
      while {[llength $groups]} {
        set index [nearest $groups $x $y]
        set members [lindex [lindex $groups $index] 0]
        set groups [lreplace $groups $index $index]
        while {[llength $members]} {
          set pick [nearest $members $x $y]
          lassign [lindex $members $pick] inst x y
          set members [lreplace $members $pick $pick]
          lappend ordered $inst
        }
      }
      lappend ordered $last
      if {[llength $ordered] != [llength $order]} {
        error "scan: chain $chain lost registers in reordering"
      }

      # restitch; a buffer left driving nothing goes
      set old {}
      set net $in_net
      foreach inst $ordered {
        set si [$inst findITerm SI]
        set was [$si getNet]
        if {$was ne $net} {
          lappend old [$was getName]
          $si disconnect
          $si connect $net
        }
        set net [[$inst findITerm QN] getNet]
      }
      set removed 0
      set old [lsort -unique $old]
      while {[llength $old]} {
        set net [$block findNet [lindex $old 0]]
        set old [lrange $old 1 end]
        if {$net eq "NULL"} {
          continue
        }
        set loads 0
        foreach iterm [$net getITerms] {
          if {[$iterm isInputSignal]} {
            incr loads
          }
        }
        if {$loads || [llength [$net getBTerms]]} {
          continue
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match {[BH][UB]*} [[[$driver getInst] getMaster] getName]]} {
          continue
        }
        set inst [$driver getInst]
        lappend old [[[$inst findITerm A] getNet] getName]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr removed
      }
      set same_after 0
      set previous ""
      foreach inst $ordered {
        set leaf [[$inst findITerm CLK] getNet]
        if {$previous ne "" && $leaf eq $previous} {
          incr same_after
        }
        set previous $leaf
      }
      puts [format "scan chain %s: %d registers on %d leaves, hops within a leaf %d before, %d after, %d buffers removed" \
        $chain [llength $ordered] [dict size $leaves] $same_before $same_after $removed]
    }
  }
}
