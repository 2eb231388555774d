name,figure,value
hacc,bench_cycles,14006
hacc,bench_hits_per_cycle,3.469
hacc,cell_area_um2,10722.7
hacc,core_area_um2,29871.5
hacc,die_area_um2,31415.8
hacc,excepted_endpoints,758
hacc,exceptions,16
hacc,hold_slack_ns,-0.190131
hacc,max_delays_ns,12.882
hacc,period_ns,0.941
hacc,power_mw,88.9953
hacc,setup_slack_ns,-0.139116
hacc,synth_cells,73003
hacc,timed_endpoints,41646
hacc,wire_length_um,566068
