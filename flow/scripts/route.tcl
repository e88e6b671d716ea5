source $::env(FLOW_DIR)/scripts/open.tcl
set reports $::env(FLOW_REPORTS)
if {![info exists route_iterations]} {
  set route_iterations 64
}

# the router writes a database after each of its passes, so that a long route
# can be judged while it runs and a stopped one leaves its last pass. Given
# such a database as its input, the stage routes on from it: the router's
# first pass then runs over every net again, starting from the wires that it
# finds (runs/top_closure.rst). The folder of the run that wrote the input is
# kept as route_passes.previous until the next run.
set passes [file dirname $::env(FLOW_OUTPUT)]/route_passes
set input [file normalize $::env(FLOW_INPUT)]
if {[string first [file normalize $passes]/ $input] == 0} {
  file delete -force $passes.previous
  file rename $passes $passes.previous
  puts "route: routing on from [file tail $input] of the last run"
} elseif {[string first [file normalize $passes.previous]/ $input] == 0} {
  puts "route: routing on from [file tail $input] of the run before the last"
} else {
  file delete -force $passes.previous
}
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
