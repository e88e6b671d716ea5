source $::env(FLOW_DIR)/scripts/open.tcl
source $::env(FLOW_DIR)/scripts/dont_use.tcl

estimate_parasitics -placement
detailed_placement
if {$repair_setup} {
  repair_timing -setup -max_passes 5 -sequence "unbuffer,sizeup,swap,buffer"
  detailed_placement
}
optimize_mirroring
check_placement -verbose
global_connect

write_db $::env(FLOW_OUTPUT)

estimate_parasitics -placement
source $::env(FLOW_DIR)/scripts/report.tcl
