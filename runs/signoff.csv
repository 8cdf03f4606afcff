name,figure,value
garda_ren,bench_slots_per_cycle,6
garda_ren,cell_area_um2,13328.5
garda_ren,core_area_um2,33629.6
garda_ren,die_area_um2,35630.3
garda_ren,excepted_endpoints,368
garda_ren,exceptions,18
garda_ren,hold_slack_ns,-0.012781
garda_ren,max_delays_ns,11.176
garda_ren,period_ns,1.176
garda_ren,power_mw,125.624
garda_ren,setup_slack_ns,-0.077878
garda_ren,synth_cells,94513
garda_ren,timed_endpoints,31418
garda_ren,wire_length_um,1.17473e+06
