source $::env(FLOW_DIR)/scripts/open.tcl
set reports $::env(FLOW_REPORTS)
if {![info exists route_iterations]} {
  set route_iterations 64
}

detailed_route -output_drc $reports/route.drc.rpt -droute_end_iter $route_iterations -verbose 1
check_antennas -report_file $reports/route.antennas.txt

write_db $::env(FLOW_OUTPUT)

source $::env(FLOW_DIR)/scripts/fill.tcl

write_db $::env(FLOW_OUTPUT)

estimate_parasitics -global_routing
source $::env(FLOW_DIR)/scripts/report.tcl
