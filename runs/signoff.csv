name,figure,value
katabatic_cir,bench_block_cycles,6533
katabatic_cir,cell_area_um2,1.0985e+06
katabatic_cir,core_area_um2,3.01036e+06
katabatic_cir,die_area_um2,3.20704e+06
katabatic_cir,excepted_endpoints,5698
katabatic_cir,exceptions,10
katabatic_cir,hold_slack_ns,0.030363
katabatic_cir,max_delays_ns,191.426
katabatic_cir,period_ns,7.142
katabatic_cir,power_mw,93.1868
katabatic_cir,setup_slack_ns,0.091986
katabatic_cir,synth_cells,106694
katabatic_cir,timed_endpoints,34910
katabatic_cir,wire_length_um,4.43554e+06
