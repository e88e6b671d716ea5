source $::env(FLOW_DIR)/scripts/open.tcl
set reports $::env(FLOW_REPORTS)

detailed_route -output_drc $reports/route.drc.rpt -droute_end_iter 64 -verbose 1
check_antennas -report_file $reports/route.antennas.txt

write_db $::env(FLOW_OUTPUT)

source $::env(FLOW_DIR)/scripts/fill.tcl

write_db $::env(FLOW_OUTPUT)

estimate_parasitics -global_routing
source $::env(FLOW_DIR)/scripts/report.tcl
