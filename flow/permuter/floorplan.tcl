source $::env(FLOW_DIR)/scripts/open.tcl
source $::env(FLOW_DIR)/outline.tcl
source $::env(FLOW_DIR)/scripts/scan_swap.tcl

set dbu [$block getDbUnitsPerMicron]
set row_height 0.270
set top_margin 0.540

# partitions by port, from the link pins that they drive
set ports {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "link_port"} {
    continue
  }
  set net [[$inst findITerm tx_fclk] getNet]
  set port -1
  foreach bterm [$net getBTerms] {
    regexp {^p([0-9]+)_tx_fclk$} [$bterm getName] -> port
  }
  if {$port < 0} {
    error "partition [$inst getName] drives no p*_tx_fclk pin"
  }
  dict set ports $port $inst
}
if {[dict size $ports] != $partitions} {
  error "expected $partitions partitions, found [dict size $ports]"
}
set partition_master [[ord::get_db] findMaster link_port]
set partition_width [expr {[$partition_master getWidth] / double($dbu)}]
set partition_height [expr {[$partition_master getHeight] / double($dbu)}]

# outline: the partition row sets the width; the strip above it holds the
# top's own cells and the landing buffers at the utilization target, but
# never less than the landing macros need
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master getName] eq "link_port"} {
    continue
  } elseif {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set width [expr {$partitions * $partition_width + ($partitions - 1) * $channel}]
set own_area [expr {($cell_area + $macro_area) / $top_utilization}]
set lift 0.540
set height [expr {($partitions * $partition_width * $partition_height + $own_area) / $width}]
set height [expr {max($height, $lift + $partition_height + $top_strip_min + $top_margin)}]
set height [expr {round($height / $row_height) * $row_height}]
set height [expr {$height + $top_routing_rows * $row_height}]
set strip [expr {$height - $lift - $partition_height}]
set own [expr {$width * $height - $partitions * $partition_width * $partition_height}]
puts [format "outline: cells %.1f um2, macros %.1f um2, die %.3f x %.3f um, strip %.3f um, own area %.1f um2, utilization %.1f%%" \
  $cell_area $macro_area $width $height $strip $own [expr {100 * ($cell_area + $macro_area) / $own}]]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $width $height] \
  -core_area [list 0 0 $width [expr {$height - $top_margin}]]
source $platform/openRoad/make_tracks.tcl
set core_left 0.0

# partitions in port order from the west, each lifted off the die edge so
# that its link pins meet the top's pins through a short stub
dict for {port inst} $ports {
  set x [expr {$port * ($partition_width + $channel)}]
  place_macro -macro_name [$inst getName] -location [list $x $lift] -orientation R0 -exact
}
set strip_bottom [expr {$lift + $partition_height}]

