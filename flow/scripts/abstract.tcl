source $::env(FLOW_DIR)/scripts/open.tcl

# one corner a session, so that each view keeps its own clock-to-output
set corner [lindex $corners 0]
set views [file dirname $::env(FLOW_OUTPUT)]
estimate_parasitics -placement

# ideal clocks until the partition has a tree: every stage of the clock network (the
# mode muxes and the clock gates) and every net of it is annotated with no delay and
# no slew, so the model finds zero insertion instead of the delay of unbuffered nets
# that reach over a thousand registers. The buffer that drives a clock out of a port
# is the first cell after the ideal network and keeps its delay.
set stages {}
set nets {}
set drivers {}
set pending {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set net [[$block findBTerm [get_full_name $source]] getNet]
    lappend drivers $source
    lappend pending $net
  }
}
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if {$net eq "NULL" || [dict exists $nets [$net getName]]} {
    continue
  }
  dict set nets [$net getName] $net
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set gate [string match ICG* [$master getName]]
    if {[$master isBlock] || (!$gate && [$master findMTerm CLK] ne "NULL")} {
      continue
    }
    foreach output [$inst getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
        continue
      }
      if {[llength [[$output getNet] getBTerms]]} {
        continue
      }
      dict set stages [$inst getName] $inst
      lappend pending [$output getNet]
    }
  }
}
foreach {name inst} $stages {
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal]} {
      continue
    }
    set to [get_pins $name/[[$output getMTerm] getName]]
    lappend drivers $to
    foreach input [$inst getITerms] {
      if {![$input isInputSignal]} {
        continue
      }
      set from [get_pins $name/[[$input getMTerm] getName]]
      if {[llength [get_timing_edges -from $from -to $to]]} {
        set_assigned_delay -cell -from $from -to $to 0
      }
    }
    set_assigned_transition 0 $to
  }
}
foreach driver $drivers {
  if {[llength [get_ports -quiet [get_full_name $driver]]]} {
    set net [get_nets [get_full_name $driver]]
  } else {
    set net [get_nets -of_objects $driver]
  }
  foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set_assigned_delay -net -from $driver -to $load 0
  }
}
puts [format "ideal clock network: %d stages, %d nets" [dict size $stages] [dict size $nets]]
report_clock_latency

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$level.lef
}
write_timing_model -library_name ${level}_$corner -cell_name $level $views/${level}_$corner.lib
