name,figure,value
hornshark_fca,bench_drain_permille,1000
hornshark_fca,cell_area_um2,889207
hornshark_fca,core_area_um2,3.67868e+06
hornshark_fca,die_area_um2,3.7636e+06
hornshark_fca,excepted_endpoints,12864
hornshark_fca,exceptions,19
hornshark_fca,hold_slack_ns,-0.109199
hornshark_fca,max_delays_ns,8.333
hornshark_fca,period_ns,8.333
hornshark_fca,power_mw,43.6591
hornshark_fca,setup_slack_ns,-2.58527
hornshark_fca,synth_cells,42276
hornshark_fca,timed_endpoints,33688
hornshark_fca,wire_length_um,4.59002e+06
