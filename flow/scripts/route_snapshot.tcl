# A route that a stop cut short: the database that the router wrote after its
# last whole pass (route_passes/drt_iterN.odb of the route stage, given as the
# input) stands in for the routed database, with the violations that its log
# gives for that pass. Antennas are checked and fill placed as in the route
# stage. The router cannot carry such a database on (runs/top_closure.rst).
source $::env(FLOW_DIR)/scripts/open.tcl
set reports $::env(FLOW_REPORTS)

check_antennas -report_file $reports/route_snapshot.antennas.txt
source $::env(FLOW_DIR)/scripts/fill.tcl

write_db $::env(FLOW_OUTPUT)

estimate_parasitics -global_routing
source $::env(FLOW_DIR)/scripts/report.tcl
