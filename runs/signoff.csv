name,figure,value
garda_ren,bench_slots_per_cycle,6
garda_ren,cell_area_um2,13417.7
garda_ren,core_area_um2,33788.3
garda_ren,die_area_um2,35790.8
garda_ren,excepted_endpoints,21458
garda_ren,exceptions,19
garda_ren,hold_slack_ns,-0.007193
garda_ren,max_delays_ns,11.176
garda_ren,period_ns,1.176
garda_ren,power_mw,127.57
garda_ren,setup_slack_ns,0.016546
garda_ren,synth_cells,93635
garda_ren,timed_endpoints,39152
garda_ren,wire_length_um,1.36272e+06
