source $::env(FLOW_DIR)/scripts/open.tcl

# cells and macros; the supply straps above M4 would hide them
set hidden {}
foreach layer {M5 M6 M7 M8 M9} {
  lappend hidden -display_option [list Layers/$layer false]
}
set die [$block getDieArea]
set resolution [expr {max([$die dx], [$die dy]) / 1200.0 / [$block getDbUnitsPerMicron]}]
save_image -resolution $resolution {*}$hidden [file rootname $::env(FLOW_INPUT)].png
