proc is_register {inst} {
  return [regexp {^(SDFH|DFFHQN)} [[$inst getMaster] getName]]
}

# transmit: the launch flop behind each tx_data pin and the inverter that
# restores its polarity. The buffer that placement left before the pin goes,
# and a strong inverter drives the pin itself, because each cell on the way
# adds its late and early derates to the window. Every bit gets the same fast
# flop and inverter, and repair leaves them alone.
set launch_flop SDFHx4_ASAP7_75t_SL
set data_inverter INVx4_ASAP7_75t_SL
set scan_master BUFx2_ASAP7_75t_R
set transmit {}
set receive {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![string match tx_data* $name]} {
    continue
  }
  set pin_net [$bterm getNet]
  set net $pin_net
  set buffers {}
  set inverters {}
  while {1} {
    set inst [[$net getFirstOutput] getInst]
    if {[is_register $inst]} {
      break
    }
    if {[llength [$net getITerms]] != 2 && $net ne $pin_net} {
      error "$name: [$net getName] has loads beside the launch path"
    }
    if {[string match INV* [[$inst getMaster] getName]]} {
      lappend inverters $inst
    } else {
      lappend buffers $inst
    }
    set net [[$inst findITerm A] getNet]
  }
  if {[llength $inverters] != 1} {
    error "$name: [llength $inverters] inverters between the launch flop and the pin"
  }
  set inverter [lindex $inverters 0]

  # the inverter takes over the pin
  foreach buffer $buffers {
    set output [[$buffer findITerm Y] getNet]
    [$buffer findITerm A] disconnect
    [$buffer findITerm Y] disconnect
    odb::dbInst_destroy $buffer
    if {$output ne $pin_net} {
      odb::dbNet_destroy $output
    }
  }
  set output [[$inverter findITerm Y] getNet]
  if {$output ne "NULL" && $output ne $pin_net} {
    [$inverter findITerm Y] disconnect
    odb::dbNet_destroy $output
  }
  [$inverter findITerm Y] connect $pin_net

  # the floorplan placed the old pair firm; the wider pair is legalized afresh
  $inverter swapMaster [[ord::get_db] findMaster $data_inverter]
  $inst swapMaster [[ord::get_db] findMaster $launch_flop]
  $inverter setPlacementStatus PLACED
  $inst setPlacementStatus PLACED

  # the scan path leaves the fixed flop output through a buffer of its own, so
  # that hold repair can reach it without touching the launch path
  set scan_loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [$iterm getInst] ne $inverter} {
      lappend scan_loads $iterm
    }
  }
  if {[llength $scan_loads]} {
    set label [regsub -all {[][]} $name _]
    set scan_buffer [odb::dbInst_create $block [[ord::get_db] findMaster $scan_master] ${label}scan]
    $scan_buffer setLocation {*}[$inst getLocation]
    $scan_buffer setPlacementStatus PLACED
    set scan_net [odb::dbNet_create $block ${label}scan_out]
    foreach iterm $scan_loads {
      $iterm disconnect
      $iterm connect $scan_net
    }
    [$scan_buffer findITerm A] connect $net
    [$scan_buffer findITerm Y] connect $scan_net
  }
  lappend fixed_nets [$pin_net getName] [$net getName]
  lappend fixed_insts [$inverter getName] [$inst getName]
  lappend transmit [$inst findITerm CLK]
}

# receive: the capture flop behind each rx_data pin, past the reset gate
foreach bterm [$block getBTerms] {
  if {![string match rx_data* [$bterm getName]]} {
    continue
  }
  set net [$bterm getNet]
  for {set depth 0} {$depth < 3 && $net ne "NULL"} {incr depth} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [$iterm getInst]
      }
    }
    if {[llength $loads] != 1} {
      break
    }
    set inst [lindex $loads 0]
    if {[is_register $inst]} {
      lappend receive [$inst findITerm CLK]
      break
    }
    set net [[$inst getFirstOutput] getNet]
  }
}

# forwarded clock: the launch flop's clock to output and the inverter come
# to about 70 ps at the slow corner, against 25 for the forwarding buffer
# alone. The two buffers after it make up the difference, so that the word and
# tx_fclk leave the pins together.
set forward_chain {BUFx2_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL}
set port [$block findBTerm tx_fclk]
set forward [[[$port getNet] getFirstOutput] getInst]
lassign [$forward getLocation] x y
set net [$port getNet]
set index 0
foreach master $forward_chain {
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] tx_fclk_match$index]
  $inst setLocation $x [expr {$y + round(0.270 * [$block getDbUnitsPerMicron])}]
  $inst setPlacementStatus PLACED
  set next [odb::dbNet_create $block tx_fclk_match${index}_out]
  $port disconnect
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $next
  $port connect $next
  lappend fixed_nets [$net getName]
  lappend fixed_insts [$inst getName]
  set net $next
  incr index
}
lappend fixed_nets [$net getName]
lappend fixed_insts [$forward getName]
lappend transmit [$forward findITerm A]

set leaf_levels [dict create transmit [list tx_clk $transmit] receive [list rx_fclk $receive]]
puts "dedicated leaves: [llength $transmit] transmit sinks, [llength $receive] receive sinks"
