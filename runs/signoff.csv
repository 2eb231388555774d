name,figure,value
hacc,bench_cycles,13985
hacc,bench_hits_per_cycle,3.477
hacc,cell_area_um2,10774.7
hacc,core_area_um2,29871.5
hacc,die_area_um2,31415.8
hacc,excepted_endpoints,758
hacc,exceptions,16
hacc,hold_slack_ns,0.006833
hacc,max_delays_ns,12.882
hacc,period_ns,0.941
hacc,power_mw,91.0339
hacc,setup_slack_ns,0.013768
hacc,synth_cells,72584
hacc,timed_endpoints,41650
hacc,wire_length_um,597895
