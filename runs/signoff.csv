name,figure,value
becrux_rvb,bench_lane_slots_per_frame,24000
becrux_rvb,cell_area_um2,20398.7
becrux_rvb,core_area_um2,80447.2
becrux_rvb,die_area_um2,122408
becrux_rvb,excepted_endpoints,1493
becrux_rvb,exceptions,33
becrux_rvb,hold_slack_ns,0.009594
becrux_rvb,max_delays_ns,0.868
becrux_rvb,period_ns,0.868
becrux_rvb,power_mw,92.4169
becrux_rvb,setup_slack_ns,0.031501
becrux_rvb,synth_cells,99948
becrux_rvb,timed_endpoints,119639
becrux_rvb,wire_length_um,1.05904e+06
becrux_rvb_eco,bench_lane_slots_per_frame,24000
becrux_rvb_eco,cell_area_um2,20456.7
becrux_rvb_eco,core_area_um2,80447.2
becrux_rvb_eco,die_area_um2,122408
becrux_rvb_eco,excepted_endpoints,1493
becrux_rvb_eco,exceptions,33
becrux_rvb_eco,hold_slack_ns,0.009866
becrux_rvb_eco,max_delays_ns,0.868
becrux_rvb_eco,period_ns,0.868
becrux_rvb_eco,power_mw,92.8021
becrux_rvb_eco,setup_slack_ns,0.018822
becrux_rvb_eco,synth_cells,99948
becrux_rvb_eco,timed_endpoints,119639
becrux_rvb_eco,wire_length_um,1.06158e+06
