name,figure,value
tansy_dpd,bench_update_cycles,36441
tansy_dpd,cell_area_um2,1.29977e+06
tansy_dpd,core_area_um2,2.77431e+06
tansy_dpd,die_area_um2,2.86774e+06
tansy_dpd,excepted_endpoints,344
tansy_dpd,exceptions,15
tansy_dpd,hold_slack_ns,0.128425
tansy_dpd,max_delays_ns,7
tansy_dpd,period_ns,7.407
tansy_dpd,power_mw,75.8614
tansy_dpd,setup_slack_ns,0.025331
tansy_dpd,synth_cells,135730
tansy_dpd,timed_endpoints,35720
tansy_dpd,wire_length_um,4.41436e+06
tansy_dpd_eco1,bench_update_cycles,36441
tansy_dpd_eco1,cell_area_um2,1.28348e+06
tansy_dpd_eco1,core_area_um2,2.77431e+06
tansy_dpd_eco1,die_area_um2,2.86774e+06
tansy_dpd_eco1,excepted_endpoints,346
tansy_dpd_eco1,exceptions,15
tansy_dpd_eco1,hold_slack_ns,0.071396
tansy_dpd_eco1,max_delays_ns,7
tansy_dpd_eco1,period_ns,7.407
tansy_dpd_eco1,power_mw,73.9313
tansy_dpd_eco1,setup_slack_ns,0.01234
tansy_dpd_eco1,synth_cells,135968
tansy_dpd_eco1,timed_endpoints,35756
tansy_dpd_eco1,wire_length_um,4.46086e+06
