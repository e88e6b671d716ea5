# one chain or more per clock domain, stitched in placement order so that
# each shift path is a short hop; SDFH has QN only, so every stage inverts
proc chain_order {insts} {
  global block
  set band [expr {10 * [$block getDbUnitsPerMicron]}]
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    lappend keyed [list $inst $row [expr {$row % 2 ? -$x : $x}]]
  }
  set ordered {}
  foreach entry [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] {
    lappend ordered [lindex $entry 0]
  }
  return $ordered
}

# a register whose data comes from another domain is a synchronizer's first
# stage, and no chain may end on one; a few gates back is enough to see it
proc crosses_domain {inst members} {
  set nets [list [[$inst findITerm D] getNet]]
  for {set depth 0} {$depth < 3} {incr depth} {
    set next {}
    foreach net $nets {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        continue
      }
      set source [$driver getInst]
      if {[[$source getMaster] isSequential]} {
        if {![dict exists $members [$source getName]]} {
          return 1
        }
        continue
      }
      foreach iterm [$source getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          lappend next [$iterm getNet]
        }
      }
    }
    set nets $next
  }
  return 0
}

proc port_net {name} {
  global block
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: no port $name"
  }
  return $bterm
}

set stitched 0
foreach {clock chains} $scan_chains {
  set members [dict create]
  set insts {}
  foreach register [all_registers -clock [get_clocks $clock] -edge_triggered] {
    set inst [sta::sta_to_db_inst $register]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      dict set members [$inst getName] 1
      lappend insts $inst
    }
  }
  set ordered [chain_order $insts]
  set count [llength $chains]
  set length [expr {int(ceil([llength $ordered] / double($count)))}]

  foreach chain $chains {
    set first [expr {[lsearch -exact $chains $chain] * $length}]
    set part [lrange $ordered $first [expr {$first + $length - 1}]]
    for {set index [expr {[llength $part] - 1}]} {$index > 0} {incr index -1} {
      if {![crosses_domain [lindex $part $index] $members]} {
        break
      }
    }
    set part [concat [lreplace $part $index $index] [list [lindex $part $index]]]

    set net [[port_net "scan_in\[$chain\]"] getNet]
    foreach inst $part {
      set si [$inst findITerm SI]
      $si disconnect
      $si connect $net
      set qn [$inst findITerm QN]
      set net [$qn getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan"]
        $qn connect $net
      }
    }

    # the scan output is tied off in the RTL: its driver takes the chain's end
    set out [port_net "scan_out\[$chain\]"]
    set driver [[$out getNet] getFirstOutput]
    if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
      set input [[$driver getInst] findITerm A]
      $input disconnect
      $input connect $net
    } else {
      $out disconnect
      $out connect $net
    }
    puts "scan chain $chain: $clock, [llength $part] registers"
    incr stitched [llength $part]
  }
}
puts "scan registers stitched: $stitched"
