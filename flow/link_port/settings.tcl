# routing
set signal_layers M2-M6
set clock_layers M4-M6

# placement headroom over the densest feasible spread
set density_margin 0.10
set timing_driven 1

# setup repair before the tree strings rebuffers along the synchronous reset
# net to chase paths that only the combined scan and functional constraints
# create, and costs the core clock more than it gains, so it waits for the tree
set repair_setup 0

# scan chains by clock domain, numbered as the scan ports
set scan_chains {core_clk 0 tx_clk 1 rx_fclk 2}
