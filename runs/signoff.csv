name,figure,value
hacc,bench_boundary_hits_per_cycle,2.683
hacc,bench_cycles,55473
hacc,bench_hits_per_cycle,2.062
hacc,bench_word_hits_per_cycle,2.062
hacc,cell_area_um2,10778.5
hacc,core_area_um2,29871.5
hacc,die_area_um2,31415.8
hacc,excepted_endpoints,774
hacc,exceptions,16
hacc,hold_slack_ns,0.009619
hacc,max_delays_ns,12.882
hacc,period_ns,0.941
hacc,power_mw,104.088
hacc,setup_slack_ns,0.017178
hacc,synth_cells,73087
hacc,timed_endpoints,50970
hacc,wire_length_um,573705
hacc-eco1,bench_cycles,13985
hacc-eco1,bench_hits_per_cycle,3.477
hacc-eco1,cell_area_um2,10891.4
hacc-eco1,core_area_um2,29871.5
hacc-eco1,die_area_um2,31415.8
hacc-eco1,excepted_endpoints,758
hacc-eco1,exceptions,16
hacc-eco1,hold_slack_ns,0.005681
hacc-eco1,max_delays_ns,12.882
hacc-eco1,period_ns,0.941
hacc-eco1,power_mw,91.114
hacc-eco1,setup_slack_ns,0.010878
hacc-eco1,synth_cells,72513
hacc-eco1,timed_endpoints,41650
hacc-eco1,wire_length_um,639655
