.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - launch
     - capture
     - levels hub / lane
     - setup slack SS (ps)
     - hold slack FF (ps)
     - arrival / at port (ps)
     - distance (um)
     - lane share (ps)
     - hub share (ps)
     - spare (ps)
     - budget
   * - ``frame_cycle``
     - into lane
     - 15
     - u_frame_counter (frame_cycle)
     - u_address (pointer); u_lfo (lfo_index, step)
     - 0 / 6
     - 169
     - 91
     - 582 / 120
     - 79
     - 495
     - 347
     - 51
     - register: under 10% spare
   * - ``frame_start``
     - into lane
     - 1
     - u_frame_counter (frame_start)
     - port (running); u_address (f1_base, f1_minus_one_0 and 12 more); u_contexts (pending, phase and 1 more); u_inputs (clear, clear_set and 1 more); u_lfo (lfo_index, step); u_regs (bus_rdata, flags and 6 more); u_sequencer (align_count, f1_address and 19 more)
     - 0 / 20
     - 13
     - 72
     - 769 / 71
     - 32
     - 720
     - 122
     - -152
     - register: does not fit
   * - ``frame_number``
     - into lane
     - 24
     - u_frame_counter (frame_number)
     - none
     - 0 / 0
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - no capture in the lane
   * - ``bus_we``
     - into lane
     - 1
     - u_reg_core (bus_we)
     - u_regs (flags, held and 14 more); u_sequencer (read_select, u_macro/addr_in and 2 more)
     - 0 / 5
     - 117
     - 55
     - 595 / 99
     - 59
     - 535
     - 307
     - 12
     - register: under 10% spare
   * - ``bus_addr``
     - into lane
     - 12
     - u_reg_core (bus_addr)
     - u_address (f1_base, f1_minus_one_0 and 10 more); u_regs (bus_rdata, flags and 15 more); u_sequencer (f1_address, read_select and 5 more)
     - 0 / 17
     - 34
     - 33
     - 723 / 58
     - 79
     - 700
     - 142
     - -118
     - register: does not fit
   * - ``bus_wdata``
     - into lane
     - 32
     - u_reg_core (bus_wdata)
     - u_regs (low_half, request_data); u_sequencer (u_macro/wd_in)
     - 0 / 0
     - 134
     - 44
     - 527 / 94
     - 84
     - 510
     - 332
     - 74
     - register: under 10% spare
   * - ``in_valid``
     - into lane
     - 1
     - u_stream_in (in_valid)
     - u_inputs (word_index, word_sample and 1 more)
     - 0 / 0
     - 460
     - 64
     - 328 / 131
     - 36
     - 365
     - 477
     - 289
     - fits
   * - ``in_context``
     - into lane
     - 4
     - u_stream_in (in_context)
     - u_inputs (word_index)
     - 0 / 0
     - 532
     - 65
     - 254 / 172
     - 42
     - 290
     - 552
     - 356
     - fits
   * - ``in_channel``
     - into lane
     - 1
     - u_stream_in (in_channel)
     - u_inputs (word_index)
     - 0 / 0
     - 544
     - 69
     - 250 / 169
     - 44
     - 290
     - 552
     - 357
     - fits
   * - ``in_sample``
     - into lane
     - 32
     - u_stream_in (in_sample)
     - u_inputs (word_sample)
     - 0 / 0
     - 539
     - 52
     - 254 / 174
     - 32
     - 290
     - 552
     - 351
     - fits
   * - ``out_valid``
     - out of lane
     - 1
     - u_outputs (count)
     - u_stream_out (head_valid)
     - 0 / 3
     - 571
     - 43
     - 202 / 202
     - 3
     - 410
     - 432
     - 410
     - fits
   * - ``out_word``
     - out of lane
     - 37
     - u_outputs (read_pointer, word)
     - u_stream_out (queue[0], queue[1] and 2 more)
     - 3 / 6
     - 156
     - 41
     - 607 / 269
     - 34
     - 275
     - 567
     - 9
     - register: under 10% spare
   * - ``out_pop``
     - into lane
     - 1
     - u_stream_out (out_pop)
     - u_outputs (count, overflow and 3 more)
     - 0 / 8
     - 188
     - 50
     - 576 / 113
     - 10
     - 510
     - 332
     - 32
     - register: under 10% spare
   * - ``ext_rd_valid``
     - out of lane
     - 1
     - u_address (slot_tap_bank, slot_valid)
     - u_line_cache.u_crossbar (req_valid)
     - 0 / 2
     - 382
     - 49
     - 375 / 367
     - 120
     - 475
     - 367
     - 229
     - fits
   * - ``ext_rd_stream``
     - out of lane
     - 3
     - u_address (slot_ext_stream)
     - u_line_cache.u_crossbar (req_stream[1])
     - 0 / 0
     - 422
     - 49
     - 278 / 106
     - 83
     - 315
     - 527
     - 418
     - fits
   * - ``ext_rd_older``
     - out of lane
     - 1
     - u_address (slot_interp)
     - u_line_cache.u_crossbar (req_older)
     - 0 / 0
     - 528
     - 45
     - 179 / 117
     - 21
     - 325
     - 517
     - 412
     - fits
   * - ``ext_rd_data``
     - into lane
     - 32
     - u_line_cache.u_crossbar (ext_rd_data)
     - u_datapath (tap_sample)
     - 0 / 2
     - 448
     - 26
     - 317 / 252
     - 104
     - 250
     - 592
     - 302
     - fits
   * - ``ext_rd_miss``
     - into lane
     - 1
     - u_line_cache.u_crossbar (ext_rd_miss)
     - u_datapath (ext_phase)
     - 0 / 1
     - 432
     - 41
     - 305 / 94
     - 87
     - 355
     - 487
     - 385
     - fits
   * - ``ext_wr_valid``
     - out of lane
     - 1
     - u_delay_memory (ext_wr_valid)
     - u_line_cache.u_gather (valid)
     - 0 / 0
     - 496
     - 48
     - 279 / 197
     - 131
     - 370
     - 472
     - 339
     - fits
   * - ``ext_wr_stream``
     - out of lane
     - 3
     - u_delay_memory (ext_wr_stream)
     - u_line_cache.u_gather (stream)
     - 0 / 0
     - 407
     - 32
     - 378 / 128
     - 110
     - 300
     - 542
     - 335
     - fits
   * - ``ext_wr_data``
     - out of lane
     - 32
     - u_delay_memory (ext_wr_data)
     - u_line_cache.u_gather (data)
     - 0 / 0
     - 593
     - 16
     - 183 / 161
     - 7
     - 375
     - 467
     - 418
     - fits
   * - ``running``
     - out of lane
     - 1
     - port (frame_start); u_delay_memory (clear_busy); u_regs (run_request); u_sequencer (running_frame)
     - u_frame_counter (frame_cycle, frame_number and 2 more)
     - 4 / 3
     - 185
     - 81
     - 599 / 257
     - 161
     - 275
     - 567
     - 50
     - register: under 10% spare
   * - ``clear_busy``
     - out of lane
     - 1
     - u_delay_memory (clear_busy)
     - u_global_regs (answer_own)
     - 3 / 0
     - 332
     - 86
     - 457 / 243
     - 123
     - 325
     - 517
     - 180
     - fits
   * - ``bus_valid``
     - into lane
     - 1
     - u_reg_core (lane_bus_valid)
     - u_regs (flags, held and 17 more); u_sequencer (read_select, u_macro/addr_in and 2 more)
     - 0 / 6
     - 120
     - 69
     - 641 / 94
     - 29
     - 590
     - 252
     - -45
     - register: does not fit
   * - ``bus_rdata``
     - out of lane
     - 32
     - u_regs (bus_rdata)
     - u_reg_core (ack_rdata)
     - 3 / 0
     - 240
     - 30
     - 538 / 157
     - 143
     - 210
     - 632
     - 97
     - fits
   * - ``frame_start`` to ``running``
     - through lane
     - 1
     - u_frame_counter (frame_start)
     - u_frame_counter (frame_cycle, frame_number and 2 more)
     -  / 3
     - 203
     - 136
     - 600
     - 64
     - 
     - 
     - -58
     - register: does not fit

.. list-table::
   :header-rows: 1

   * - port
     - registers and clock gates reached in a lane
     - macro pins reached
     - logic levels
   * - ``scan_en``
     - 313
     - 0
     - 0
   * - ``rst``
     - 10518
     - 0
     - 5
