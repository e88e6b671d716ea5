set platform $::env(FLOW_HOME)/platforms/asap7
set checks $::env(CHECKS_DIR)
set stage $::env(CHECKS_STAGE)
set corner $::env(CHECKS_CORNER)
set mode $::env(CHECKS_MODE)

# one corner a session, since several mix a generated clock's latency
set code [dict get {slow SS typ TT fast FF} $corner]
foreach vt {LVT RVT SLVT} {
  foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                 SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $group $vt $code]
  }
}
foreach macro {fakeregfile_128x64 fakeregfile_64x64} {
  read_liberty $platform/lib/NLDM/$macro.lib
}

# both levels, each partition copy with its own parasitics
foreach level {link_port permuter} {
  foreach suffix {v spef} {
    if {![file exists $checks/$level/$stage.$suffix]} {
      error "no $checks/$level/$stage.$suffix"
    }
  }
}
read_verilog $checks/link_port/$stage.v
read_verilog $checks/permuter/$stage.v
link_design permuter
set partitions [get_cells -filter "ref_name == link_port" *]
if {[llength $partitions] != 8} {
  error "expected 8 link_port copies, found [llength $partitions]"
}
foreach partition $partitions {
  read_spef -path [get_full_name $partition] $checks/link_port/$stage.spef
}
read_spef $checks/permuter/$stage.spef

# the top's constraints, with the tree built wherever the stage has one
set ::clock_tree_built [expr {$stage ni {place global_place}}]
foreach file [list constraints/permuter.common.sdc constraints/permuter.$mode.sdc] {
  source $file
}
set_propagated_clock [all_clocks]

# the partitions' crossing bounds under the top's clock names, as their own constraints set them
if {$mode eq "func"} {
  foreach p {0 1 2 3 4 5 6 7} {
    set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks p${p}_tx_clk]
    set_max_delay $core_period -ignore_clock_latency -from [get_clocks p${p}_tx_clk] -to [get_clocks core_clk]
    set_max_delay $core_period -ignore_clock_latency -from [get_clocks p${p}_rx_fclk] -to [get_clocks core_clk]
    set_max_delay 999.8 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks p${p}_rx_fclk]
    set_max_delay 999.8 -ignore_clock_latency -from [get_clocks p${p}_rx_fclk] -to [get_clocks p${p}_tx_clk]
    set_false_path -hold -from [get_clocks core_clk] -to [get_clocks p${p}_tx_clk]
    set_false_path -hold -from [get_clocks p${p}_tx_clk] -to [get_clocks core_clk]
    set_false_path -hold -from [get_clocks p${p}_rx_fclk] -to [get_clocks core_clk]
    set_false_path -hold -from [get_clocks core_clk] -to [get_clocks p${p}_rx_fclk]
    set_false_path -hold -from [get_clocks p${p}_rx_fclk] -to [get_clocks p${p}_tx_clk]
  }
}
puts "flat session: $stage, $mode, $corner"
