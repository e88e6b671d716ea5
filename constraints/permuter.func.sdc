source /opt/signoff/sdc.tcl

# mode
if {![info exists test_pins_free]} {
  # functional mode: every clock mux passes its functional clock and the scan flops take D
  set_case_analysis 0 [get_ports test_mode]
  set_case_analysis 0 [get_ports scan_en]
  # the partitions' timing views cannot show their clock muxes, so scan_clk is held idle here to the same effect
  set_case_analysis 0 [get_ports scan_clk]
}

# core_clk
set core_period 909
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 27.3 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# hclk
set bus_period 2000
create_clock -name hclk -period $bus_period [get_ports hclk]
set_clock_uncertainty -setup 60 [get_clocks hclk]
set_clock_uncertainty -hold 10 [get_clocks hclk]

# link clocks
set ports {0 1 2 3 4 5 6 7}
foreach p $ports {
  create_clock -name p${p}_tx_clk -period 1000 [get_ports p${p}_tx_clk]
  create_generated_clock -name p${p}_tx_fclk -source [get_ports p${p}_tx_clk] -divide_by 1 [get_ports p${p}_tx_fclk]
  # the partition's view gives tx_fclk edge arcs of both senses from tx_clk, but the forwarded clock is a buffered
  # copy, so only the positive sense may carry it
  set_sense -type clock -positive -clocks [get_clocks p${p}_tx_clk] [get_pins u_port${p}/tx_fclk]
  create_clock -name p${p}_rx_fclk -period 999.8 [get_ports p${p}_rx_fclk]
}
set_clock_uncertainty -setup 30 [get_clocks p*_tx_clk]
set_clock_uncertainty -hold 10 [get_clocks p*_tx_clk]
# each forwarded clock leaves with its word on one tx_clk edge, so period jitter cancels and only the 10 ps margin applies
set_clock_uncertainty -setup 10 [get_clocks p*_tx_fclk]
set_clock_uncertainty -hold 10 [get_clocks p*_tx_fclk]
set_clock_uncertainty -setup 30 [get_clocks p*_rx_fclk]
set_clock_uncertainty -hold 10 [get_clocks p*_rx_fclk]

# ingress streams
set core [at_mean_arrival core_clk]
set ingress_inputs [get_ports -filter "direction == input" {route_* row0_* row1_*}]
set ingress_outputs [get_ports -filter "direction == output" {route_* row0_* row1_*}]
set_input_delay {*}$core -max 450 $ingress_inputs
set_input_delay {*}$core -min 0 $ingress_inputs
set_output_delay {*}$core -max 450 $ingress_outputs
set_output_delay {*}$core -min 0 $ingress_outputs

# write ports
set write_inputs [get_ports -filter "direction == input" {wr*}]
set write_outputs [get_ports -filter "direction == output" {wr*}]
set_input_delay {*}$core -max 500 $write_inputs
set_input_delay {*}$core -min 0 $write_inputs
set_output_delay {*}$core -max 500 $write_outputs
set_output_delay {*}$core -min 0 $write_outputs

# AHB-Lite and interrupt
# hresetn is released on an hclk edge, so it is timed as an ordinary hclk input
set bus [at_mean_arrival hclk]
set ahb_inputs [get_ports {hsel haddr* htrans* hwrite hsize* hburst* hprot* hwdata* hready hresetn}]
set ahb_outputs [get_ports {hreadyout hrdata* hresp irq}]
set_input_delay {*}$bus -max 900 $ahb_inputs
set_input_delay {*}$bus -min 0 $ahb_inputs
set_output_delay {*}$bus -max 900 $ahb_outputs
set_output_delay {*}$bus -min 0 $ahb_outputs

# link receive and transmit
foreach p $ports {
  set_input_delay -clock p${p}_rx_fclk -max 500 [get_ports p${p}_rx_data*]
  set_input_delay -clock p${p}_rx_fclk -min 350 [get_ports p${p}_rx_data*]
  set_output_delay -clock p${p}_tx_fclk -max -30 [get_ports p${p}_tx_data*]
  set_output_delay -clock p${p}_tx_fclk -min 30 [get_ports p${p}_tx_data*]
  # the word and its forwarded clock are launched by one tx_clk edge and compared on it, giving the +/-30 ps window at the pins
  set_multicycle_path 0 -setup -from [get_clocks p${p}_tx_clk] -to [get_ports p${p}_tx_data*]
  set_multicycle_path -1 -hold -from [get_clocks p${p}_tx_clk] -to [get_ports p${p}_tx_data*]
}

# clock crossings
# hclk and core_clk meet only in the AHB slave's synchronisers and in the settings and status words that they qualify,
# with no Gray code between them, so each way is bounded at the destination's period and its hold check is cut
set_max_delay $core_period -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks core_clk]
set_max_delay $bus_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks hclk]

# asynchronous resets
# core_rst_n and each link reset assert at any time and release through a reset synchroniser in each domain, so they
# are bounded at the fastest domain's period with no hold check
set reset_ports [get_ports {core_rst_n p*_link_rst_n}]
if {[info exists test_pins_free]} {
  # with test_mode free the synchronisers' test bypass carries the resets on into the D logic of every register, a
  # path that no mode captures, so the combined pass bounds them only where they land: the synchronisers' clear
  # pins (the only RESETN pins of the top), the partitions' reset pins and, through a partition, the link requests
  set reset_ends [concat [get_pins */RESETN] [get_pins {u_port*/core_rst_n u_port*/link_rst_n}] \
    [get_ports p*_link_rst_req]]
  set_max_delay $core_period -ignore_clock_latency -from $reset_ports -to $reset_ends
} else {
  set_max_delay $core_period -ignore_clock_latency -from $reset_ports
}
set_false_path -hold -from $reset_ports
# the PHYs take the link reset requests asynchronously; each is launched by its partition's request synchroniser on
# core_clk and cleared through it by core_rst_n, which the bound above covers, and no other start reaches it
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_ports p*_link_rst_req]
set_false_path -hold -to [get_ports p*_link_rst_req]

# scan ports
# scan_en holds every chain still here, so the scan ports are idle and bounded like asynchronous ones, at the
# tester's 10 ns period: a chain's last flop in the east partitions is 390 um from the scan pins at the west end of
# the north edge, and a core period left 254 ps short for ports that nothing samples in this mode. The flow's
# combined pass times them in the tester's window instead, which a bound here would be taken off as well
if {![info exists test_pins_free]} {
  set functional_clocks [get_clocks {core_clk hclk p*_tx_clk p*_rx_fclk}]
  set tester_period 10000
  set_max_delay $tester_period -ignore_clock_latency -from [get_ports scan_in*] -to $functional_clocks
  set_max_delay $tester_period -ignore_clock_latency -from $functional_clocks -to [get_ports scan_out*]
  set_false_path -hold -from [get_ports scan_in*] -to $functional_clocks
  set_false_path -hold -from $functional_clocks -to [get_ports scan_out*]
}
