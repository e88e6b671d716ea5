source /opt/signoff/sdc.tcl

# mode
if {![info exists test_pins_free]} {
  # functional mode: every clock mux passes its functional clock and the scan flops take D
  set_case_analysis 0 [get_ports test_mode]
  set_case_analysis 0 [get_ports scan_en]
}

# core_clk
set core_period 909
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 27.3 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# tx_clk
create_clock -name tx_clk -period 1000 [get_ports tx_clk]
set_clock_uncertainty -setup 30 [get_clocks tx_clk]
set_clock_uncertainty -hold 10 [get_clocks tx_clk]

# forwarded clock
# it leaves with the word on one tx_clk edge, so period jitter cancels and only the 10 ps margin applies
create_generated_clock -name tx_fclk -source [get_ports tx_clk] -divide_by 1 [get_ports tx_fclk]
set_clock_uncertainty -setup 10 [get_clocks tx_fclk]
set_clock_uncertainty -hold 10 [get_clocks tx_fclk]

# rx_fclk, 200 ppm fast
create_clock -name rx_fclk -period 999.8 [get_ports rx_fclk]
set_clock_uncertainty -setup 30 [get_clocks rx_fclk]
set_clock_uncertainty -hold 10 [get_clocks rx_fclk]

# core-side buses
# the top keeps 40% of the core period on each of them for its own register, wiring and the skew between levels
set core [at_mean_arrival core_clk]
set top_share [expr {0.4 * $core_period}]
set core_inputs [get_ports -filter "direction == input" {send_* recv_* ctrl_*}]
set core_outputs [get_ports -filter "direction == output" {send_* recv_* ctrl_* stat_*}]
set_input_delay {*}$core -max $top_share $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max $top_share $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# link receive
set_input_delay -clock rx_fclk -max 500 [get_ports rx_data*]
set_input_delay -clock rx_fclk -min 350 [get_ports rx_data*]

# link transmit
set_output_delay -clock tx_fclk -max -30 [get_ports tx_data*]
set_output_delay -clock tx_fclk -min 30 [get_ports tx_data*]
# the word and tx_fclk are launched by one tx_clk edge and compared on it, giving the +/-30 ps window at the pins
set_multicycle_path 0 -setup -from [get_clocks tx_clk] -to [get_ports tx_data*]
set_multicycle_path -1 -hold -from [get_clocks tx_clk] -to [get_ports tx_data*]

# clock crossings
# the functional clocks are asynchronous and meet only in synchronisers and in words held under a synchronised
# qualifier, so each pair is bounded with no hold check. A pair that carries a Gray code is bounded at the faster
# clock's period, the others at the destination's.
# send-buffer frame count and descriptor write pointer (Gray), control request toggle and its held frame, release count (Gray)
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks tx_clk]
# send-buffer and descriptor read pointers (Gray), control acknowledge toggle, transmitter idle level
set_max_delay $core_period -ignore_clock_latency -from [get_clocks tx_clk] -to [get_clocks core_clk]
# receive FIFO write pointer (Gray) and its entries, mailbox put toggle and its held frame, error toggle, stopped level
set_max_delay $core_period -ignore_clock_latency -from [get_clocks rx_fclk] -to [get_clocks core_clk]
# mailbox take toggle only
set_max_delay 999.8 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks rx_fclk]
# received release count (Gray) and control credit toggle
set_max_delay 999.8 -ignore_clock_latency -from [get_clocks rx_fclk] -to [get_clocks tx_clk]
# each first synchroniser stage takes any arrival, and held words are read only after their qualifier has crossed
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks tx_clk]
set_false_path -hold -from [get_clocks tx_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks rx_fclk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rx_fclk]
set_false_path -hold -from [get_clocks rx_fclk] -to [get_clocks tx_clk]

# asynchronous resets
# core_rst_n and link_rst_n assert at any time and release through a reset synchroniser in each domain, so they are
# bounded at the fastest domain's period with no hold check
set_max_delay $core_period -ignore_clock_latency -from [get_ports {core_rst_n link_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n link_rst_n}]
# the PHY takes link_rst_req asynchronously
set_max_delay $core_period -ignore_clock_latency -to [get_ports link_rst_req]
set_false_path -hold -to [get_ports link_rst_req]

# scan ports
# scan_en holds every chain still here, so the scan ports are idle and bounded like asynchronous ones
set_max_delay $core_period -ignore_clock_latency -from [get_ports scan_in*] -to [get_clocks {core_clk tx_clk rx_fclk}]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks {core_clk tx_clk rx_fclk}] -to [get_ports scan_out*]
set_false_path -hold -from [get_ports scan_in*] -to [get_clocks {core_clk tx_clk rx_fclk}]
set_false_path -hold -from [get_clocks {core_clk tx_clk rx_fclk}] -to [get_ports scan_out*]
