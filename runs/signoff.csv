name,figure,value
becrux_rvb,bench_lane_slots_per_frame,24000
becrux_rvb,cell_area_um2,20301.4
becrux_rvb,core_area_um2,80447.2
becrux_rvb,die_area_um2,122408
becrux_rvb,excepted_endpoints,1493
becrux_rvb,exceptions,33
becrux_rvb,hold_slack_ns,0.005648
becrux_rvb,max_delays_ns,0.868
becrux_rvb,period_ns,0.868
becrux_rvb,power_mw,92.7674
becrux_rvb,setup_slack_ns,0.077641
becrux_rvb,synth_cells,100029
becrux_rvb,timed_endpoints,119655
becrux_rvb,wire_length_um,1.02892e+06
becrux_rvb4,bench_lane_slots_per_frame,24000
becrux_rvb4,cell_area_um2,9815.84
becrux_rvb4,core_area_um2,258142
becrux_rvb4,die_area_um2,258694
becrux_rvb4,excepted_endpoints,1653
becrux_rvb4,exceptions,33
becrux_rvb4,hold_slack_ns,0.007029
becrux_rvb4,max_delays_ns,0.868
becrux_rvb4,period_ns,0.868
becrux_rvb4,setup_slack_ns,0.035591
becrux_rvb4,synth_cells,50268
becrux_rvb4,timed_endpoints,52653
becrux_rvb4,wire_length_um,800466
becrux_rvb_1200,bench_lane_slots_per_frame,24000
becrux_rvb_1200,cell_area_um2,20438
becrux_rvb_1200,core_area_um2,80447.2
becrux_rvb_1200,die_area_um2,122408
becrux_rvb_1200,excepted_endpoints,1493
becrux_rvb_1200,exceptions,33
becrux_rvb_1200,hold_slack_ns,0.00993
becrux_rvb_1200,max_delays_ns,0.833
becrux_rvb_1200,period_ns,0.833
becrux_rvb_1200,power_mw,96.3934
becrux_rvb_1200,setup_slack_ns,0.064152
becrux_rvb_1200,synth_cells,101842
becrux_rvb_1200,timed_endpoints,119655
becrux_rvb_1200,wire_length_um,1.03324e+06
becrux_rvb_eco,bench_lane_slots_per_frame,24000
becrux_rvb_eco,cell_area_um2,20301.6
becrux_rvb_eco,core_area_um2,80447.2
becrux_rvb_eco,die_area_um2,122408
becrux_rvb_eco,excepted_endpoints,1493
becrux_rvb_eco,exceptions,33
becrux_rvb_eco,hold_slack_ns,0.010156
becrux_rvb_eco,max_delays_ns,0.868
becrux_rvb_eco,period_ns,0.868
becrux_rvb_eco,power_mw,93.1295
becrux_rvb_eco,setup_slack_ns,0.069228
becrux_rvb_eco,synth_cells,100029
becrux_rvb_eco,timed_endpoints,119655
becrux_rvb_eco,wire_length_um,1.02892e+06
rvb_lane,bench_lane_slots_per_frame,24000
rvb_lane,cell_area_um2,7236.93
rvb_lane,core_area_um2,36755.5
rvb_lane,die_area_um2,36998.8
rvb_lane,excepted_endpoints,52
rvb_lane,exceptions,6
rvb_lane,hold_slack_ns,0.009602
rvb_lane,max_delays_ns,0.82
rvb_lane,period_ns,0.868
rvb_lane,power_mw,41.3893
rvb_lane,setup_slack_ns,0.029461
rvb_lane,synth_cells,32784
rvb_lane,timed_endpoints,43338
rvb_lane,wire_length_um,373998
