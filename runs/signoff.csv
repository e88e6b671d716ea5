name,figure,value
link_port,bench_link_bits_per_cycle,128
link_port,bench_release_to_credit_cycles,4.3
link_port,bench_row_pair_cycles,256
link_port,cell_area_um2,3534.54
link_port,core_area_um2,6105.05
link_port,die_area_um2,6296.69
link_port,excepted_endpoints,1564
link_port,exceptions,24
link_port,hold_slack_ns,0.001408
link_port,max_delays_ns,1.9088
link_port,multicycles,-1
link_port,period_ns,0.909
link_port,power_mw,24.1058
link_port,setup_slack_ns,0.00482
link_port,synth_cells,20203
link_port,timed_endpoints,19291
link_port,wire_length_um,142718
permuter,bench_link_bits_per_cycle,128
permuter,bench_release_to_credit_cycles,4.3
permuter,bench_row_pair_cycles,256
permuter,cell_area_um2,10037.1
permuter,core_area_um2,75873.9
permuter,die_area_um2,76082.9
permuter,excepted_endpoints,2662
permuter,exceptions,21
permuter,hold_slack_ns,-0.074031
permuter,max_delays_ns,12.909
permuter,multicycles,-1
permuter,period_ns,0.909
permuter,power_mw,317.961
permuter,setup_slack_ns,-0.115102
permuter,synth_cells,48178
permuter,timed_endpoints,73421
permuter,wire_length_um,745486
