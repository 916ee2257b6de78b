name,figure,value
becrux_rvb,bench_lane_slots_per_frame,24000
becrux_rvb,cell_area_um2,20372.1
becrux_rvb,core_area_um2,80447.2
becrux_rvb,die_area_um2,122408
becrux_rvb,excepted_endpoints,1493
becrux_rvb,exceptions,33
becrux_rvb,hold_slack_ns,0.00763
becrux_rvb,max_delays_ns,0.868
becrux_rvb,period_ns,0.868
becrux_rvb,power_mw,91.7361
becrux_rvb,setup_slack_ns,0.069316
becrux_rvb,synth_cells,99758
becrux_rvb,timed_endpoints,119639
becrux_rvb,wire_length_um,1.05145e+06
