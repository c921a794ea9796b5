name,figure,value
lane,bench_ahb_max_wait_cycles,16
lane,bench_load_lost_cycles,151
lane,bench_refine_msps,848
lane,cell_area_um2,3447.22
lane,core_area_um2,20461.7
lane,die_area_um2,20547.3
lane,excepted_endpoints,0
lane,exceptions,4
lane,hold_slack_ns,0.010995
lane,period_ns,0.943
lane,power_mw,54.2905
lane,setup_slack_ns,0.027493
lane,synth_cells,18641
lane,timed_endpoints,18330
lane,wire_length_um,252213
