source $::env(FLOW_DIR)/scripts/open.tcl
source $::env(FLOW_DIR)/scripts/dont_use.tcl
if {![info exists hold_margin]} {
  set hold_margin 5
}

# The stages before read both modes in one pass, where the functional bounds
# of the reset ports leave their removal checks against the test clock
# untimed. This pass reads the mode that the make rule names and repairs hold
# and removal alone.
set hook $::env(FLOW_DIR)/$level/hold.tcl
if {[file exists $hook]} {
  source $hook
}
estimate_parasitics -placement
report_checks -path_delay min -group_path_count 10 -format end -digits 1 > $::env(FLOW_REPORTS)/hold.before.txt
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_connect

write_db $::env(FLOW_OUTPUT)

report_checks -path_delay min -group_path_count 10 -format end -digits 1 > $::env(FLOW_REPORTS)/hold.after.txt
source $::env(FLOW_DIR)/scripts/report.tcl
