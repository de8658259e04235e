name,figure,value
vdv,bench_line_cycles,2064
vdv,bench_page_start_margin,100
vdv,cell_area_um2,779450
vdv,core_area_um2,7.91259e+06
vdv,die_area_um2,8.03553e+06
vdv,excepted_endpoints,10422
vdv,exceptions,13
vdv,hold_slack_ns,0.050237
vdv,max_delays_ns,134.905
vdv,period_ns,11.904
vdv,power_mw,115.08
vdv,setup_slack_ns,1.07096
vdv,synth_cells,48855
vdv,timed_endpoints,89607
vdv,wire_length_um,3.7282e+06
vdv_eco,bench_line_cycles,2064
vdv_eco,bench_page_start_margin,100
vdv_eco,cell_area_um2,779450
vdv_eco,core_area_um2,7.91259e+06
vdv_eco,die_area_um2,8.03553e+06
vdv_eco,eco_touched_cells,0
vdv_eco,eco_touched_pct,0
vdv_eco,excepted_endpoints,10422
vdv_eco,exceptions,13
vdv_eco,hold_slack_ns,0.050237
vdv_eco,max_delays_ns,133.953
vdv_eco,period_ns,11.428
vdv_eco,power_mw,117.808
vdv_eco,setup_slack_ns,0.809164
vdv_eco,synth_cells,48855
vdv_eco,timed_endpoints,89607
vdv_eco,wire_length_um,3.7282e+06
