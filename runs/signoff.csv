name,figure,value
plh_lane,bench_header_cycles_max,120
plh_lane,bench_header_latency_max,567
plh_lane,cell_area_um2,530164
plh_lane,core_area_um2,1.10691e+06
plh_lane,die_area_um2,1.12356e+06
plh_lane,excepted_endpoints,0
plh_lane,exceptions,2
plh_lane,hold_slack_ns,0.066987
plh_lane,period_ns,8.695
plh_lane,power_mw,17.7993
plh_lane,setup_slack_ns,0.038654
plh_lane,synth_cells,22302
plh_lane,timed_endpoints,21020
plh_lane,wire_length_um,1.28545e+06
plh_top,bench_beats_refused,0
plh_top,cell_area_um2,289544
plh_top,core_area_um2,8.50693e+06
plh_top,die_area_um2,8.53398e+06
plh_top,excepted_endpoints,0
plh_top,exceptions,2
plh_top,hold_slack_ns,0.125359
plh_top,period_ns,8.695
plh_top,power_mw,83.88
plh_top,setup_slack_ns,0.859222
plh_top,synth_cells,10932
plh_top,timed_endpoints,10524
plh_top,wire_length_um,2.1894e+06
