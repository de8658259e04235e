name,figure,value
vdv,bench_line_cycles,2064
vdv,cell_area_um2,767175
vdv,core_area_um2,7.91259e+06
vdv,die_area_um2,8.03553e+06
vdv,excepted_endpoints,10438
vdv,exceptions,13
vdv,hold_slack_ns,0.041891
vdv,max_delays_ns,135.544
vdv,period_ns,11.904
vdv,power_mw,145.798
vdv,setup_slack_ns,0.678633
vdv,synth_cells,49067
vdv,timed_endpoints,89560
vdv,wire_length_um,3.55071e+06
