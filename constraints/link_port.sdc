# both modes in one pass, with test_mode and scan_en free, so that the flow also repairs the shift paths
set test_pins_free 1
source constraints/link_port.common.sdc
source constraints/link_port.func.sdc
source constraints/link_port.shift.sdc

# each clock mux passes either scan_clk or a functional clock, never both
set_clock_groups -logically_exclusive -group [get_clocks scan_clk] -group [get_clocks {core_clk tx_clk tx_fclk rx_fclk}]
