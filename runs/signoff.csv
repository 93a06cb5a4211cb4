name,figure,value
tansy_dpd,bench_update_cycles,36441
tansy_dpd,cell_area_um2,1.21316e+06
tansy_dpd,core_area_um2,2.77431e+06
tansy_dpd,die_area_um2,2.86774e+06
tansy_dpd,excepted_endpoints,346
tansy_dpd,exceptions,15
tansy_dpd,hold_slack_ns,0.075235
tansy_dpd,max_delays_ns,7
tansy_dpd,period_ns,7.407
tansy_dpd,power_mw,72.5622
tansy_dpd,setup_slack_ns,-0.623223
tansy_dpd,synth_cells,134229
tansy_dpd,timed_endpoints,35341
tansy_dpd,wire_length_um,4.27299e+06
