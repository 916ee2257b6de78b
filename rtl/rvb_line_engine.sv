module rvb_line_engine #(
  parameter int LANES   = 4,
  parameter int STREAMS = 8 * LANES,
  parameter int SW      = $clog2(STREAMS)
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 axi_rst,
  input  logic                 stop,
  input  logic [14:0]          frame_cycle,
  output logic [19:0]          frame_node,
  output logic [19:0]          frame_tap,
  input  logic [3:0]           axi_cache,
  input  logic [2:0]           axi_prot,

  output logic [SW-1:0]        look_stream,
  input  logic                 look_enable,
  input  logic [25:0]          look_base,
  input  logic [11:0]          look_length,
  input  logic [17:0]          look_delay,
  input  logic [1:0]           look_gen,
  input  logic [19:0]          look_start,
  input  logic                 look_full,
  input  logic [3:0]           look_status,
  input  logic [1:0]           look_tag,
  input  logic [7:0]           look_mask,
  input  logic [13:0]          look_block,
  input  logic                 look_half,
  input  logic [1:0]           look_rbank,
  input  logic [4:0]           look_rring,
  input  logic [1:0]           look_wbank,
  input  logic [4:0]           look_wring,
  output logic [SW-1:0]        check_stream,
  input  logic                 check_event,
  input  logic [STREAMS-1:0]   changed,

  output logic                 sweep_valid,
  output logic [SW-1:0]        sweep_stream,
  output logic                 sweep_full,
  output logic                 sweep_restart,
  output logic [1:0]           sweep_clear,
  output logic                 sweep_block_write,
  output logic [13:0]          sweep_block,
  output logic                 sweep_half,
  output logic [1:0]           sweep_retarget,
  output logic [1:0]           sweep_new_tag,
  output logic                 sweep_issue,
  output logic                 sweep_issue_half,
  output logic                 sweep_issue_ready,

  output logic                 end_valid,
  output logic [SW-1:0]        end_stream,
  output logic                 end_half,
  output logic                 end_ready,
  output logic                 end_tag,
  output logic [1:0]           end_gen,
  output logic                 end_error,

  output logic                 set_valid,
  output logic [SW-1:0]        set_stream,
  output logic [2:0]           set_word,
  input  logic                 set_overrun,

  output logic                 lost_valid,
  output logic [SW-1:0]        lost_stream,
  output logic                 lost_write,
  output logic                 lost_half,

  input  logic [LANES-1:0]     done_valid,
  input  logic [3*LANES-1:0]   done_stream,
  input  logic [3*LANES-1:0]   done_word,
  input  logic [128*LANES-1:0] done_data,
  input  logic [2*LANES-1:0]   done_wbank,
  input  logic [5*LANES-1:0]   done_wring,
  output logic [LANES-1:0]     done_accept,

  input  logic [3:0]           engine_owns,
  output logic                 engine_valid,
  output logic [1:0]           engine_bank,
  output logic                 engine_write,
  output logic [7:0]           engine_address,
  output logic [127:0]         engine_wdata,
  input  logic [127:0]         engine_rdata,

  output logic                 req_push,
  output logic [37:0]          req_data,
  input  logic                 req_full,
  output logic                 wdat_push,
  output logic [127:0]         wdat_data,
  input  logic [2:0]           wdat_used,
  input  logic                 rdat_valid,
  input  logic [133:0]         rdat_data,
  output logic                 rdat_pop,
  input  logic                 bresp_valid,
  input  logic [4:0]           bresp_data,
  output logic                 bresp_pop,

  output logic                 event_lost_read,
  output logic                 event_lost_write,
  output logic                 event_error,
  output logic                 event_restart,
  output logic [2:0]           in_flight
);

  localparam logic [1:0] EMPTY = 2'd0;

  // frame counters of the lookup stage (slot 0 in frame cycle 5) and of the
  // gather stage (slot 0 in frame cycle 16), each a cycle later where the
  // lanes register the frame counter at their edge. The gather count copies the
  // lookup count, so a frame that sin_frame cuts between the two ticks still
  // leaves both counts equal from frame cycle 16 on.
  logic tap_tick;
  logic node_tick;

  always_ff @(posedge clk) begin
    if (rst) begin
      tap_tick <= 1'b0;
      node_tick <= 1'b0;
      frame_tap <= '0;
      frame_node <= '0;
    end else begin
