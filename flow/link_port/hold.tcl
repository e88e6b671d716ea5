# The reset ports' removal checks get 20 ps beyond the hold margin, since
# this placement estimate is their last repair before extraction.
set_input_delay {*}[at_mean_arrival scan_clk] -add_delay -min -20 [get_ports {core_rst_n link_rst_n}]
