name,figure,value
engine,bench_ahb_max_wait_cycles,16
engine,bench_load_lost_cycles,151
engine,bench_refine_msps,848
engine,cell_area_um2,8872.06
engine,core_area_um2,106429
engine,die_area_um2,106622
engine,excepted_endpoints,2312
engine,exceptions,17
engine,hold_slack_ns,0.010411
engine,max_delays_ns,10.943
engine,period_ns,0.943
engine,power_mw,25.3295
engine,setup_slack_ns,0.055817
engine,synth_cells,37740
engine,timed_endpoints,60323
engine,wire_length_um,704537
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
