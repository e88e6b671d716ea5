# timing views for the chip: both modes with the test pins free, as the flow reads them, but without drivers or
# derates, which the chip applies itself, and without the forwarded clocks
set test_pins_free 1
source constraints/permuter.func.sdc
source constraints/permuter.shift.sdc

# each view must carry p{p}_tx_clk to p{p}_tx_fclk as an arc, so that the chip's own forwarded clock can trace its
# master through the block; as a clock here each would turn into a clock pin of its own
delete_generated_clock [get_clocks p*_tx_fclk]
