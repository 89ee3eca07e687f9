name,figure,value
katabatic_cir,bench_block_cycles,6533
katabatic_cir,cell_area_um2,1.08759e+06
katabatic_cir,core_area_um2,2.99251e+06
katabatic_cir,die_area_um2,3.18879e+06
katabatic_cir,excepted_endpoints,5698
katabatic_cir,exceptions,10
katabatic_cir,hold_slack_ns,0.030374
katabatic_cir,max_delays_ns,191.426
katabatic_cir,period_ns,7.142
katabatic_cir,power_mw,97.8064
katabatic_cir,setup_slack_ns,-0.034123
katabatic_cir,synth_cells,52610
katabatic_cir,timed_endpoints,34912
katabatic_cir,wire_length_um,4.91527e+06
