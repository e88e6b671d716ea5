# With both corners in one session the forwarded clocks take the fast corner's
# latency against slow data, so the link outputs' window reads about 120 ps
# short in both checks (settings.tcl says the same for repair). Sign-off judges
# that window a corner at a time, the nets are fixed and no cell on them can
# change, so the swaps and their summaries leave it out; otherwise its 1,152
# endpoints fill the stage's worst-slack lines and its path budget.
set_false_path -to [get_ports p*_tx_data*]
