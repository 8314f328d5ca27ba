name,figure,value
plh_lane,bench_header_cycles_max,120
plh_lane,bench_header_latency_max,567
plh_lane,cell_area_um2,527526
plh_lane,core_area_um2,1.09919e+06
plh_lane,die_area_um2,1.11572e+06
plh_lane,excepted_endpoints,0
plh_lane,exceptions,2
plh_lane,hold_slack_ns,0.046928
plh_lane,period_ns,8.695
plh_lane,power_mw,12.0683
plh_lane,setup_slack_ns,0.110107
plh_lane,synth_cells,20822
plh_lane,timed_endpoints,21072
plh_lane,wire_length_um,1.26785e+06
plh_top,bench_beats_refused,0
plh_top,cell_area_um2,283090
plh_top,core_area_um2,8.50693e+06
plh_top,die_area_um2,8.53398e+06
plh_top,excepted_endpoints,0
plh_top,exceptions,2
plh_top,hold_slack_ns,0.113761
plh_top,period_ns,8.695
plh_top,power_mw,56.0172
plh_top,setup_slack_ns,0.37145
plh_top,synth_cells,9465
plh_top,timed_endpoints,10550
plh_top,wire_length_um,1.98979e+06
