source $::env(FLOW_DIR)/scripts/open.tcl
set reports $::env(FLOW_REPORTS)
if {![info exists route_iterations]} {
  set route_iterations 64
}

# the router writes a database after each of its passes, so that a long route
# can be judged while it runs and a stopped one leaves its last pass; it cannot
# resume from one (runs/top_closure.rst)
set passes [file dirname $::env(FLOW_OUTPUT)]/route_passes
file delete -force $passes
file mkdir $passes
set_debug_level DRT snapshot 1
detailed_route_debug -snapshot_dir $passes
detailed_route -output_drc $reports/route.drc.rpt -droute_end_iter $route_iterations -verbose 1
check_antennas -report_file $reports/route.antennas.txt

write_db $::env(FLOW_OUTPUT)

source $::env(FLOW_DIR)/scripts/fill.tcl

write_db $::env(FLOW_OUTPUT)

estimate_parasitics -global_routing
source $::env(FLOW_DIR)/scripts/report.tcl