# landing buffers: each port's pair back to back over its partition's receive
# half, pins facing out to the logic on either side
set macro_width 8.360
set macro_height 28.000
set site_width 0.054
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_64x64"} {
    continue
  }
  if {![regexp {u_landing([0-9]+)\.u_sram\.u_(low|high)$} [$inst getName] -> port half]} {
    error "landing macro [$inst getName] has no port in its name"
  }
  set centre [expr {$port * ($partition_width + $channel) + 0.75 * $partition_width}]
  set y [expr {$strip_bottom + ($strip - $top_margin - $macro_height) / 2}]
  if {$landing_row eq "north"} {
    set y [expr {$height - $top_margin - $macro_height}]
  }
  if {$landing_row eq "stacked"} {
    # turned on their side and stacked, the pair takes 16.7 um of the
    # strip's height instead of 28, the lower macro's pins facing south and
    # the upper one's north
    set x [expr {min($centre - $macro_height / 2, $width - $macro_height - 1.0)}]
    set y [expr {$strip_bottom + round(($strip - $top_margin - 2 * $macro_width) / 2 / $row_height) * $row_height}]
    # place_macro checks the unturned outline against the core, so the
    # database places these directly
    if {$half eq "high"} {
      set y [expr {$y + $macro_width}]
    }
    $inst setOrient [expr {$half eq "low" ? "R90" : "R270"}]
    $inst setLocation [expr {round($x / $site_width) * round($site_width * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
  } elseif {$half eq "low"} {
    place_macro -macro_name [$inst getName] -location [list [expr {$centre - $macro_width}] $y] -orientation R0
  } else {
    place_macro -macro_name [$inst getName] -location [list $centre $y] -orientation MY
  }
  lappend landing($port) $inst
}

# rows, end caps and taps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 1.0 -halo_width_y 1.0

source $::env(FLOW_DIR)/scripts/pins.tcl
set strap_origin [expr {$core_left + $strap_offset - $strap_width / 2}]

# south edge: each link pin straight under the partition pin that it feeds
set transform_pins {}
foreach bterm [$block getBTerms] {
  if {![regexp {^p[0-9]+_} [$bterm getName]]} {
    continue
  }
  set target ""
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "link_port"} {
      set target $iterm
    }
  }
  if {$target eq ""} {
    error "pins: [$bterm getName] reaches no partition"
  }
  set box [$target getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  place_pin -pin_name [$bterm getName] -layer M5 -location [list $x 0] -pin_size {0.024 0.192} \
    -force_to_die_boundary
  lappend transform_pins [$bterm getName]
}

# north edge: groups in order from the west, each centred where its logic is
# and pushed east only where it would overlap the one before
proc bus {pattern} {
  set names {}
  foreach port [get_ports $pattern] {
    lappend names [get_full_name $port]
  }
  return [lsort -dictionary $names]
}
set pin_pitch 0.080
set groups {}
set test [concat [bus h*] irq [bus scan_*] test_mode]
lappend groups [list $test [expr {$pin_pitch * [llength $test] / 2 + 1.0}]]
# each write port spans its landing pair, the low data word over the low
# macro and the high word over the high one, since each word leaves its
# macro's outer edge
for {set port 0} {$port < $partitions} {incr port} {
  set data [bus wr${port}_data*]
  set names [concat [lrange $data 0 63] [bus wr${port}_valid] [bus wr${port}_ready] [bus wr${port}_addr*] \
    [lrange $data 64 end]]
  # over a pair flush with the north edge only M5 reaches the pins
  set layers [expr {$landing_row eq "north" ? "M5" : "M5 M3"}]
  lappend groups [list $names [expr {$port * ($partition_width + $channel) + 0.75 * $partition_width}] \
    [expr {max(2 * $macro_width + 2.0, $write_pin_span)}] $layers]
}
set routing_list [bus route_*]
if {$routing_list_pins eq "west"} {
  lappend groups [list $routing_list [expr {$pin_pitch * ([llength $test] + [llength $routing_list] / 2) + 2.0}]]
  set routing_list {}
}
set ingress [concat $routing_list [bus row0_*]]
set ingress [concat $ingress core_clk core_rst_n [bus row1_*]]
lappend groups [list $ingress [expr {$width / 2}]]

set placed_north {}
set edge 1.0
foreach group [lsort -real -index 1 $groups] {
  lassign $group names centre span layers
  if {$layers eq ""} {
    set layers {M5 M3}
  }
  set span [expr {max($pin_pitch * [llength $names], $span eq "" ? 0.0 : $span)}]
  set from [expr {max($edge, min($centre - $span / 2, $width - 1.0 - $span))}]
  set to [expr {$from + $span}]
  if {$to > $width - 1.0} {
    error "pins: the north edge is full at [lindex $names 0]"
  }
  # a row whose last track falls in a strap's keep-out is stretched a little
  while {[catch {place_pin_row $names $layers $from $to $height} message]} {
    if {$to > $from + $span + 2.0} {
      error $message
    }
    set to [expr {$to + 0.2}]
  }
  set edge [expr {$to + 0.5}]
  set placed_north [concat $placed_north $names]
}

set placed [concat $transform_pins $placed_north]
foreach port [get_ports *] {
  if {[lsearch -exact $placed [get_full_name $port]] < 0} {
    error "pins: port [get_full_name $port] has no place in the pin plan"
  }
}

# clock muxes: each at its functional clock pin, so that every tree starts
# at the edge where its clock enters and not where the placer left the mux
foreach inst [$block getInsts] {
  set input [$inst findITerm A1]
  if {![string match *_mux.u_mux [$inst getName]] || $input eq "NULL" || [$input getNet] eq "NULL"} {
    continue
  }
  set pins [[$input getNet] getBTerms]
  if {[llength $pins] != 1} {
    continue
  }
  set box [[lindex $pins 0] getBBox]
  set x [expr {round(([$box xMin] + [$box xMax]) / 2.0 / $dbu / $site_width) * $site_width}]
  set y [expr {round(($height - $top_margin) / $row_height - 2) * $row_height}]
  foreach row [$block getRows] {
    if {[[$row getBBox] yMin] == round($y * $dbu)} {
      set orient [$row getOrient]
    }
  }
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
  puts [format "clock mux %s at %.3f %.3f beside %s" [$inst getName] $x $y [[lindex $pins 0] getName]]
}

# keep-outs: a strip along each landing macro's pins stays free of logic in
# global placement, for the hold buffers that its inputs need
set pin_strip 3.0
foreach port [array names landing] {
  foreach inst $landing($port) {
    set box [$inst getBBox]
    set strip_width [expr {round($pin_strip * $dbu)}]
    switch [$inst getOrient] {
      MY {set area [list [$box xMax] [$box yMin] [expr {[$box xMax] + $strip_width}] [$box yMax]]}
      R90 {set area [list [$box xMin] [expr {[$box yMin] - $strip_width}] [$box xMax] [$box yMin]]}
      R270 {set area [list [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $strip_width}]]}
      default {set area [list [expr {[$box xMin] - $strip_width}] [$box yMin] [$box xMin] [$box yMax]]}
    }
    set soft [odb::dbBlockage_create $block {*}$area]
    $soft setSoft
  }
}

write_db $::env(FLOW_OUTPUT)
