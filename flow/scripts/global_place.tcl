source $::env(FLOW_DIR)/scripts/open.tcl
source $::env(FLOW_DIR)/scripts/dont_use.tcl

# target density: the cells spread over the rows that the macros, their halos
# and the soft blockages leave free, plus headroom for repair
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
}
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [$box dx] * [$box dy] / double($dbu * $dbu)}]
}
set blocked 0.0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  set blocked [expr {$blocked + [$box getDX] * [$box getDY] / double($dbu * $dbu)}]
}
set density [expr {min(0.95, $cell_area / ($row_area - $blocked) + $density_margin)}]
puts [format "placement density %.3f: cells %.1f um2 in %.1f um2 of rows, %.1f um2 held by blockages" \
  $density $cell_area $row_area $blocked]

# the register band and the strips along macro pins are soft blockages, so the
# placer leaves them to the port registers now and to repair buffers later
set modes [expr {$timing_driven ? "-timing_driven -routability_driven" : "-routability_driven"}]
global_placement {*}$modes -density $density -pad_left 1 -pad_right 1

source $::env(FLOW_DIR)/scripts/scan_stitch.tcl

estimate_parasitics -placement
repair_design
global_connect

report_design_area
write_db $::env(FLOW_OUTPUT)
