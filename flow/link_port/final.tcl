# Routed, the word left 0.1 ps inside the hold edge of the window at the slow
# corner while setup kept 7 ps. The low-Vt flavor of the data inverter has the
# same outline and pins, so it moves the word about 2 ps later with no new
# wiring.
foreach bterm [$block getBTerms] {
  if {![string match tx_data* [$bterm getName]]} {
    continue
  }
  set inverter [[[$bterm getNet] getFirstOutput] getInst]
  $inverter setDoNotTouch 0
  $inverter swapMaster [[ord::get_db] findMaster INVx4_ASAP7_75t_L]
  $inverter setDoNotTouch 1
}
