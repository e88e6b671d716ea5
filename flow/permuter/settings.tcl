# routing
set signal_layers M2-M7
set clock_layers M4-M7

# placement headroom over the densest feasible spread
set density_margin 0.10

# timing-driven global placement rebuffers every net at each checkpoint, which
# took over five minutes a tenth of the nets here; repair_design follows anyway
set timing_driven 0

# setup repair before the tree spends itself here on paths that only the
# combined scan and functional constraints create (1,200 endpoints in ten
# minutes), so it waits for the tree
set repair_setup 0

# scan chains by clock domain, numbered as the scan ports
set scan_chains {core_clk {0 1 2} hclk 3}
