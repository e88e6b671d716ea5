source $::env(FLOW_DIR)/scripts/open.tcl
source $::env(FLOW_DIR)/outline.tcl
source $::env(FLOW_DIR)/scripts/scan_swap.tcl

set dbu [$block getDbUnitsPerMicron]
set site_width 0.054
set row_height 0.270

# outline: the partition width is the top's, the height meets the utilization
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_width [expr {$partition_width - 2 * $partition_margin}]
set rows [expr {int(ceil(($cell_area + $macro_area) / $partition_utilization / $core_width / $row_height))}]
set rows [expr {$rows + $rows % 2}]
set core_height [expr {$rows * $row_height}]
set width $partition_width
set height [expr {$core_height + 2 * $partition_margin}]
puts [format "outline: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, die %.3f x %.3f um" \
  $cell_area $macro_area $core_width $core_height $width $height]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $width $height] \
  -core_area [list $partition_margin $partition_margin [expr {$width - $partition_margin}] [expr {$height - $partition_margin}]]
source $platform/openRoad/make_tracks.tcl

set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set middle [expr {$width / 2}]

# send buffers: stacked on the west edge, centred in height, pins facing east
set buffers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
    lappend buffers [$inst getName]
  }
}
set buffers [lsort $buffers]
if {[llength $buffers] != 2} {
  error "expected two send-buffer macros, found [llength $buffers]"
}
set macro_height 33.600
set macro_gap 1.080
set y [expr {($core_bottom + $core_top - 2 * $macro_height - $macro_gap) / 2}]
foreach name $buffers {
  place_macro -macro_name $name -location [list $core_left $y] -orientation MY
  set y [expr {$y + $macro_height + $macro_gap}]
}

# rows, end caps and taps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 1.0 -halo_width_y 1.0

source $::env(FLOW_DIR)/scripts/pins.tcl
set strap_origin [expr {$core_left + $strap_offset - $strap_width / 2}]

# south edge: transmit lanes 0 to 7 on the west half, receive lanes on the east
# half, each group's clock at its centre, link resets between the groups
proc lanes {bus first last} {
  set names {}
  for {set bit [expr {18 * $first}]} {$bit < 18 * ($last + 1)} {incr bit} {
    lappend names "${bus}\[$bit\]"
  }
  return $names
}
set transmit [concat [lanes tx_data 0 3] tx_clk tx_fclk [lanes tx_data 4 7]]
set receive [concat [lanes rx_data 0 3] rx_fclk [lanes rx_data 4 7]]
set group_gap 0.6
place_pin_row $transmit M5 $core_left [expr {$middle - $group_gap}] 0
place_pin_row {link_rst_n link_rst_req} M5 [expr {$middle - $group_gap}] [expr {$middle + $group_gap}] 0
place_pin_row $receive M5 [expr {$middle + $group_gap}] $core_right 0

# north edge: send side over the send buffers, receive side over the east half
# where the landing buffers sit in the top, clocks and test in the middle
set send [concat [bus send_row_*] [bus send_valid] [bus send_ready] [bus send_idle] [bus send_data*]]
set control_tx [concat [bus ctrl_tx_valid] [bus ctrl_tx_ready] [bus ctrl_tx_kind*] [bus ctrl_tx_tag*] [bus ctrl_tx_data*]]
set common [concat [bus scan_in*] [bus scan_out*] scan_en test_mode scan_clk core_clk core_rst_n [bus stat_*]]
set control_rx [concat [bus ctrl_rx_valid] [bus ctrl_rx_ready] [bus ctrl_rx_kind*] [bus ctrl_rx_tag*] [bus ctrl_rx_data*]]
set recv [concat [bus recv_valid] [bus recv_last] [bus recv_crc_ok] [bus recv_empty] [bus recv_release] \
  [bus recv_addr*] [bus recv_data*]]
set north [concat $send $control_tx $common $control_rx $recv]

set placed [concat $transmit $receive link_rst_n link_rst_req $north]
foreach port [get_ports *] {
  if {[lsearch -exact $placed [get_full_name $port]] < 0} {
    error "pins: port [get_full_name $port] has no place in the pin plan"
  }
}
place_pin_row $north {M5 M3} $core_left $core_right $height

# port registers: each link bit's flop, and any buffer or inverter between it
# and its pin, sits in the rows under the pin in lane order
proc is_register {inst} {
  return [regexp {^(SDFH|DFFHQN)} [[$inst getMaster] getName]]
}
proc is_repeater {inst} {
  return [regexp {^(INV|BUF)x} [[$inst getMaster] getName]]
}
proc pin_x {name} {
  global block dbu
  set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
}

proc output_chain {name} {
  global block
  set chain {}
  set net [[$block findBTerm $name] getNet]
  while {1} {
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      error "port registers: $name has no register behind it"
    }
    lappend chain $driver
    if {[is_register $driver]} {
      return [lreverse $chain]
    }
    if {![is_repeater $driver]} {
      error "port registers: $name is driven by [[$driver getMaster] getName]"
    }
    set net [[$driver findITerm A] getNet]
  }
}

