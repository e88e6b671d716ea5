suppress_message PPL 70

# edge pins: track positions that keep clear of the M5 straps, which pdngen
# centres strap_offset from the core's left edge
proc pin_slots {layer from to} {
  global strap_width strap_spacing strap_pitch strap_origin
  set pitch [expr {$layer eq "M5" ? 0.048 : 0.036}]
  set offset [expr {$layer eq "M5" ? 0.012 : 0.009}]
  set slots {}
  for {set k [expr {int(ceil(($from - $offset) / $pitch))}]} {1} {incr k} {
    set x [expr {$offset + $k * $pitch}]
    if {$x > $to} {
      break
    }
    if {$layer eq "M5"} {
      set phase [expr {fmod($x - $strap_origin + $strap_pitch, $strap_pitch)}]
      if {$phase < 2 * $strap_width + $strap_spacing + 0.1 || $phase > $strap_pitch - 0.1} {
        continue
      }
    }
    lappend slots $x
  }
  return $slots
}

# spread the pins evenly between two x positions, layers taken in turn, each
# pin on the free track of its layer nearest its share, east of the pin before
proc place_pin_row {pins layers from to y} {
  set count [llength $pins]
  foreach layer $layers {
    set slots($layer) [pin_slots $layer $from $to]
  }
  set index 0
  set last -1.0
  foreach pin $pins {
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    set want [expr {$from + ($index + 0.5) * ($to - $from) / $count}]
    set x ""
    foreach slot $slots($layer) {
      if {$slot <= $last} {
        continue
      }
      if {$x ne "" && abs($slot - $want) >= abs($x - $want)} {
        break
      }
      set x $slot
    }
    if {$x eq ""} {
      error "pins: no free $layer track for $pin between $from and $to"
    }
    set last $x
    set length [expr {$layer eq "M5" ? 0.192 : 0.180}]
    set size [expr {$layer eq "M5" ? 0.024 : 0.018}]
    place_pin -pin_name $pin -layer $layer -location [list $x $y] -pin_size [list $size $length] \
      -force_to_die_boundary
    incr index
  }
}
proc bus {pattern} {
  set names {}
  foreach port [get_ports $pattern] {
    lappend names [get_full_name $port]
  }
  return [lsort -dictionary $names]
}

