# run: lane-ports-1: release 1.0 kit-update layout (build/flow/eco), func mode, setup at SS and hold at FF, the layout's own extraction under the raised rules
# crossing 842 ps (period 868 less 26 ps setup uncertainty); planned wire 330 um at 62.0 ps per 100 um = 205 ps
port,direction,width,lane,launch,capture,hub_levels,lane_levels,setup_slack_ss_ps,hold_slack_ff_ps,arrival_ps,split_ps,skew_ps,distance_um,split_method,lane_logic_ps,hub_logic_ps,planned_wire_ps,spare_ps,lane_share_ps,hub_share_ps,budget,launch_pin,capture_pin
frame_cycle,into lane,15,0,u_frame_counter (frame_cycle),"u_address (pointer); u_lfo (lfo_index, step)",0,6,179.7,91.4,582.4,119.7,-61.1,79.1,no logic before the port,466.4,119.7,204.7,51.2,495,347,register: under 10% spare,u_frame_counter.frame_cycle[7]$_SDFF_PP0_/QN,g_lane[0].u_lane.u_address.pointer[10]$_SDFFE_PP0P_/D
frame_cycle,into lane,15,1,u_frame_counter (frame_cycle),"u_address (pointer); u_lfo (lfo_index, step)",0,6,168.8,116.3,603.7,119.7,-56.1,107.3,no logic before the port,435.3,119.7,204.7,82.2,480,362,register: under 10% spare,u_frame_counter.frame_cycle[7]$_SDFF_PP0_/QN,g_lane[1].u_lane.u_address.pointer[10]$_SDFFE_PP0P_/D
frame_start,into lane,1,0,u_frame_counter (frame_start),"port (running); u_address (f1_base, f1_minus_one_0 and 12 more); u_contexts (pending, phase and 1 more); u_inputs (clear, clear_set and 1 more); u_lfo (lfo_index, step); u_regs (bus_rdata, flags and 6 more); u_sequencer (align_count, f1_address and 19 more)",0,20,13.3,76.1,769.4,70.9,-37.4,32.0,no logic before the port,718.9,70.7,204.7,-152.3,720,122,register: does not fit,u_frame_counter.frame_start$_SDFF_PP1_/QN,g_lane[0].u_lane.u_sequencer.u_code_1.u_macro/addr_in[1]
frame_start,into lane,1,1,u_frame_counter (frame_start),"port (running); u_address (f1_base, f1_minus_one_0 and 12 more); u_contexts (pending, phase and 1 more); u_inputs (clear, clear_set and 1 more); u_lfo (lfo_index, step); u_regs (bus_rdata, flags and 6 more); u_sequencer (align_count, f1_address and 19 more)",0,19,18.1,72.1,749.8,100.9,-44.0,68.6,no logic before the port,670.6,94.8,204.7,-128.2,675,167,register: does not fit,u_frame_counter.frame_start$_SDFF_PP1_/QN,g_lane[1].u_lane.u_sequencer.u_code_1.u_macro/addr_in[0]
frame_number,into lane,24,0,u_frame_counter (frame_number),none,0,0,,,,,,,,,,,,,,no capture in the lane,,
frame_number,into lane,24,1,u_frame_counter (frame_number),none,0,0,,,,,,,,,,,,,,no capture in the lane,,
bus_we,into lane,1,0,u_reg_core (bus_we),"u_regs (flags, held and 14 more); u_sequencer (read_select, u_macro/addr_in and 2 more)",0,5,169.2,54.9,594.6,99.3,-33.5,59.3,no logic before the port,526.5,99.3,204.7,11.5,535,307,register: under 10% spare,u_reg_core.bus_we$_SDFFE_PP0P_/QN,g_lane[0].u_lane.u_sequencer.u_code_1.u_macro/we_in
bus_we,into lane,1,1,u_reg_core (bus_we),"u_regs (flags, held and 14 more); u_sequencer (read_select, u_macro/addr_in and 2 more)",0,5,116.6,63.7,646.6,138.7,-34.1,126.6,no logic before the port,350.9,99.3,204.7,187.1,445,397,fits,u_reg_core.bus_we$_SDFFE_PP0P_/QN,g_lane[1].u_lane.u_sequencer.u_code_0.u_macro/addr_in[5]
bus_addr,into lane,12,0,u_reg_core (bus_addr),"u_address (f1_base, f1_minus_one_0 and 10 more); u_regs (bus_rdata, flags and 15 more); u_sequencer (f1_address, read_select and 5 more)",0,17,40.1,43.4,723.0,58.5,-34.2,79.1,no logic before the port,697.3,58.5,204.7,-118.5,700,142,register: does not fit,u_reg_core.bus_addr[7]$_SDFFE_PP0P_/QN,g_lane[0].u_lane.u_sequencer.u_code_1.u_macro/addr_in[1]
bus_addr,into lane,12,1,u_reg_core (bus_addr),"u_address (f1_base, f1_minus_one_0 and 10 more); u_regs (bus_rdata, flags and 15 more); u_sequencer (f1_address, read_select and 5 more)",0,16,33.9,33.1,728.5,147.2,-34.9,145.6,no logic before the port,606.1,106.5,204.7,-75.3,610,232,register: does not fit,u_reg_core.bus_addr[7]$_SDFFE_PP0P_/QN,g_lane[1].u_lane.u_sequencer.u_code_0.u_macro/ce_in
bus_wdata,into lane,32,0,u_reg_core (bus_wdata),"u_regs (low_half, request_data); u_sequencer (u_macro/wd_in)",0,0,235.6,43.8,527.2,94.3,-34.5,83.6,no logic before the port,468.8,94.3,204.7,74.3,510,332,register: under 10% spare,u_reg_core.bus_wdata[6]$_SDFFE_PP0P_/QN,g_lane[0].u_lane.u_sequencer.u_code_1.u_macro/wd_in[38]
bus_wdata,into lane,32,1,u_reg_core (bus_wdata),"u_regs (low_half, request_data); u_sequencer (u_macro/wd_in)",0,0,133.5,54.8,631.8,550.8,-45.4,171.6,no logic before the port,110.9,290.9,204.7,235.5,230,612,fits,u_reg_core.bus_wdata[29]$_SDFFE_PP0P_/QN,g_lane[1].u_lane.u_regs.low_half[29]$_SDFFE_PP0P_/D
in_valid,into lane,1,0,u_stream_in (in_valid),"u_inputs (word_index, word_sample and 1 more)",0,0,459.9,64.0,328.4,130.8,-49.4,36.1,no logic before the port,217.4,130.8,204.7,289.2,365,477,fits,u_stream_in.in_valid[0]$_SDFF_PP0_/QN,g_lane[0].u_lane.u_inputs.word_sample[17]$_SDFFE_PP0P_/D
in_valid,into lane,1,1,u_stream_in (in_valid),"u_inputs (word_index, word_sample and 1 more)",0,0,481.0,63.8,306.8,151.5,-50.6,33.4,no logic before the port,131.9,116.6,204.7,388.8,330,512,fits,u_stream_in.in_valid[1]$_SDFF_PP0_/QN,g_lane[1].u_lane.u_inputs.word_sample[3]$_SDFFE_PP0P_/D
in_context,into lane,4,0,u_stream_in (in_context),u_inputs (word_index),0,0,541.1,67.7,253.7,171.7,-51.3,42.2,no logic before the port,109.5,171.6,204.7,356.2,290,552,fits,u_stream_in.in_context[3]$_SDFFE_PP0P_/QN,g_lane[0].u_lane.u_inputs.word_index[4]$_SDFFE_PP0P_/D
in_context,into lane,4,1,u_stream_in (in_context),u_inputs (word_index),0,0,532.3,65.3,253.1,171.7,-53.4,55.0,no logic before the port,109.0,171.6,204.7,356.7,290,552,fits,u_stream_in.in_context[3]$_SDFFE_PP0P_/QN,g_lane[1].u_lane.u_inputs.word_index[4]$_SDFFE_PP0P_/D
in_channel,into lane,1,0,u_stream_in (in_channel),u_inputs (word_index),0,0,544.4,68.8,250.4,169.5,-51.2,43.7,no logic before the port,110.5,169.4,204.7,357.4,290,552,fits,u_stream_in.in_channel$_SDFFE_PP0P_/QN,g_lane[0].u_lane.u_inputs.word_index[0]$_SDFFE_PP0P_/D
in_channel,into lane,1,1,u_stream_in (in_channel),u_inputs (word_index),0,0,558.1,71.5,243.1,169.5,-52.9,50.9,no logic before the port,86.8,169.4,204.7,381.1,280,562,fits,u_stream_in.in_channel$_SDFFE_PP0P_/QN,g_lane[1].u_lane.u_inputs.word_index[0]$_SDFFE_PP0P_/D
in_sample,into lane,32,0,u_stream_in (in_sample),u_inputs (word_sample),0,0,542.1,55.9,253.6,173.6,-50.1,31.9,no logic before the port,113.2,173.6,204.7,350.5,290,552,fits,u_stream_in.in_sample[8]$_SDFFE_PP0P_/QN,g_lane[0].u_lane.u_inputs.word_sample[8]$_SDFFE_PP0P_/D
in_sample,into lane,32,1,u_stream_in (in_sample),u_inputs (word_sample),0,0,538.9,51.5,252.5,173.6,-47.8,21.7,no logic before the port,111.6,173.6,204.7,352.2,290,552,fits,u_stream_in.in_sample[8]$_SDFFE_PP0P_/QN,g_lane[1].u_lane.u_inputs.word_sample[8]$_SDFFE_PP0P_/D
out_valid,out of lane,1,0,u_outputs (count),u_stream_out (head_valid),0,3,570.6,43.5,201.9,201.9,-49.1,2.8,no logic after the port,201.5,25.7,204.7,410.1,410,432,fits,g_lane[0].u_lane.u_outputs.count[1]$_SDFF_PP0_/QN,u_stream_out.head_valid[0]$_SDFF_PP0_/D
out_valid,out of lane,1,1,u_outputs (count),u_stream_out (head_valid),0,3,627.7,59.4,188.1,188.0,-47.6,6.6,no logic after the port,187.3,26.0,204.7,424.0,400,442,fits,g_lane[1].u_lane.u_outputs.count[1]$_SDFF_PP0_/QN,u_stream_out.head_valid[1]$_SDFF_PP0_/D
out_word,out of lane,37,0,"u_outputs (read_pointer, word)","u_stream_out (queue[0], queue[1] and 2 more)",3,6,156.1,40.9,606.6,269.1,-52.2,33.7,placement,268.5,359.3,204.7,9.4,275,567,register: under 10% spare,g_lane[0].u_lane.u_outputs.read_pointer[2]$_SDFFE_PP0P_/QN,u_stream_out.queue[2][26]$_SDFFE_PP0P_/D
out_word,out of lane,37,1,"u_outputs (read_pointer, word)","u_stream_out (queue[0], queue[1] and 2 more)",3,6,156.3,63.8,592.1,477.1,-61.4,33.8,placement,451.9,149.9,204.7,35.5,470,372,register: under 10% spare,g_lane[1].u_lane.u_outputs.read_pointer[0]$_SDFFE_PP0P_/QN,u_stream_out.queue[0][35]$_SDFFE_PP0P_/D
out_pop,into lane,1,0,u_stream_out (out_pop),"u_outputs (count, overflow and 3 more)",0,8,239.9,53.2,524.6,116.9,-48.1,8.3,no logic before the port,440.9,116.9,204.7,79.5,485,357,register: under 10% spare,u_stream_out.out_pop[0]$_SDFF_PP0_/QN,g_lane[0].u_lane.u_outputs.count[3]$_SDFF_PP0_/D
out_pop,into lane,1,1,u_stream_out (out_pop),"u_outputs (count, overflow and 3 more)",0,8,188.2,50.3,576.1,112.8,-48.9,10.3,no logic before the port,492.4,112.8,204.7,32.1,510,332,register: under 10% spare,u_stream_out.out_pop[1]$_SDFF_PP0_/QN,g_lane[1].u_lane.u_outputs.count[3]$_SDFF_PP0_/D
ext_rd_valid,out of lane,1,0,"u_address (slot_tap_bank, slot_valid)",u_line_cache.u_crossbar (req_valid),0,2,524.4,48.8,239.2,235.4,-53.3,38.8,no logic after the port,233.6,57.8,204.7,345.9,410,432,fits,g_lane[0].u_lane.u_address.slot_valid$_SDFF_PP0_/QN,u_line_cache.u_crossbar.req_valid[0]$_SDFF_PP0_/D
ext_rd_valid,out of lane,1,1,"u_address (slot_tap_bank, slot_valid)",u_line_cache.u_crossbar (req_valid),0,2,382.1,71.9,375.0,366.6,-45.3,119.6,no logic after the port,357.9,50.5,204.7,228.9,475,367,fits,g_lane[1].u_lane.u_address.slot_tap_bank[0]$_SDFF_PP1_/QN,u_line_cache.u_crossbar.req_valid[1]$_SDFF_PP0_/D
ext_rd_stream,out of lane,3,0,u_address (slot_ext_stream),u_line_cache.u_crossbar (req_stream[0]),0,0,422.0,48.5,343.3,108.5,-48.1,93.8,no logic before the port,108.5,85.1,204.7,443.6,335,507,fits,g_lane[0].u_lane.u_address.slot_ext_stream[0]$_SDFFE_PP0P_/QN,u_line_cache.u_crossbar.req_stream[0][0]$_SDFF_PP0_/D
ext_rd_stream,out of lane,3,1,u_address (slot_ext_stream),u_line_cache.u_crossbar (req_stream[1]),0,0,489.0,74.2,277.8,105.9,-51.5,82.6,no logic before the port,105.9,113.5,204.7,418.0,315,527,fits,g_lane[1].u_lane.u_address.slot_ext_stream[0]$_SDFFE_PP0P_/QN,u_line_cache.u_crossbar.req_stream[1][0]$_SDFF_PP0_/D
ext_rd_older,out of lane,1,0,u_address (slot_interp),u_line_cache.u_crossbar (req_older),0,0,527.9,45.3,218.9,93.3,-39.8,66.0,no logic before the port,93.3,83.1,204.7,461.0,325,517,fits,g_lane[0].u_lane.u_address.slot_interp$_SDFF_PP0_/QN,u_line_cache.u_crossbar.req_older[0]$_SDFF_PP0_/D
ext_rd_older,out of lane,1,1,u_address (slot_interp),u_line_cache.u_crossbar (req_older),0,0,592.9,54.7,178.7,117.4,-49.6,20.6,no logic before the port,117.4,108.3,204.7,411.6,325,517,fits,g_lane[1].u_lane.u_address.slot_interp$_SDFF_PP0_/QN,u_line_cache.u_crossbar.req_older[1]$_SDFF_PP0_/D
ext_rd_data,into lane,32,0,u_line_cache.u_crossbar (ext_rd_data),u_datapath (tap_sample),0,2,448.3,47.9,317.2,251.9,-54.2,104.1,no logic before the port,97.5,237.7,204.7,302.1,250,592,fits,u_line_cache.u_crossbar.ext_rd_data[18]$_SDFF_PP0_/QN,g_lane[0].u_lane.u_datapath.tap_sample[18]$_SDFF_PP0_/D
ext_rd_data,into lane,32,1,u_line_cache.u_crossbar (ext_rd_data),u_datapath (tap_sample),0,2,470.4,26.4,297.5,155.4,-46.4,48.5,no logic before the port,167.6,155.4,204.7,314.3,325,517,fits,u_line_cache.u_crossbar.ext_rd_data[43]$_SDFF_PP0_/QN,g_lane[1].u_lane.u_datapath.tap_sample[11]$_SDFF_PP0_/D
ext_rd_miss,into lane,1,0,u_line_cache.u_crossbar (ext_rd_miss),u_datapath (ext_phase),0,1,547.2,40.9,208.4,124.9,-57.7,31.8,no logic before the port,99.1,124.9,204.7,413.3,310,532,fits,u_line_cache.u_crossbar.ext_rd_miss[0]$_SDFF_PP0_/QN,g_lane[0].u_lane.u_datapath.ext_phase$_SDFF_PP0_/D
ext_rd_miss,into lane,1,1,u_line_cache.u_crossbar (ext_rd_miss),u_datapath (ext_phase),0,1,431.9,83.4,305.0,94.0,-57.5,87.5,no logic before the port,158.6,94.0,204.7,384.7,355,487,fits,u_line_cache.u_crossbar.ext_rd_miss[1]$_SDFF_PP0_/QN,g_lane[1].u_lane.u_datapath.ext_phase$_SDFF_PP0_/D
ext_wr_valid,out of lane,1,0,u_delay_memory (ext_wr_valid),u_line_cache.u_gather (valid),0,0,550.2,47.7,239.6,102.8,-37.2,13.6,no logic before the port,102.8,60.9,204.7,473.6,340,502,fits,g_lane[0].u_lane.u_delay_memory.ext_wr_valid$_SDFF_PP0_/QN,u_line_cache.u_gather.g_lane[0].valid$_SDFF_PP0_/D
ext_wr_valid,out of lane,1,1,u_delay_memory (ext_wr_valid),u_line_cache.u_gather (valid),0,0,496.1,87.6,279.2,197.3,-41.6,131.5,no logic before the port,196.5,101.7,204.7,339.2,370,472,fits,g_lane[1].u_lane.u_delay_memory.ext_wr_valid$_SDFF_PP0_/QN,u_line_cache.u_gather.g_lane[1].valid$_SDFF_PP0_/D
ext_wr_stream,out of lane,3,0,u_delay_memory (ext_wr_stream),u_line_cache.u_gather (stream),0,0,566.2,32.2,191.4,107.5,-56.4,46.9,no logic before the port,107.5,112.4,204.7,417.4,320,522,fits,g_lane[0].u_lane.u_delay_memory.ext_wr_stream[2]$_SDFF_PP0_/QN,u_line_cache.u_gather.g_lane[0].stream[2]$_SDFF_PP0_/D
ext_wr_stream,out of lane,3,1,u_delay_memory (ext_wr_stream),u_line_cache.u_gather (stream),0,0,406.6,101.7,378.5,127.8,-42.3,109.7,no logic before the port,127.8,174.3,204.7,335.3,300,542,fits,g_lane[1].u_lane.u_delay_memory.ext_wr_stream[2]$_SDFF_PP0_/QN,u_line_cache.u_gather.g_lane[1].stream[2]$_SDFF_PP0_/D
ext_wr_data,out of lane,32,0,u_delay_memory (ext_wr_data),u_line_cache.u_gather (data),0,0,633.2,20.1,133.9,101.9,-49.3,9.5,no logic before the port,101.9,69.4,204.7,466.0,335,507,fits,g_lane[0].u_lane.u_delay_memory.ext_wr_data[0]$_SDFF_PP0_/QN,u_line_cache.u_gather.g_lane[0].data[0]$_SDFF_PP0_/D
ext_wr_data,out of lane,32,1,u_delay_memory (ext_wr_data),u_line_cache.u_gather (data),0,0,592.6,16.1,182.6,161.2,-40.4,7.1,no logic before the port,161.0,58.3,204.7,417.9,375,467,fits,g_lane[1].u_lane.u_delay_memory.ext_wr_data[8]$_SDFF_PP0_/QN,u_line_cache.u_gather.g_lane[1].data[8]$_SDFF_PP0_/D
running,out of lane,1,0,port (frame_start); u_delay_memory (clear_busy); u_regs (run_request); u_sequencer (running_frame),"u_frame_counter (frame_cycle, frame_number and 2 more)",4,3,245.9,81.0,530.4,530.4,-48.5,20.0,placement,520.4,22.5,204.7,94.4,570,272,fits,g_lane[0].u_lane.u_sequencer.running_frame$_SDFF_PP0_/QN,u_frame_counter.frame_number[8]$_SDFFE_PP0P_/D
running,out of lane,1,1,port (frame_start); u_delay_memory (clear_busy); u_regs (run_request); u_sequencer (running_frame),"u_frame_counter (frame_cycle, frame_number and 2 more)",4,3,185.5,119.5,599.0,257.0,-45.9,160.7,placement,247.1,340.1,204.7,50.1,275,567,register: under 10% spare,g_lane[1].u_lane.u_delay_memory.clear_busy$_SDFFE_PP1P_/QN,u_frame_counter.frame_number[8]$_SDFFE_PP0P_/D
clear_busy,out of lane,1,0,u_delay_memory (clear_busy),u_global_regs (answer_own),3,0,491.6,85.6,291.3,151.5,-41.2,89.0,no logic before the port,143.6,147.7,204.7,346.1,320,522,fits,g_lane[0].u_lane.u_delay_memory.clear_busy$_SDFFE_PP1P_/QN,u_global_regs.answer_own[1]$_SDFFE_PP0P_/D
clear_busy,out of lane,1,1,u_delay_memory (clear_busy),u_global_regs (answer_own),3,0,332.5,152.2,457.3,243.2,-39.9,122.5,no logic before the port,233.8,223.7,204.7,179.8,325,517,fits,g_lane[1].u_lane.u_delay_memory.clear_busy$_SDFFE_PP1P_/QN,u_global_regs.answer_own[1]$_SDFFE_PP0P_/D
bus_valid,into lane,1,0,u_reg_core (lane_bus_valid),"u_regs (flags, held and 17 more); u_sequencer (read_select, u_macro/addr_in and 2 more)",0,6,120.2,70.1,640.8,94.0,-36.2,28.7,no logic before the port,588.0,94.0,204.7,-44.7,590,252,register: does not fit,u_reg_core.lane_bus_valid[0]$_SDFF_PP0_/QN,g_lane[0].u_lane.u_sequencer.u_code_1.u_macro/we_in
bus_valid,into lane,1,1,u_reg_core (lane_bus_valid),"u_regs (flags, held and 17 more); u_sequencer (read_select, u_macro/addr_in and 2 more)",0,6,174.6,68.7,593.8,184.5,-43.6,64.7,no logic before the port,442.1,183.3,204.7,12.0,450,392,register: under 10% spare,u_reg_core.lane_bus_valid[1]$_SDFF_PP0_/QN,g_lane[1].u_lane.u_sequencer.u_code_1.u_macro/addr_in[5]
bus_rdata,out of lane,32,0,u_regs (bus_rdata),u_reg_core (ack_rdata),3,0,296.5,30.5,477.4,370.5,-40.3,108.5,no logic before the port,254.2,136.5,204.7,246.5,380,462,fits,g_lane[0].u_lane.u_regs.bus_rdata[3]$_SDFF_PP0_/QN,u_reg_core.ack_rdata[3]$_SDFFE_PP0P_/D
bus_rdata,out of lane,32,1,u_regs (bus_rdata),u_reg_core (ack_rdata),3,0,240.1,56.0,537.8,156.9,-42.0,143.0,no logic before the port,156.9,383.8,204.7,96.7,210,632,fits,g_lane[1].u_lane.u_regs.bus_rdata[3]$_SDFF_PP0_/QN,u_reg_core.ack_rdata[3]$_SDFFE_PP0P_/D
frame_start>running,through lane,1,0,u_frame_counter (frame_start),"u_frame_counter (frame_cycle, frame_number and 2 more)",,3,203.3,136.3,599.6,,-49.8,64.3,"placement, two crossings",414.8,76.2,409.4,-58.4,,,register: does not fit,u_frame_counter.frame_start$_SDFF_PP1_/QN,u_frame_counter.frame_number[8]$_SDFFE_PP0P_/D
