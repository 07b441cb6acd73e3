name,figure,value
hornshark_fca,bench_drain_permille,1000
hornshark_fca,cell_area_um2,908519
hornshark_fca,core_area_um2,3.91339e+06
hornshark_fca,die_area_um2,4e+06
hornshark_fca,excepted_endpoints,12812
hornshark_fca,exceptions,19
hornshark_fca,hold_slack_ns,0.052497
hornshark_fca,max_delays_ns,8.333
hornshark_fca,period_ns,8.333
hornshark_fca,power_mw,43.6283
hornshark_fca,setup_slack_ns,0.108481
hornshark_fca,synth_cells,42323
hornshark_fca,timed_endpoints,33672
hornshark_fca,wire_length_um,4.31936e+06
