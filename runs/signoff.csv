name,figure,value
psw_link,bench_link_cells,2334
psw_link,cell_area_um2,2678.36
psw_link,core_area_um2,4173.2
psw_link,die_area_um2,4477.75
psw_link,excepted_endpoints,332
psw_link,exceptions,15
psw_link,hold_slack_ns,0.008317
psw_link,max_delays_ns,12.1458
psw_link,period_ns,0.94118
psw_link,power_mw,8.88658
psw_link,setup_slack_ns,0.0137
psw_link,synth_cells,12314
psw_link,timed_endpoints,17986
psw_link,wire_length_um,87354.2
