# The tree stage reads the functional constraints alone, where scan_clk is
# idle, so the partitions' scan_clk pins were left on the port's net. That net
# runs unbuffered along the die and, at global routing, reached the far
# partition about 1 ns after the top's registers at the fast corner, so every
# link input failed hold in shift mode. The pins get a trunk like core_clk's,
# fed from the scan_clk pin and balanced against the registers under the core
# mode mux, which carries scan_clk in shift mode.
source $::env(FLOW_DIR)/permuter/trunk.tcl

set scan_pins {}
foreach inst $::partitions {
  lappend scan_pins [$inst findITerm scan_clk]
}
foreach inst $::partitions {
  $inst setDoNotTouch 0
}
foreach iterm $scan_pins {
  $iterm disconnect
}
lassign [port_xy scan_clk] x y
set feed [trunk_cell scan_clk feed $trunk_driver [[$block findBTerm scan_clk] getNet] $x $y]
build_trunk scan_clk $scan_pins $feed [lindex [port_xy core_clk] 0]
foreach inst $::partitions {
  $inst setDoNotTouch 1
}
set_propagated_clock [all_clocks]

proc scan_arrivals {} {
  global scan_pins
  estimate_parasitics -placement
  # the mean over every register also brings the arrivals up to date
  mean_clock_arrival scan_clk slow
  set insertion [partition_insertion scan_clk]
  set mux_net [[[[ord::get_db_block] findInst u_core_mux.u_mux] findITerm Y] getNet]
  set found [dict create top [branch_mean [branch_sinks $mux_net] scan_clk]]
  foreach iterm $scan_pins {
    set pin [[$iterm getInst] getName]/scan_clk
    dict set found $pin [expr {[slow_ps $pin scan_clk] + $insertion}]
  }
  return $found
}

proc partition_mean {found} {
  set values [lrange [dict values $found] 1 end]
  return [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}$values]] / [llength $values]}]
}

# a common delay ahead of the trunk's root, then a trim at each early partition
set found [scan_arrivals]
set root scan_clk_trunk_root/A
set step 0.0
for {set round 0} {$round < 3} {incr round} {
  set early [expr {[dict get $found top] - [partition_mean $found]}]
  puts [format "scan trunk: top registers at %.1f ps, partition registers at %.1f ps on average" \
    [dict get $found top] [partition_mean $found]]
  if {$early <= $balance_tolerance} {
    break
  }
  set cells [expr {$step > 0 ? max(1, int(round($early / $step))) : 1}]
  delay_ahead scan_clk $root $cells
  set found [scan_arrivals]
  set moved [expr {$early - ([dict get $found top] - [partition_mean $found])}]
  set step [expr {max(1.0, $moved / $cells)}]
  puts [format "scan trunk: %d delay cells ahead of the root, %.1f ps each" $cells $step]
}
foreach inst $::partitions {
  $inst setDoNotTouch 0
}
for {set round 0} {$round < 3} {incr round} {
  set changed 0
  foreach pin [lrange [dict keys $found] 1 end] {
    set early [expr {[dict get $found top] - [dict get $found $pin]}]
    if {$early > $balance_tolerance} {
      delay_ahead scan_clk $pin [expr {$step > 0 ? max(1, int(round($early / $step))) : 1}]
      set changed 1
    }
  }
  if {!$changed} {
    break
  }
  set found [scan_arrivals]
}
foreach inst $::partitions {
  $inst setDoNotTouch 1
}
dict for {pin arrival} $found {
  puts [format "scan trunk: %s at %.1f ps" $pin $arrival]
}

# hclk's tree is short and core_clk's long, so in shift mode, where both carry
# scan_clk, the bus registers clocked about 450 ps before the core registers
# at global routing and every crossing between them failed hold. A chain of
# delay cells on the bus mux's scan input evens them out in shift mode alone.
proc tree_means {} {
  estimate_parasitics -placement
  mean_clock_arrival scan_clk slow
  set block [ord::get_db_block]
  set means {}
  foreach mux {u_core_mux u_hclk_mux} {
    set net [[[$block findInst $mux.u_mux] findITerm Y] getNet]
    lappend means [branch_mean [branch_sinks $net] scan_clk]
  }
  return $means
}
set bus_pin u_hclk_mux.u_mux/B1
lassign [tree_means] core bus
for {set round 0} {$round < 3 && $core - $bus > $balance_tolerance} {incr round} {
  set cells [expr {$step > 0 ? max(1, int(round(($core - $bus) / $step))) : 1}]
  delay_ahead scan_clk $bus_pin $cells
  lassign [tree_means] core moved
  set step [expr {max(1.0, ($moved - $bus) / $cells)}]
  set bus $moved
  puts [format "scan trunk: %d delay cells ahead of %s, core registers at %.1f ps, bus registers at %.1f ps" \
    $cells $bus_pin $core $bus]
}
