# The reset ports' removal checks and the scan inputs' hold get 20 ps beyond
# the hold margin, since this placement estimate is their last repair before
# extraction. For the scan inputs it also covers the tester delay's reference:
# sign-off measures it from the transmit leaf's early mean arrival at the fast
# corner, and a scan input missed hold there by 3.9 ps after a 12 ps margin.
set_input_delay {*}[at_mean_arrival scan_clk] -add_delay -min -20 [get_ports {core_rst_n link_rst_n scan_in*}]
