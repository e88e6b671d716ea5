source $::env(FLOW_DIR)/scripts/open.tcl
set build [file dirname $::env(FLOW_OUTPUT)]

# level's changes that keep the wiring, such as a swap between flavors of one cell
set hook $::env(FLOW_DIR)/$level/final.tcl
if {[file exists $hook]} {
  source $hook
}

# a net that keeps a port's name after the port moved to another net would
# merge with that port in the written netlist, so it takes a suffix
foreach bterm [$block getBTerms] {
  set net [$block findNet [$bterm getName]]
  if {$net ne "NULL" && $net ne [$bterm getNet]} {
    $net rename [$bterm getName]_inner
    puts "net [$bterm getName] renamed [$net getName]"
  }
}

# database and DEF first, since extraction drops the router's patches
write_db $::env(FLOW_OUTPUT)
write_def $build/final.def
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $build/final.v

# the platform has one set of extraction rules, so every corner reads the same parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final.spef
foreach corner $corners {
  read_spef -corner $corner $build/final.spef
}

source $::env(FLOW_DIR)/scripts/report.tcl
