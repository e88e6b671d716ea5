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

# clock tree
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set tree_macros fakeregfile_*
set tree_clocks {core_clk tx_clk rx_fclk}
set clock_delay_buffer BUFx4_ASAP7_75t_L
set delay_step 12
# the transmit window pays the derate on every ps of leaf delay, so the leaves are SLVT
set leaf_buffer BUFx6f_ASAP7_75t_SL
set leaf_driver BUFx12f_ASAP7_75t_L
set leaf_fanout 20
set hold_margin 5
