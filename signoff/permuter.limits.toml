# expert-dispatch permuter, top level: the specification's targets
kind = "block"
kit = "asap7"
cells = 36000

[routing]
top_layer = "M7"

[limits]
ir_drop_pct = 2.0

# SRAM power: the kit's typical view already charges each macro's two clock pins about 6 mW at
# core_clk, above the 1.5 mW per macro that the specification takes, so no power is added to it

# functional clocks, mutually asynchronous
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.010, 0.0273]

[[timing.clock]]
name = ["p*_tx_fclk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.010]

[[timing.clock]]
name = ["p*_tx_clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["p*_rx_fclk"]
modes = ["func"]
period_ns = 0.9998
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.010, 0.060]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

# link receive: source-synchronous to each port's rx_fclk at the pin
[[timing.port]]
name = ["p*_rx_data"]
modes = ["func"]
input_ns = [0.350, 0.500]
against = "pin"
driver = "BUFx4f_ASAP7_75t_L"
load_ff = 5.0

# link transmit: each bit within 30 ps of the forwarded clock at the pins
[[timing.port]]
name = ["p*_tx_data"]
modes = ["func"]
output_ns = [0.030, -0.030]
against = "pin"
driver = "BUFx4f_ASAP7_75t_L"
load_ff = 5.0

# ingress streams
[[timing.port]]
name = ["route_*", "row0_*", "row1_*"]
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]
driver = "BUFx4f_ASAP7_75t_L"
load_ff = 5.0

# landing-buffer write ports
[[timing.port]]
name = ["wr*"]
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]
driver = "BUFx4f_ASAP7_75t_L"
load_ff = 5.0

# AHB-Lite configuration and its interrupt
[[timing.port]]
name = ["h*", "irq"]
modes = ["func"]
input_ns = [0.0, 0.900]
output_ns = [0.0, 0.900]
driver = "BUFx4f_ASAP7_75t_L"
load_ff = 5.0

# everything in scan shift, at the tester's clock
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]
driver = "BUFx4f_ASAP7_75t_L"
load_ff = 5.0

# test ports in functional mode, and drivers and loads of every other port
[[timing.port]]
name = ["*"]
modes = ["func"]
driver = "BUFx4f_ASAP7_75t_L"
load_ff = 5.0

[[goal]]
figure = "bench_row_pair_cycles"
max = 256

[[goal]]
figure = "bench_min_link_bits_per_cycle"
min = 128

[[goal]]
figure = "bench_max_release_to_credit_cycles"
max = 12

# outline that the starting utilization gives: 62% in each partition (48.384 x 129.6 um) and 56% in
# the top's own area, at the frozen RTL's synthesis
[[goal]]
figure = "die_area_um2"
max = 71500
