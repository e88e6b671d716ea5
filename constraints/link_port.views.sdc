# timing views for the top: both modes with the test pins free, as the flow reads them, but without drivers or derates,
# which the top applies itself, and without the forwarded clock
set test_pins_free 1
source constraints/link_port.func.sdc
source constraints/link_port.shift.sdc

# the view must carry tx_clk to tx_fclk as an arc, so that the top's own forwarded clock can trace its master through
# the partition; as a clock here it would turn into a clock pin of its own
delete_generated_clock [get_clocks tx_fclk]
