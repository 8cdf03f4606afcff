name,figure,value
garda_ren,bench_slots_per_cycle,6
garda_ren,cell_area_um2,13279.1
garda_ren,core_area_um2,33946.9
garda_ren,die_area_um2,35951.2
garda_ren,excepted_endpoints,368
garda_ren,exceptions,18
garda_ren,hold_slack_ns,-0.01612
garda_ren,max_delays_ns,11.176
garda_ren,period_ns,1.176
garda_ren,power_mw,126.26
garda_ren,setup_slack_ns,-0.137457
garda_ren,synth_cells,95545
garda_ren,timed_endpoints,31990
garda_ren,wire_length_um,1.32329e+06
