source $::env(FLOW_DIR)/scripts/open.tcl
set reports $::env(FLOW_REPORTS)
if {![info exists route_iterations]} {
  set route_iterations 64
}

set route_args {}
if {[info exists via_in_pin_layer]} {
  lappend route_args -via_in_pin_bottom_layer $via_in_pin_layer -via_in_pin_top_layer $via_in_pin_layer
}
detailed_route -output_drc $reports/route.drc.rpt -droute_end_iter $route_iterations -verbose 1 {*}$route_args
check_antennas -report_file $reports/route.antennas.txt

write_db $::env(FLOW_OUTPUT)

source $::env(FLOW_DIR)/scripts/fill.tcl

write_db $::env(FLOW_OUTPUT)

estimate_parasitics -global_routing
source $::env(FLOW_DIR)/scripts/report.tcl