`ifdef BECRUX_RVB_LANES
      tap_tick <= frame_cycle == 15'd4;
      node_tick <= frame_cycle == 15'd15;
`else
      tap_tick <= frame_cycle == 15'd3;
      node_tick <= frame_cycle == 15'd14;
`endif
      if (tap_tick) begin
        frame_tap <= frame_tap + 20'd1;
      end
      if (node_tick) begin
        frame_node <= frame_tap;
      end
    end
  end

  // transaction table, indexed by AXI ID
  logic          entry_valid [4];
  logic          entry_write [4];
  logic [SW-1:0] entry_stream [4];
  logic          entry_half [4];
  logic          entry_tag [4];
  logic [13:0]   entry_block [4];
  logic [1:0]    entry_gen [4];
  logic [1:0]    entry_beat [4];
  logic          entry_bad [4];
  logic          entry_error [4];
  logic [1:0]    entry_rbank [4];
  logic [4:0]    entry_rring [4];

  logic          free_found;
  logic [1:0]    free_id;
  logic          allocate;
  logic          allocate_write;
  logic          allocate_half;
  logic          allocate_tag;
  logic [13:0]   allocate_block;

  always_comb begin
    free_found = 1'b0;
    free_id = '0;
    for (int i = 3; i >= 0; i--) begin
      if (!entry_valid[i]) begin
        free_found = 1'b1;
        free_id = 2'(i);
      end
    end
  end

  assign in_flight = 3'(entry_valid[0]) + 3'(entry_valid[1]) + 3'(entry_valid[2])
                     + 3'(entry_valid[3]);

  // recovery after an AXI reset walks the table once
  logic       axi_rst_seen;
  logic       recover;
  logic [1:0] recover_id;
  logic [1:0] bresp_id;
  logic       bresp_known;

  always_ff @(posedge clk) begin
    if (rst) begin
      axi_rst_seen <= 1'b0;
      recover <= 1'b0;
      recover_id <= '0;
    end else begin
      axi_rst_seen <= axi_rst;
      if (axi_rst && !axi_rst_seen) begin
        recover <= 1'b1;
        recover_id <= '0;
      end else if (recover) begin
        recover_id <= recover_id + 2'd1;
        if (recover_id == 2'd3) begin
          recover <= 1'b0;
        end
      end
    end
  end

  // lost transactions reach the stream table one cycle later
  always_ff @(posedge clk) begin
    if (rst) begin
      lost_valid <= 1'b0;
      lost_stream <= '0;
      lost_write <= 1'b0;
      lost_half <= 1'b0;
    end else begin
      lost_valid <= (recover && entry_valid[recover_id])
                    || (bresp_pop && bresp_known && bresp_data[0]);
      lost_stream <= recover ? entry_stream[recover_id] : entry_stream[bresp_id];
      lost_write <= recover ? entry_write[recover_id] : 1'b1;
      lost_half <= entry_half[recover_id];
    end
  end

  assign event_lost_read = recover && entry_valid[recover_id] && !entry_write[recover_id];
  assign event_lost_write = (recover && entry_valid[recover_id] && entry_write[recover_id])
                            || (bresp_pop && bresp_known && bresp_data[0]);

  // bank access: completed words first, then read data, then write-behind reads
  logic [LANES-1:0] done_ready;
  logic             done_any;
  logic [SW-1:0]    done_global [LANES];
  logic [1:0]       done_pick_bank;
  logic [7:0]       done_pick_address;
  logic [127:0]     done_pick_data;
  logic [SW-1:0]    done_pick_stream;
  logic [2:0]       done_pick_word;

  always_comb begin
    done_accept = '0;
    done_any = 1'b0;
    done_pick_bank = '0;
    done_pick_address = '0;
    done_pick_data = '0;
    done_pick_stream = '0;
    done_pick_word = '0;
    for (int l = LANES - 1; l >= 0; l--) begin
      done_global[l] = SW'(8 * l) + SW'(done_stream[3*l +: 3]);
      done_ready[l] = done_valid[l] && engine_owns[done_wbank[2*l +: 2]];
    end
    for (int l = LANES - 1; l >= 0; l--) begin
      if (done_ready[l]) begin
        done_any = 1'b1;
        done_accept = '0;
        done_accept[l] = 1'b1;
        done_pick_bank = done_wbank[2*l +: 2];
        done_pick_address = {done_wring[5*l +: 5], done_word[3*l +: 3]};
        done_pick_data = done_data[128*l +: 128];
        done_pick_stream = done_global[l];
        done_pick_word = done_word[3*l +: 3];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      set_valid <= 1'b0;
      set_stream <= '0;
      set_word <= '0;
    end else begin
      set_valid <= done_any;
      set_stream <= done_pick_stream;
      set_word <= done_pick_word;
    end
  end

  // read data is taken from the FIFO head. a beat that no entry expects is
  // dropped without a bank cycle
  logic [1:0] fill_id;
  logic       fill_last;
  logic       fill_error;
  logic       fill_known;
  logic [1:0] fill_bank;
  logic       fill_take;
  logic       fill_write;

  assign fill_id = rdat_data[133:132];
  assign fill_last = rdat_data[128];
  assign fill_error = rdat_data[129];
  assign fill_known = entry_valid[fill_id] && !entry_write[fill_id]
                      && rdat_data[131:130] == entry_gen[fill_id];
  assign fill_bank = entry_rbank[fill_id];
  assign fill_take = rdat_valid && !stop && !recover && !done_any
                     && (!fill_known || engine_owns[fill_bank]);
  assign rdat_pop = fill_take;

  // a stream that restarted or was reconfigured since the read was issued
  // marks the entry, and its data is not written
  assign fill_write = fill_take && fill_known && !fill_error && !entry_bad[fill_id];

  // table updates from the bank accesses are registered
  always_ff @(posedge clk) begin
    if (rst) begin
      end_valid <= 1'b0;
      end_stream <= '0;
      end_half <= 1'b0;
      end_ready <= 1'b0;
      end_tag <= 1'b0;
      end_gen <= '0;
      end_error <= 1'b0;
    end else begin
      end_valid <= fill_take && fill_known && fill_last;
      end_stream <= entry_stream[fill_id];
      end_half <= entry_half[fill_id];
      end_ready <= fill_write;
      end_tag <= entry_tag[fill_id];
      end_gen <= entry_gen[fill_id];
      end_error <= fill_error || entry_error[fill_id];
    end
  end

  // write-behind unit
  logic          drain_active;
  logic [1:0]    drain_id;
  logic          drain_half;
  logic [25:0]   drain_line;
  logic [1:0]    drain_gen;
  logic [1:0]    drain_wbank;
  logic [4:0]    drain_wring;
  logic [2:0]    drain_read;
  logic [2:0]    drain_pushed;
  logic          drain_pending;
  logic          drain_take;
  logic          drain_request;
  logic          drain_start;
  logic          fetch_push;

  assign drain_take = drain_active && !stop && !done_any && !fill_take && drain_read != 3'd4
                      && engine_owns[drain_wbank];
  assign drain_request = drain_active && !stop && drain_pushed == 3'd4 && !req_full && !fetch_push;

  always_comb begin
    engine_valid = 1'b0;
    engine_bank = drain_wbank;
    engine_write = 1'b0;
    engine_address = {drain_wring, drain_half, drain_read[1:0]};
    engine_wdata = done_pick_data;
    if (done_any) begin
      engine_valid = 1'b1;
      engine_bank = done_pick_bank;
      engine_write = 1'b1;
      engine_address = done_pick_address;
    end else if (fill_take) begin
      engine_valid = fill_write;
      engine_bank = fill_bank;
      engine_write = 1'b1;
      engine_address = {entry_rring[fill_id], entry_half[fill_id], entry_beat[fill_id]};
      engine_wdata = rdat_data[127:0];
    end else if (drain_take) begin
      engine_valid = 1'b1;
    end
  end

  assign wdat_push = drain_pending && !stop;
  assign wdat_data = engine_rdata;

  // sweep: a stream takes four cycles. the stream table answers a lookup one
  // cycle later, so the configuration of the next stream is asked for in
  // step 3, and the decisions of step 3 are applied one cycle later, in step 0
  // of the next stream, whose own registers are loaded only at its end. the
  // visited stream follows the index one cycle late and so covers the apply
  // cycle too
  logic [SW-1:0] sweep_index;
  logic [SW-1:0] next_index;
  logic [1:0]    sweep_step;
  logic [SW-1:0] visit;

  logic          s_enable;
  logic [1:0]    s_rbank;
  logic [4:0]    s_rring;
  logic [1:0]    s_wbank;
  logic [4:0]    s_wring;
  logic [25:0]   s_base;
  logic [13:0]   s_blocks;
  logic [17:0]   s_delay;
  logic [1:0]    s_gen;
  logic [19:0]   s_start;
  logic          s_full;
  logic [3:0]    s_mask [2];
  logic [13:0]   s_block;
  logic          s_half;

  logic          cur_half;
  logic [3:0]    cur_offset;
  logic [13:0]   block_now;
  logic [13:0]   block_prev;
  logic [5:0]    tap_pos;
  logic [19:0]   tap_frame;
  logic [14:0]   back_neg;
  logic [13:0]   back_wrap;
  logic          full_now;

  logic [13:0]   tap_block;
  logic [3:0]    cur_status;
  logic [1:0]    cur_tag;
  logic          cur_stale;
  logic          below [2];
  logic [13:0]   target_block [2];
  logic          target_tag [2];

  logic [18:0]   age_next;
  logic [19:0]   since_next;
  logic [5:0]    node_pos_next;
  logic [5:0]    tap_pos_next;
  logic          back_round;
  logic [14:0]   tap_block_diff;
  logic [13:0]   tap_block_wrap;
  logic [13:0]   block_next;
  logic [19:0]   last_frame;

  assign next_index = (sweep_index == SW'(STREAMS - 1)) ? '0 : sweep_index + 1'b1;
  assign look_stream = (sweep_step == 2'd3) ? next_index : sweep_index;
  assign check_stream = visit;

  assign node_pos_next = frame_node[5:0] + 6'(sweep_index[SW-1:3]);
  assign age_next = {1'b0, s_delay} + 19'd1;
  assign since_next = frame_node - s_start;
  assign tap_pos_next = node_pos_next - age_next[5:0];
  // the tap's block is (delay + 16 - offset) / 16 blocks behind the node's,
  // that is delay[17:4] and one more unless delay[3:0] is below the offset.
  // step 1 keeps the negative distance and the line length less the
  // distance, so that step 2 needs two plain adds
  assign back_round = s_delay[3:0] < node_pos_next[3:0];
  assign block_next = (s_block == s_blocks - 14'd1) ? '0 : s_block + 14'd1;
  assign tap_block_diff = {1'b0, block_now} + back_neg;
  assign tap_block_wrap = block_now + back_wrap;
  assign last_frame = tap_frame + 20'(4'd15 - tap_pos[3:0]);

  always_ff @(posedge clk) begin
    if (rst) begin
      sweep_index <= '0;
      sweep_step <= '0;
      visit <= '0;
    end else if (!stop && !recover) begin
      sweep_step <= sweep_step + 2'd1;
      if (sweep_step == 2'd3) begin
        sweep_index <= next_index;
      end
      if (sweep_step == 2'd0) begin
        visit <= sweep_index;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      s_enable <= 1'b0;
      s_rbank <= '0;
      s_rring <= '0;
      s_wbank <= '0;
      s_wring <= '0;
      s_base <= '0;
      s_blocks <= '0;
      s_delay <= '0;
      s_gen <= '0;
      s_start <= '0;
      s_full <= 1'b0;
      s_mask[0] <= '0;
      s_mask[1] <= '0;
      s_block <= '0;
      s_half <= 1'b0;
      cur_half <= 1'b0;
      cur_offset <= '0;
      block_now <= '0;
      block_prev <= '0;
      tap_pos <= '0;
      tap_frame <= '0;
      back_neg <= '0;
      back_wrap <= '0;
      full_now <= 1'b0;
      tap_block <= '0;
      cur_status <= '0;
      cur_tag <= '0;
      cur_stale <= 1'b0;
      below[0] <= 1'b0;
      below[1] <= 1'b0;
    end else begin
      case (sweep_step)
        2'd0: begin
          s_enable <= look_enable;
          s_rbank <= look_rbank;
          s_rring <= look_rring;
          s_wbank <= look_wbank;
          s_wring <= look_wring;
          s_base <= look_base;
          s_blocks <= {look_length, 2'b00};
          s_delay <= look_delay;
          s_gen <= look_gen;
          s_start <= look_start;
          s_full <= look_full;
          s_mask[0] <= look_mask[3:0];
          s_mask[1] <= look_mask[7:4];
          s_block <= look_block;
          s_half <= look_half;
        end
        2'd1: begin
          cur_half <= node_pos_next[4];
          cur_offset <= node_pos_next[3:0];
          block_now <= (s_half != node_pos_next[4]) ? block_next : s_block;
          block_prev <= (s_half != node_pos_next[4]) ? s_block
                        : ((s_block == '0) ? s_blocks - 14'd1 : s_block - 14'd1);
          tap_pos <= tap_pos_next;
          tap_frame <= frame_node - 20'(age_next);
          back_neg <= {1'b1, ~s_delay[17:4]} + 15'(back_round);
          back_wrap <= s_blocks + ~s_delay[17:4] + 14'(back_round);
          full_now <= !since_next[19] && since_next[18:0] >= 19'h40000;
        end
        2'd2: begin
          cur_status <= look_status;
          cur_tag <= look_tag;
          cur_stale <= look_gen != s_gen || look_delay != s_delay;
          tap_block <= tap_block_diff[14] ? tap_block_wrap : tap_block_diff[13:0];
          below[0] <= !s_full && (last_frame - s_start) >= 20'h80000;
          below[1] <= !s_full && (last_frame + 20'd16 - s_start) >= 20'h80000;
        end
        default: ;
      endcase
    end
  end

  // the configuration is read in the cycle before step 0 and the status in
  // step 1, so a change of the stream up to step 0 shows in its generation, or
  // in its delay.
  // events from step 1 on are collected here, and those of the apply cycle
  // are seen directly
  logic touched;

  always_ff @(posedge clk) begin
    if (rst) begin
      touched <= 1'b0;
    end else if (sweep_step == 2'd0) begin
      touched <= 1'b0;
    end else begin
      touched <= touched || check_event;
    end
  end

  // decisions of step 3
  logic        decide;
  logic [1:0]  lose;
  logic [1:0]  complete;
  logic        drain_pick;
  logic [1:0]  retarget;
  logic [1:0]  target_tag_bits;
  logic        fetch_half;
  logic        fetch_found;
  logic        fetch_below;
  logic [13:0] fetch_block;
  logic        fetch_waits;
  logic        fetch_read;
  logic        drain_decide;
  logic        write_in_flight;
  logic        line_in_flight;
  logic [13:0] drain_pick_block;
  logic        tap_half;
  logic [13:0] tap_block_next;

  assign tap_half = tap_pos[4];
  assign tap_block_next = (tap_block == s_blocks - 14'd1) ? '0 : tap_block + 14'd1;

  always_comb begin
    target_block[0] = tap_half ? tap_block_next : tap_block;
    target_block[1] = tap_half ? tap_block : tap_block_next;
    target_tag[0] = tap_half ? (tap_pos[5] ^ tap_pos[4]) : tap_pos[5];
    target_tag[1] = tap_half ? tap_pos[5] : (tap_pos[5] ^ tap_pos[4]);
  end

  // status, tags and generation are read ahead, which is safe because only
  // the sweep moves an empty half or a tag
  assign decide = sweep_step == 2'd3 && !stop && !recover && s_enable && !cur_stale;

  // a half left incomplete, or still undrained when the node comes back to
  // it, is lost and the extent restarts
  for (genvar h = 0; h < 2; h++) begin : g_half
    assign lose[h] = (1'(h) != cur_half && cur_offset >= 4'd8 && s_mask[h] != 4'h0 && s_mask[h] != 4'hf)
                     || (1'(h) == cur_half && cur_offset != 4'hf && s_mask[h] == 4'hf);
    assign complete[h] = s_mask[h] == 4'hf && (1'(h) != cur_half || cur_offset == 4'hf);
    assign retarget[h] = cur_tag[h] != target_tag[h];
    assign target_tag_bits[h] = target_tag[h];
  end

  assign drain_pick = complete[!cur_half] ? !cur_half : cur_half;
  assign drain_pick_block = (drain_pick == cur_half) ? block_now : block_prev;

  always_comb begin
    write_in_flight = 1'b0;
    line_in_flight = 1'b0;
    for (int i = 0; i < 4; i++) begin
      if (entry_valid[i] && entry_stream[i] == visit && entry_block[i] == fetch_block
          && entry_write[i]) begin
        write_in_flight = 1'b1;
      end
      if (entry_valid[i] && entry_stream[i] == visit && entry_block[i] == drain_pick_block) begin
        line_in_flight = 1'b1;
      end
    end
  end

  // the half of the oldest sample that a tap still reads comes first
  always_comb begin
    fetch_found = 1'b0;
    fetch_half = tap_half;
    if ((tap_half ? cur_status[3:2] : cur_status[1:0]) == EMPTY) begin
      fetch_found = 1'b1;
    end else if ((tap_half ? cur_status[1:0] : cur_status[3:2]) == EMPTY) begin
      fetch_found = 1'b1;
      fetch_half = !tap_half;
    end
    fetch_block = target_block[fetch_half];
    fetch_below = (fetch_half == tap_half) ? below[0] : below[1];
  end

  // a read-ahead waits for the line to be written: still in the write ring,
  // or with its write-behind in flight
  assign fetch_waits = fetch_block == block_now
                       || (fetch_block == block_prev && s_mask[!cur_half] != 4'h0)
                       || write_in_flight;

  assign drain_decide = decide && lose == 2'b00 && (complete != 2'b00) && !drain_active
                        && free_found && wdat_used == 3'd0 && !req_full && !line_in_flight;
  assign fetch_read = decide && lose == 2'b00 && !drain_decide && retarget == 2'b00
                      && fetch_found && !fetch_below && !fetch_waits && free_found
                      && !req_full && !drain_request;

  // the decisions of step 3 are kept as a plan and applied in the next cycle.
  // in between only the sweep allocates entries or starts a drain and only the
  // reader empties the request FIFO, so the free ID and the FIFO space found
  // in step 3 are still there
  logic        plan_valid;
  logic [1:0]  plan_lose;
  logic        plan_drain;
  logic        plan_pick;
  logic        plan_read;
  logic        plan_issue;
  logic        plan_half;
  logic        plan_below;
  logic [1:0]  plan_retarget;
  logic [1:0]  plan_id;
  logic [13:0] plan_block;
  logic        apply;

  always_ff @(posedge clk) begin
    if (rst) begin
      plan_valid <= 1'b0;
      plan_lose <= '0;
      plan_drain <= 1'b0;
      plan_pick <= 1'b0;
      plan_read <= 1'b0;
      plan_issue <= 1'b0;
      plan_half <= 1'b0;
      plan_below <= 1'b0;
      plan_retarget <= '0;
      plan_id <= '0;
      plan_block <= '0;
    end else begin
      plan_valid <= decide;
      plan_lose <= lose;
      plan_drain <= drain_decide;
      plan_pick <= drain_pick;
      plan_read <= fetch_read;
      plan_issue <= decide && lose == 2'b00 && !drain_decide && retarget == 2'b00 && fetch_found
                  && (fetch_below || fetch_read);
      plan_half <= fetch_half;
      plan_below <= fetch_below;
      plan_retarget <= (lose == 2'b00 && !drain_decide) ? retarget : 2'b00;
      plan_id <= free_id;
      plan_block <= drain_decide ? drain_pick_block : fetch_block;
    end
  end

  // the stream table drops a write-back hit by an event of the same cycle by
  // itself, and the engine's own steps check the visited stream
  assign sweep_valid = plan_valid && !touched && !stop && !recover;
  assign apply = sweep_valid && !check_event;

  assign sweep_stream = visit;
  assign sweep_full = full_now && !s_full;
  assign sweep_restart = plan_lose != 2'b00;
  assign sweep_clear = plan_lose | ((plan_drain ? 2'b11 : 2'b00) & (plan_pick ? 2'b10 : 2'b01));
  assign sweep_block_write = s_half != cur_half;
  assign sweep_block = block_now;
  assign sweep_half = cur_half;
  assign sweep_retarget = plan_retarget;
  assign sweep_new_tag = target_tag_bits;
  assign sweep_issue = plan_issue;
  assign sweep_issue_half = plan_half;
  assign sweep_issue_ready = plan_below;
  assign event_restart = (apply && sweep_restart) || set_overrun;

  assign drain_start = apply && plan_drain;
  assign fetch_push = apply && plan_read;
  assign allocate = drain_start || fetch_push;
  assign allocate_write = plan_drain;
  assign allocate_half = plan_half;
  assign allocate_tag = target_tag[plan_half];
  assign allocate_block = plan_block;

  // request FIFO: a read-ahead of the apply stage goes first, and a waiting
  // write request follows in the next cycle
  always_comb begin
    req_push = 1'b0;
    req_data = '0;
    if (fetch_push) begin
      req_push = 1'b1;
      req_data = {1'b0, plan_id, s_gen, axi_cache, axi_prot, s_base + 26'(plan_block)};
    end else if (drain_request) begin
      req_push = 1'b1;
      req_data = {1'b1, drain_id, drain_gen, axi_cache, axi_prot, drain_line};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      drain_active <= 1'b0;
      drain_id <= '0;
      drain_half <= 1'b0;
      drain_line <= '0;
      drain_gen <= '0;
      drain_wbank <= '0;
      drain_wring <= '0;
      drain_read <= '0;
      drain_pushed <= '0;
      drain_pending <= 1'b0;
    end else if (recover || stop) begin
      drain_active <= 1'b0;
      drain_pending <= 1'b0;
    end else if (drain_start) begin
      drain_active <= 1'b1;
      drain_id <= plan_id;
      drain_half <= plan_pick;
      drain_line <= s_base + 26'(plan_block);
      drain_gen <= s_gen;
      drain_wbank <= s_wbank;
      drain_wring <= s_wring;
      drain_read <= '0;
      drain_pushed <= '0;
      drain_pending <= 1'b0;
    end else begin
      drain_pending <= drain_take;
      if (drain_take) begin
        drain_read <= drain_read + 3'd1;
      end
      if (drain_pending) begin
        drain_pushed <= drain_pushed + 3'd1;
      end
      if (drain_request) begin
        drain_active <= 1'b0;
      end
    end
  end

  // write responses
  assign bresp_id = bresp_data[4:3];
  assign bresp_pop = bresp_valid && !stop && !recover;
  assign bresp_known = entry_valid[bresp_id] && entry_write[bresp_id]
                       && entry_gen[bresp_id] == bresp_data[2:1];
  assign event_error = (bresp_pop && bresp_data[0]) || (fill_take && fill_error);

  // entries are marked one cycle after their stream changed. a beat taken in
  // that cycle still cannot make its half ready, because the generation has
  // already moved on
  logic [STREAMS-1:0] changed_seen;

  always_ff @(posedge clk) begin
    if (rst) begin
      changed_seen <= '0;
    end else begin
      changed_seen <= changed;
    end
  end

  // table updates
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int i = 0; i < 4; i++) begin
        entry_valid[i] <= 1'b0;
        entry_write[i] <= 1'b0;
        entry_stream[i] <= '0;
        entry_half[i] <= 1'b0;
        entry_tag[i] <= 1'b0;
        entry_block[i] <= '0;
        entry_gen[i] <= '0;
        entry_beat[i] <= '0;
        entry_bad[i] <= 1'b0;
        entry_error[i] <= 1'b0;
        entry_rbank[i] <= '0;
        entry_rring[i] <= '0;
      end
    end else begin
      for (int i = 0; i < 4; i++) begin
        if (recover && recover_id == 2'(i)) begin
          entry_valid[i] <= 1'b0;
        end else if (allocate && plan_id == 2'(i)) begin
          entry_valid[i] <= 1'b1;
          entry_write[i] <= allocate_write;
          entry_stream[i] <= visit;
          entry_half[i] <= allocate_half;
          entry_tag[i] <= allocate_tag;
          entry_block[i] <= allocate_block;
          entry_gen[i] <= s_gen;
          entry_beat[i] <= '0;
          entry_bad[i] <= 1'b0;
          entry_error[i] <= 1'b0;
          entry_rbank[i] <= s_rbank;
          entry_rring[i] <= s_rring;
        end else if (fill_take && fill_known && fill_id == 2'(i)) begin
          entry_beat[i] <= entry_beat[i] + 2'd1;
          entry_bad[i] <= entry_bad[i] || fill_error || changed_seen[entry_stream[i]];
          entry_error[i] <= entry_error[i] || fill_error;
          if (fill_last) begin
            entry_valid[i] <= 1'b0;
          end
        end else if (bresp_pop && bresp_known && bresp_id == 2'(i)) begin
          entry_valid[i] <= 1'b0;
        end else if (changed_seen[entry_stream[i]]) begin
          entry_bad[i] <= 1'b1;
        end
      end
    end
  end

endmodule
