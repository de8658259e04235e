name,figure,value
vdv,bench_line_cycles,2064
vdv,cell_area_um2,713972
vdv,core_area_um2,7.91259e+06
vdv,die_area_um2,8.03553e+06
vdv,excepted_endpoints,10414
vdv,exceptions,13
vdv,hold_slack_ns,0.054624
vdv,max_delays_ns,135.555
vdv,period_ns,11.904
vdv,power_mw,143.61
vdv,setup_slack_ns,0.460582
vdv,synth_cells,49067
vdv,timed_endpoints,89548
vdv,wire_length_um,3.53495e+06
