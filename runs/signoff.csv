name,figure,value
katabatic_cir,bench_block_cycles,6533
katabatic_cir,cell_area_um2,1.12073e+06
katabatic_cir,core_area_um2,3.00873e+06
katabatic_cir,die_area_um2,3.20532e+06
katabatic_cir,excepted_endpoints,5836
katabatic_cir,exceptions,10
katabatic_cir,hold_slack_ns,0.027036
katabatic_cir,max_delays_ns,191.426
katabatic_cir,period_ns,7.142
katabatic_cir,power_mw,107.117
katabatic_cir,setup_slack_ns,0.048073
katabatic_cir,synth_cells,53156
katabatic_cir,timed_endpoints,35712
katabatic_cir,wire_length_um,4.77259e+06
