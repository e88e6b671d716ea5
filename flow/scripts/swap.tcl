# Repair on the routed database that keeps every wire. A cell changes only
# between the threshold-voltage flavors of one cell (R, L and SL): they share
# outline, pins and pin shapes and differ only in the implant layers, so the
# routed wiring and its extraction stay as they are and the stage needs no
# router. Setup endpoints take the fastest flavor on their paths where hold
# through the cell keeps a guard; hold endpoints then take the slowest flavor
# on theirs where setup through the cell keeps a guard. Sequential cells,
# clock gates, clock-tree cells and cells that are not to be touched stay.
source $::env(FLOW_DIR)/scripts/open.tcl
set reports $::env(FLOW_REPORTS)
set stage $::env(FLOW_STAGE)
set build [file dirname $::env(FLOW_OUTPUT)]

# margins in ps; a level's hook may set them
set swap_setup_target 0
set swap_hold_target 0
set swap_hold_guard 10
set swap_setup_guard 30
set swap_passes 12
set swap_paths 20000
# the specification allows SLVT on at most 32% of the cells
set swap_slvt_share 0.30
set hook $::env(FLOW_DIR)/$level/$stage.tcl
if {[file exists $hook]} {
  source $hook
}

# the platform has one set of extraction rules, so every corner reads the same parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set spef $build/$stage.spef
write_spef $spef
foreach corner $corners {
  read_spef -corner $corner $spef
}

set slow [lindex $corners 0]
set fast [lindex $corners end]

proc worst {delay scene} {
  return [get_property [lindex [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1 \
                                  -sort_by_slack] 0] slack]
}
proc failing {delay scene} {
  return [llength [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 100000 \
                     -endpoint_path_count 1 -slack_max 0]]
}
# worst slacks after each pass, and the failing endpoints before and after
proc summary {label {count 0}} {
  global slow fast
  set line [format "swap: %-14s setup %8.1f ps  hold %8.1f ps" $label [worst max $slow] [worst min $fast]]
  if {$count} {
    append line [format "  failing: setup %d, hold %d endpoints" [failing max $slow] [failing min $fast]]
  }
  puts $line
}

# a cell that may change flavor: a combinational cell of the kit with all three
# flavors, off the clock network and free to touch
proc swappable {inst} {
  if {[$inst isDoNotTouch]} {
    return 0
  }
  set master [$inst getMaster]
  if {[$master isSequential] || [$master isBlock] || ![regexp {_ASAP7_75t_(R|L|SL)$} [$master getName]]} {
    return 0
  }
  if {[string match ICG* [$master getName]]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 0
    }
  }
  return 1
}

proc flavored {inst vt} {
  return [regsub {_(R|L|SL)$} [[$inst getMaster] getName] "_$vt"]
}

# the worst slack through an instance's outputs, in setup or hold
proc output_slack {inst which} {
  set worst 1e30
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set pin [get_pins -quiet [$iterm getName]]
    if {$pin eq ""} {
      continue
    }
    set slack [get_property $pin slack_$which]
    if {$slack ne "INF" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# one swap, by the timer so that it updates its graph; a swap that the timer
# refuses is logged and left out
set refused 0
proc swap_to {inst to} {
  global refused log
  set from [[$inst getMaster] getName]
  if {[catch {replace_cell [$inst getName] $to} done] || !$done} {
    puts $log "refused [$inst getName] $from $to: $done"
    incr refused
    return 0
  }
  return 1
}

# instances on the data part of each path, in path order
proc path_instances {end} {
  global block
  set insts {}
  foreach point [get_property $end points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output"} {
      continue
    }
    set name [get_full_name $pin]
    set inst [$block findInst [string range $name 0 [expr {[string last / $name] - 1}]]]
    if {$inst ne "NULL" && [lsearch -exact $insts $inst] < 0} {
      lappend insts $inst
    }
  }
  return $insts
}

# clock nets carry the CLOCK type from the tree stage; count what is left out
set clock_cells 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK" && [$iterm isOutputSignal]} {
      incr clock_cells
      break
    }
  }
}
puts "swap: $clock_cells cells drive clock nets and keep their flavor"

