name,figure,value
engine,bench_ahb_max_wait_cycles,16
engine,bench_load_lost_cycles,149
engine,bench_refine_msps,848
engine,cell_area_um2,8060.49
engine,core_area_um2,106429
engine,die_area_um2,106622
engine,excepted_endpoints,2364
engine,exceptions,17
engine,hold_slack_ns,0.003038
engine,max_delays_ns,10.943
engine,period_ns,0.943
engine,power_mw,236.813
engine,setup_slack_ns,0.050031
engine,synth_cells,37449
engine,timed_endpoints,60555
engine,wire_length_um,702610
engine_eco,bench_ahb_max_wait_cycles,16
engine_eco,bench_load_lost_cycles,149
engine_eco,bench_refine_msps,848
engine_eco,cell_area_um2,7921.55
engine_eco,core_area_um2,106429
engine_eco,die_area_um2,106622
engine_eco,excepted_endpoints,2316
engine_eco,exceptions,17
engine_eco,hold_slack_ns,0.003119
engine_eco,max_delays_ns,10.943
engine_eco,period_ns,0.943
engine_eco,power_mw,236.222
engine_eco,setup_slack_ns,0.071425
engine_eco,synth_cells,44675
engine_eco,timed_endpoints,60485
engine_eco,wire_length_um,695250
lane,bench_ahb_max_wait_cycles,16
lane,bench_load_lost_cycles,149
lane,bench_refine_msps,848
lane,cell_area_um2,3194.38
lane,core_area_um2,20461.7
lane,die_area_um2,20547.3
lane,excepted_endpoints,0
lane,exceptions,4
lane,hold_slack_ns,0.002856
lane,period_ns,0.943
lane,power_mw,53.4725
lane,setup_slack_ns,0.024484
lane,synth_cells,18498
lane,timed_endpoints,18428
lane,wire_length_um,255011
