# link port partition, hardened once and placed eight times: the specification's targets
kind = "block"
kit = "asap7"
cells = 46000

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[limits]
ir_drop_pct = 1.0

# SRAM power: the kit's typical view already charges each macro's two clock pins about 6 mW,
# above the 1.5 mW per macro that the specification takes, so no power is added to it

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.010, 0.0273]

[[timing.clock]]
name = ["tx_fclk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.010]

[[timing.clock]]
name = ["tx_clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["rx_fclk"]
modes = ["func"]
period_ns = 0.9998
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

# outline that 62% starting utilization gives: 48.384 x 129.6 um
[[goal]]
figure = "die_area_um2"
max = 6300