set log [open $reports/$stage.swaps.txt w]
summary before 1
set total 0

# cells that count towards the SLVT share, fill, decap and taps aside
set counted 0
set slvt 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    continue
  }
  incr counted
  if {[string match *_75t_SL $name]} {
    incr slvt
  }
}
set slvt_budget [expr {int($swap_slvt_share * $counted) - $slvt}]
puts [format "swap: %d of %d cells are SLVT, %d more allowed" $slvt $counted $slvt_budget]

# setup: one flavor faster along each failing path each pass (R to L, L to SL
# while the SLVT share allows)
for {set pass 1} {$pass <= $swap_passes} {incr pass} {
  set ends [find_timing_paths -path_delay max -scenes $slow -group_path_count $swap_paths \
              -endpoint_path_count 1 -slack_max $swap_setup_target -sort_by_slack]
  if {![llength $ends]} {
    break
  }
  # the paths first, since a swap makes the timer's path objects stale
  set paths {}
  foreach end $ends {
    lappend paths [path_instances $end]
  }
  set done {}
  set swapped 0
  foreach insts $paths {
    foreach inst $insts {
      if {[dict exists $done $inst] || ![swappable $inst] ||
          [string match *_SL [[$inst getMaster] getName]]} {
        continue
      }
      dict set done $inst 1
      if {[output_slack $inst min] < $swap_hold_guard} {
        continue
      }
      set from [[$inst getMaster] getName]
      if {[string match *_R $from]} {
        set to [flavored $inst L]
      } elseif {$slvt_budget > 0} {
        set to [flavored $inst SL]
      } else {
        continue
      }
      if {![swap_to $inst $to]} {
        continue
      }
      if {[string match *_SL $to]} {
        incr slvt_budget -1
      }
      puts $log "setup $pass [$inst getName] $from [[$inst getMaster] getName]"
      incr swapped
    }
  }
  incr total $swapped
  summary "setup pass $pass"
  if {!$swapped} {
    break
  }
}

# hold: the slowest flavor along each failing path, where setup keeps its guard
for {set pass 1} {$pass <= $swap_passes} {incr pass} {
  set ends [find_timing_paths -path_delay min -scenes $fast -group_path_count $swap_paths \
              -endpoint_path_count 1 -slack_max $swap_hold_target -sort_by_slack]
  if {![llength $ends]} {
    break
  }
  # the paths first, since a swap makes the timer's path objects stale
  set paths {}
  foreach end $ends {
    lappend paths [path_instances $end]
  }
  set done {}
  set swapped 0
  foreach insts $paths {
    foreach inst $insts {
      if {[dict exists $done $inst] || ![swappable $inst] ||
          [string match *_R [[$inst getMaster] getName]]} {
        continue
      }
      dict set done $inst 1
      if {[output_slack $inst max] < $swap_setup_guard} {
        continue
      }
      set from [[$inst getMaster] getName]
      if {![swap_to $inst [flavored $inst R]]} {
        continue
      }
      if {[string match *_SL $from]} {
        incr slvt_budget
      }
      puts $log "hold $pass [$inst getName] $from [[$inst getMaster] getName]"
      incr swapped
    }
  }
  incr total $swapped
  summary "hold pass $pass"
  if {!$swapped} {
    break
  }
}
close $log
puts "swap: $total cells changed flavor, $refused swaps refused"
summary after 1

# extraction dropped the router's patches from this session's database, so
# the swaps go onto the database as read, in a session of its own
exec openroad -python -no_splash $::env(FLOW_DIR)/scripts/swap_apply.py $::env(FLOW_INPUT) \
  $reports/$stage.swaps.txt $::env(FLOW_OUTPUT) >@ stdout 2>@ stderr
source $::env(FLOW_DIR)/scripts/report.tcl