# the synchronous reset puts a gate between an input pin and its register
proc input_chain {name} {
  global block
  set chain {}
  set net [[$block findBTerm $name] getNet]
  while {[llength $chain] < 3} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [$iterm getInst]
      }
    }
    if {[llength $loads] == 0} {
      puts "port registers: $name drives nothing"
      return {}
    }
    if {[llength $loads] != 1} {
      error "port registers: $name reaches [llength $loads] cells"
    }
    set load [lindex $loads 0]
    lappend chain $load
    if {[is_register $load]} {
      return $chain
    }
    set net [[$load getFirstOutput] getNet]
  }
  error "port registers: $name reaches no register within three cells"
}

# occupied stretches of each row, so that port registers step around taps
proc row_of {y} {
  global block dbu
  foreach row [$block getRows] {
    if {abs([[$row getBBox] yMin] - $y * $dbu) < 2} {
      return $row
    }
  }
  error "no row at $y"
}
set occupied [dict create]
foreach inst [$block getInsts] {
  if {[$inst isPlaced]} {
    set box [$inst getBBox]
    dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
  }
}
proc place_chain {chain x y} {
  global dbu site_width occupied
  set row [row_of $y]
  set row_box [$row getBBox]
  set bottom [$row_box yMin]
  set width 0
  set unplaced {}
  foreach inst $chain {
    if {[$inst getPlacementStatus] ne "FIRM"} {
      lappend unplaced $inst
      incr width [[$inst getMaster] getWidth]
    }
  }
  set chain $unplaced
  set site [expr {round($site_width * $dbu)}]
  set left [expr {[$row_box xMin] + round(($x * $dbu - [$row_box xMin]) / $site) * $site}]
  set spans [expr {[dict exists $occupied $bottom] ? [dict get $occupied $bottom] : {}}]
  while {1} {
    set clear 1
    foreach span $spans {
      if {$left < [lindex $span 1] && $left + $width > [lindex $span 0]} {
        set clear 0
        set left [expr {[$row_box xMin] + int(ceil(([lindex $span 1] - [$row_box xMin]) / double($site))) * $site}]
      }
    }
    if {$clear} {
      break
    }
  }
  if {$left + $width > [$row_box xMax]} {
    error "port registers: no room in the row at $y"
  }
  dict lappend occupied $bottom [list $left [expr {$left + $width}]]
  foreach inst $chain {
    $inst setOrient [$row getOrient]
    $inst setLocation $left $bottom
    $inst setPlacementStatus FIRM
    incr left [[$inst getMaster] getWidth]
  }
}

# columns of register slots, about 70% full, each column under its own pins
proc place_group {pins direction from to} {
  global core_bottom row_height
  set chains {}
  foreach pin $pins {
    if {$direction eq "output"} {
      set chain [output_chain $pin]
    } else {
      set chain [input_chain $pin]
    }
    if {[llength $chain]} {
      lappend chains [list [pin_x $pin] $chain]
    }
  }
  set slot_width 2.16
  set columns [expr {int(($to - $from) / $slot_width)}]
  set depth [expr {int(ceil([llength $chains] / double($columns)))}]
  set index 0
  foreach entry [lsort -real -index 0 $chains] {
    set column [expr {$index / $depth}]
    set level [expr {$index % $depth}]
    set x [expr {$from + $column * $slot_width}]
    place_chain [lindex $entry 1] $x [expr {$core_bottom + $level * $row_height}]
    incr index
  }
  return $depth
}
set transmit_data [lsearch -all -inline -glob $transmit tx_data*]
set receive_data [lsearch -all -inline -glob $receive rx_data*]
set transmit_rows [place_group $transmit_data output $core_left [expr {$middle - $group_gap}]]
set receive_rows [place_group $receive_data input [expr {$middle + $group_gap}] $core_right]

# the forwarded clock leaves from the centre of the transmit lanes
set forward_pin_x [pin_x tx_fclk]
set forward [[[$block findBTerm tx_fclk] getNet] getFirstOutput]
set forward [$forward getInst]
place_chain [list $forward] $forward_pin_x $core_bottom

# keep-outs: logic stays out of the register band and of a strip along the
# buffers' pins during global placement; repair and hold buffers may use both
set band_top [expr {$core_bottom + ([expr {max($transmit_rows, $receive_rows)}] + 1) * $row_height}]
set soft [odb::dbBlockage_create $block [expr {round($core_left * $dbu)}] [expr {round($core_bottom * $dbu)}] \
  [expr {round($core_right * $dbu)}] [expr {round($band_top * $dbu)}]]
$soft setSoft
set pin_strip 3.0
foreach name $buffers {
  set box [[$block findInst $name] getBBox]
  set soft [odb::dbBlockage_create $block [$box xMax] [$box yMin] \
    [expr {[$box xMax] + round($pin_strip * $dbu)}] [$box yMax]]
  $soft setSoft
}
puts [format "register band: %d transmit rows, %d receive rows, top at %.3f um" $transmit_rows $receive_rows $band_top]

# the north-west corner, where the send buses drop from the north edge to the
# send buffers' pins, kept 16 overflowed gcells on every layer after the
# control-abort change of the RTL; logic stays out of it in global placement
set corner_depth 8.0
set corner_right [expr {$core_left + 8.360 + $pin_strip}]
set soft [odb::dbBlockage_create $block [expr {round($core_left * $dbu)}] \
  [expr {round(($core_top - $corner_depth) * $dbu)}] [expr {round($corner_right * $dbu)}] [expr {round($core_top * $dbu)}]]
$soft setSoft

write_db $::env(FLOW_OUTPUT)
