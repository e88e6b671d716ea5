# clock cells placed by hand at the top: trunks to the partitions' clock pins
# and delay chains that balance them, each named after its clock

# a partition's registers see a clock pin's arrival plus the partition's own
# insertion, which its slow view gives as the pin's clock-tree path
proc partition_insertion {clock_pin} {
  set lib [lindex $::env(FLOW_BLOCK_LIBS_SLOW) 0]
  set file [open $lib]
  set text [read $file]
  close $file
  set start [string first "pin(\"$clock_pin\")" $text]
  set text [string range $text $start [string first {pin(} $text [expr {$start + 10}]]]
  if {![regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"} $text -> insertion]} {
    error "clock tree: no $clock_pin insertion in $lib"
  }
  return $insertion
}

proc slow_ps {pin {clock core_clk}} {
  set arrival [::clock_arrival::at_vertex [lindex [[get_pins $pin] vertices] 0] rise 1]
  return [expr {[dict get $arrival $clock slow] * 1e12}]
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

proc branch_mean {sinks {clock core_clk}} {
  set sum 0.0
  set counted 0
  foreach iterm $sinks {
    if {![catch {slow_ps [[$iterm getInst] getName]/[[$iterm getMTerm] getName] $clock} arrival]} {
      set sum [expr {$sum + $arrival}]
      incr counted
    }
  }
  return [expr {$counted ? $sum / $counted : 0.0}]
}

proc trunk_cell {clock name master net x y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${clock}_trunk_$name]
  set output [odb::dbNet_create $block ${clock}_trunk_${name}_out]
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

# delay cells for balancing, in chains ahead of the pin that is early; one
# cell's delay is measured, the chain sized from it and then corrected, since
# each measurement is a full timing update; the placer legalizes them later
set balance_cell BUFx2_ASAP7_75t_L
set balance_tolerance 10.0
set balance_count 0

proc delay_ahead {clock pin cells} {
  global balance_cell balance_count
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $balance_cell]
  set iterm [$block findITerm $pin]
  lassign [$iterm getAvgXY] ok x y
  for {set cell 0} {$cell < $cells} {incr cell} {
    set net [$iterm getNet]
    set name ${clock}_balance_$balance_count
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

# partition trunk: a root on the given net at the north edge, a driver for
# each half of the row and a leaf for each pair of partitions, so that every
# pin sees the same three cells and about the same wire
set trunk_driver BUFx12f_ASAP7_75t_L
set trunk_leaf BUFx8_ASAP7_75t_L

proc port_xy {name} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set box [[$block findBTerm $name] getBBox]
  return [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu) - 1.0}]]
}

proc build_trunk {clock clock_pins net root_x} {
  global trunk_driver trunk_leaf
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set keyed {}
  foreach iterm $clock_pins {
    lassign [$iterm getAvgXY] ok x pin_y
    lappend keyed [list $x $iterm]
  }
  set pins {}
  foreach entry [lsort -integer -index 0 $keyed] {
    lappend pins [lindex $entry 1]
  }
  set pin_y [expr {$pin_y / double($dbu)}]
  set top_y [lindex [port_xy core_clk] 1]
  set root [trunk_cell $clock root $trunk_driver $net $root_x $top_y]
  set half [expr {[llength $pins] / 2}]
  foreach side {west east} from [list 0 $half] {
    set group [lrange $pins $from [expr {$from + $half - 1}]]
    set branch [trunk_cell $clock $side $trunk_driver $root [mean_x $group] [expr {($pin_y + $top_y) / 2}]]
    for {set pair 0} {$pair < [llength $group]} {incr pair 2} {
      set two [lrange $group $pair [expr {$pair + 1}]]
      set leaf [trunk_cell $clock $side$pair $trunk_leaf $branch [mean_x $two] [expr {$pin_y + 0.5}]]
      foreach iterm $two {
        $iterm connect $leaf
      }
    }
  }
}
