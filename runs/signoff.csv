name,figure,value
katabatic_cir,bench_block_cycles,6533
katabatic_cir,cell_area_um2,1.09493e+06
katabatic_cir,core_area_um2,3.00873e+06
katabatic_cir,die_area_um2,3.20532e+06
katabatic_cir,excepted_endpoints,5708
katabatic_cir,exceptions,10
katabatic_cir,hold_slack_ns,0.010508
katabatic_cir,max_delays_ns,191.426
katabatic_cir,period_ns,7.142
katabatic_cir,power_mw,99.3643
katabatic_cir,setup_slack_ns,0.014668
katabatic_cir,synth_cells,53094
katabatic_cir,timed_endpoints,35319
katabatic_cir,wire_length_um,4.89979e+06
