module rvb_stream_table #(
  parameter int LANES   = 4,
  parameter int STREAMS = 8 * LANES,
  parameter int SW      = $clog2(STREAMS)
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,
  input  logic [19:0]          frame_node,

  input  logic                 reg_write,
  input  logic [SW-1:0]        reg_stream,
  input  logic [2:0]           reg_field,
  input  logic [31:0]          reg_wdata,
  output logic [31:0]          reg_rdata,

  input  logic [3*LANES-1:0]   tap_stream,
  output logic [LANES-1:0]     tap_enable,
  output logic [18*LANES-1:0]  tap_delay,
  output logic [2*LANES-1:0]   tap_rbank,
  output logic [5*LANES-1:0]   tap_rring,
  output logic [20*LANES-1:0]  tap_start,
  output logic [LANES-1:0]     tap_full,
  output logic [4*LANES-1:0]   tap_status,
  output logic [2*LANES-1:0]   tap_tag,

  output logic [STREAMS-1:0]   enable,
  input  logic [3*LANES-1:0]   node_stream,
  output logic [2*LANES-1:0]   node_wbank,
  output logic [5*LANES-1:0]   node_wring,

  input  logic [SW-1:0]        look_stream,
  output logic                 look_enable,
  output logic [25:0]          look_base,
  output logic [11:0]          look_length,
  output logic [17:0]          look_delay,
  output logic [1:0]           look_gen,
  output logic [19:0]          look_start,
  output logic                 look_full,
  output logic [3:0]           look_status,
  output logic [1:0]           look_tag,
  output logic [7:0]           look_mask,
  output logic [13:0]          look_block,
  output logic                 look_half,
  output logic [1:0]           look_rbank,
  output logic [4:0]           look_rring,
  output logic [1:0]           look_wbank,
  output logic [4:0]           look_wring,
  input  logic [SW-1:0]        check_stream,
  output logic                 check_event,
  output logic [STREAMS-1:0]   changed,

  input  logic                 sweep_valid,
  input  logic [SW-1:0]        sweep_stream,
  input  logic                 sweep_full,
  input  logic                 sweep_restart,
  input  logic [1:0]           sweep_clear,
  input  logic                 sweep_block_write,
  input  logic [13:0]          sweep_block,
  input  logic                 sweep_half,
  input  logic [1:0]           sweep_retarget,
  input  logic [1:0]           sweep_new_tag,
  input  logic                 sweep_issue,
  input  logic                 sweep_issue_half,
  input  logic                 sweep_issue_ready,

  input  logic                 end_valid,
  input  logic [SW-1:0]        end_stream,
  input  logic                 end_half,
  input  logic                 end_ready,
  input  logic                 end_tag,
  input  logic [1:0]           end_gen,
  input  logic                 end_error,

  input  logic                 set_valid,
  input  logic [SW-1:0]        set_stream,
  input  logic [2:0]           set_word,
  output logic                 set_overrun,

  input  logic [LANES-1:0]     drop_valid,
  input  logic [3*LANES-1:0]   drop_stream,
  input  logic [LANES-1:0]     underrun_valid,
  input  logic [3*LANES-1:0]   underrun_stream,

  input  logic                 lost_valid,
  input  logic [SW-1:0]        lost_stream,
  input  logic                 lost_write,
  input  logic                 lost_half
);

  localparam logic [1:0] EMPTY   = 2'd0;
  localparam logic [1:0] PENDING = 2'd1;
  localparam logic [1:0] READY   = 2'd2;
  localparam logic [1:0] DISCARD = 2'd3;

  logic        en       [STREAMS];
  logic [25:0] base     [STREAMS];
  logic [11:0] length   [STREAMS];
  logic [17:0] delay    [STREAMS];
  logic [1:0]  rbank    [STREAMS];
  logic [4:0]  rring    [STREAMS];
  logic [1:0]  wbank    [STREAMS];
  logic [4:0]  wring    [STREAMS];
  logic [1:0]  gen      [STREAMS];
  logic [19:0] start    [STREAMS];
  logic        full     [STREAMS];
  logic [1:0]  status   [STREAMS][2];
  logic        tag      [STREAMS][2];
  logic [3:0]  wmask    [STREAMS][2];
  logic [13:0] wblk     [STREAMS];
  logic        whalf    [STREAMS];
  logic        underrun [STREAMS];
  logic        lost     [STREAMS];
  logic        error    [STREAMS];

  logic [STREAMS-1:0] restart;
  logic [STREAMS-1:0] reconfigure;
  logic [19:0]        restart_frame;
  logic               delay_moved;

  assign restart_frame = frame_node + 20'd1;

  // a write that changes a stream's delay, which empties its read ring halves
  assign delay_moved = reg_write && reg_field == 3'd4 && reg_wdata[17:0] != delay[reg_stream];

  // per-stream state
  for (genvar i = 0; i < STREAMS; i++) begin : g_stream
    localparam int LANE = i / 8;

    logic       reg_hit;
    logic       sweep_hit;
    logic       end_hit;
    logic       set_hit;
    logic       lost_hit;
    logic       drop_hit;
    logic       underrun_hit;
    logic       overrun;
    logic       retune;
    logic       outside;
    logic [2:0] node_word;
    logic [3:0] set_bit;

    assign reg_hit = reg_write && reg_stream == SW'(i);
    // a write-back is dropped when an event hits its stream in the same cycle
    assign sweep_hit = sweep_valid && sweep_stream == SW'(i) && !outside;
    assign end_hit = end_valid && end_stream == SW'(i);
    assign set_hit = set_valid && set_stream == SW'(i);
    assign lost_hit = lost_valid && lost_stream == SW'(i);
    assign drop_hit = drop_valid[LANE] && drop_stream[3*LANE +: 3] == 3'(i % 8);
    assign underrun_hit = underrun_valid[LANE] && underrun_stream[3*LANE +: 3] == 3'(i % 8);
    assign set_bit = 4'b0001 << set_word[1:0];
    assign overrun = set_hit && (wmask[i][set_word[2]] & set_bit) != 4'b0000;
    assign node_word = 3'((frame_node[4:0] + 5'(LANE)) >> 2);

    assign reconfigure[i] = reg_hit && (reg_field == 3'd0 || reg_field == 3'd2
                                        || reg_field == 3'd3 || reg_field == 3'd5);
    assign retune = delay_moved && reg_stream == SW'(i);
    assign outside = reconfigure[i] || retune || overrun || drop_hit || lost_hit;
    assign changed[i] = restart[i] || lost_hit;
    assign restart[i] = reconfigure[i] || (sweep_hit && sweep_restart) || overrun || drop_hit
                        || (lost_hit && lost_write);

    // configuration, clock-gated per stream
    logic        cfg_en;
    logic [25:0] cfg_base;
    logic [11:0] cfg_length;
    logic [17:0] cfg_delay;
    logic [1:0]  cfg_rbank;
    logic [4:0]  cfg_rring;
    logic [1:0]  cfg_wbank;
    logic [4:0]  cfg_wring;
    logic        gclk;

    rvb_clock_gate u_config_gate (
      .clk         (clk),
      .enable      (reg_hit || rst),
      .test_enable (scan_en),
      .gclk        (gclk)
    );

    always_ff @(posedge gclk) begin
      if (rst) begin
        cfg_en <= 1'b0;
        cfg_base <= '0;
        cfg_length <= '0;
        cfg_delay <= '0;
        cfg_rbank <= '0;
        cfg_rring <= '0;
        cfg_wbank <= '0;
        cfg_wring <= '0;
      end else if (reg_hit) begin
        case (reg_field)
          3'd0: cfg_en <= reg_wdata[0];
          3'd2: cfg_base <= reg_wdata[31:6];
          3'd3: cfg_length <= reg_wdata[15:4];
          3'd4: cfg_delay <= reg_wdata[17:0];
          3'd5: begin
            cfg_rbank <= reg_wdata[1:0];
            cfg_rring <= reg_wdata[6:2];
            cfg_wbank <= reg_wdata[9:8];
            cfg_wring <= reg_wdata[14:10];
          end
          default: ;
        endcase
      end
    end

    assign en[i] = cfg_en;
    assign base[i] = cfg_base;
    assign length[i] = cfg_length;
    assign delay[i] = cfg_delay;
    assign rbank[i] = cfg_rbank;
    assign rring[i] = cfg_rring;
    assign wbank[i] = cfg_wbank;
    assign wring[i] = cfg_wring;

    // generation and extent
    always_ff @(posedge clk) begin
      if (rst) begin
        gen[i] <= '0;
        start[i] <= '0;
        full[i] <= 1'b0;
      end else begin
        if (restart[i] || lost_hit) begin
          gen[i] <= gen[i] + 2'd1;
        end
        if (restart[i]) begin
          start[i] <= restart_frame;
          full[i] <= 1'b0;
        end else if (sweep_hit && sweep_full) begin
          full[i] <= 1'b1;
        end
      end
    end

    // read ring halves
    for (genvar h = 0; h < 2; h++) begin : g_half
      logic end_here;
      logic lost_here;
      logic retarget;
      logic issue_here;

      assign end_here = end_hit && end_half == 1'(h);
      assign lost_here = lost_hit && !lost_write && lost_half == 1'(h);
      assign retarget = sweep_hit && sweep_retarget[h];
      assign issue_here = sweep_hit && sweep_issue && sweep_issue_half == 1'(h);

      always_ff @(posedge clk) begin
        if (rst) begin
          status[i][h] <= EMPTY;
          tag[i][h] <= 1'b0;
        end else if (reconfigure[i]) begin
          // a fill that ends or is lost in this cycle leaves nothing to throw away
          if (!end_here && !lost_here && (status[i][h] == PENDING || status[i][h] == DISCARD)) begin
            status[i][h] <= DISCARD;
          end else begin
            status[i][h] <= EMPTY;
          end
        end else if (lost_here) begin
          status[i][h] <= EMPTY;
        end else if (retune) begin
          // a half may hold a block of the old delay whose tag matches the new target,
          // so both halves are emptied, and a fill in flight is thrown away
          if (!end_here && (status[i][h] == PENDING || status[i][h] == DISCARD)) begin
            status[i][h] <= DISCARD;
          end else begin
            status[i][h] <= EMPTY;
          end
        end else if (retarget) begin
          tag[i][h] <= sweep_new_tag[h];
          if (!end_here && (status[i][h] == PENDING || status[i][h] == DISCARD)) begin
            status[i][h] <= DISCARD;
          end else begin
            status[i][h] <= EMPTY;
          end
        end else if (end_here) begin
          if (end_ready && status[i][h] == PENDING && tag[i][h] == end_tag && gen[i] == end_gen) begin
            status[i][h] <= READY;
          end else if (status[i][h] == PENDING || status[i][h] == DISCARD) begin
            status[i][h] <= EMPTY;
          end
        end else if (issue_here) begin
          status[i][h] <= sweep_issue_ready ? READY : PENDING;
        end
      end
    end

    // write ring halves and the node block
    for (genvar h = 0; h < 2; h++) begin : g_mask
      logic [3:0] set_here;
      logic       clear_here;

      assign set_here = (set_hit && set_word[2] == 1'(h)) ? set_bit : 4'b0000;
      assign clear_here = (sweep_hit && sweep_clear[h]) || (overrun && set_word[2] == 1'(h));

      // a reconfigured stream counts the words before the node as written, so
      // its first block drains without a gap
      always_ff @(posedge clk) begin
        if (rst) begin
          wmask[i][h] <= '0;
        end else if (reconfigure[i]) begin
          if (node_word[2] == 1'(h)) begin
            wmask[i][h] <= (4'b0001 << node_word[1:0]) - 4'b0001;
          end else begin
            wmask[i][h] <= '0;
          end
        end else if (clear_here) begin
          wmask[i][h] <= set_here;
        end else begin
          wmask[i][h] <= wmask[i][h] | set_here;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        wblk[i] <= '0;
        whalf[i] <= 1'b0;
      end else if (reconfigure[i]) begin
        wblk[i] <= '0;
        whalf[i] <= node_word[2];
      end else if (sweep_hit && sweep_block_write) begin
        wblk[i] <= sweep_block;
        whalf[i] <= sweep_half;
      end
    end

    // sticky status. an event in the cycle of the clearing write is kept
    logic status_write;
    logic lost_event;

    assign status_write = reg_hit && reg_field == 3'd1;
    assign lost_event = overrun || drop_hit || (sweep_hit && sweep_restart) || (lost_hit && lost_write);

    always_ff @(posedge clk) begin
      if (rst) begin
        underrun[i] <= 1'b0;
        lost[i] <= 1'b0;
        error[i] <= 1'b0;
      end else begin
        underrun[i] <= (underrun[i] && !(status_write && reg_wdata[0])) || underrun_hit;
        lost[i] <= (lost[i] && !(status_write && reg_wdata[1])) || lost_event;
        error[i] <= (error[i] && !(status_write && reg_wdata[2])) || (end_hit && end_error);
      end
    end

  end

  for (genvar i = 0; i < STREAMS; i++) begin : g_enable
    assign enable[i] = en[i];
  end

  // tap lookups, one for each lane
  for (genvar l = 0; l < LANES; l++) begin : g_tap
    logic [SW-1:0] index;
    logic [SW-1:0] node_index;

    assign index = SW'(8 * l) + SW'(tap_stream[3*l +: 3]);
    assign tap_enable[l] = en[index];
    assign tap_delay[18*l +: 18] = delay[index];
    assign tap_rbank[2*l +: 2] = rbank[index];
    assign tap_rring[5*l +: 5] = rring[index];
    assign tap_start[20*l +: 20] = start[index];
    assign tap_full[l] = full[index];
    assign tap_status[4*l +: 4] = {status[index][1], status[index][0]};
    assign tap_tag[2*l +: 2] = {tag[index][1], tag[index][0]};

    assign node_index = SW'(8 * l) + SW'(node_stream[3*l +: 3]);
    assign node_wbank[2*l +: 2] = wbank[node_index];
    assign node_wring[5*l +: 5] = wring[node_index];
  end

  // line engine lookups, registered because the sweep may read any stream
  always_ff @(posedge clk) begin
    if (rst) begin
      look_enable <= 1'b0;
      look_base <= '0;
      look_length <= '0;
      look_delay <= '0;
      look_gen <= '0;
      look_start <= '0;
      look_full <= 1'b0;
      look_status <= '0;
      look_tag <= '0;
      look_mask <= '0;
      look_block <= '0;
      look_half <= 1'b0;
      look_rbank <= '0;
      look_rring <= '0;
      look_wbank <= '0;
      look_wring <= '0;
    end else begin
      look_enable <= en[look_stream];
      look_base <= base[look_stream];
      look_length <= length[look_stream];
      look_delay <= delay[look_stream];
      look_gen <= gen[look_stream];
      look_start <= start[look_stream];
      look_full <= full[look_stream];
      look_status <= {status[look_stream][1], status[look_stream][0]};
      look_tag <= {tag[look_stream][1], tag[look_stream][0]};
      look_mask <= {wmask[look_stream][1], wmask[look_stream][0]};
      look_block <= wblk[look_stream];
      look_half <= whalf[look_stream];
      look_rbank <= rbank[look_stream];
      look_rring <= rring[look_stream];
      look_wbank <= wbank[look_stream];
      look_wring <= wring[look_stream];
    end
  end

  // an event of this cycle that restarts or marks the checked stream, found
  // by comparing stream numbers rather than through the per-stream flags.
  // the overrun test reads the checked stream's own mask, away from the
  // word decode that every stream loads
  logic       check_drop;
  logic [7:0] check_mask;
  logic       check_overrun;

  assign check_mask = {wmask[check_stream][1], wmask[check_stream][0]};
  assign check_overrun = set_valid && set_stream == check_stream && check_mask[set_word];

  always_comb begin
    check_drop = 1'b0;
    for (int l = 0; l < LANES; l++) begin
      if (drop_valid[l] && check_stream == SW'(8 * l) + SW'(drop_stream[3*l +: 3])) begin
        check_drop = 1'b1;
      end
    end
  end

  assign check_event = (reg_write && reg_stream == check_stream
                        && (reg_field == 3'd0 || reg_field == 3'd2 || reg_field == 3'd3 || reg_field == 3'd5))
                       || (delay_moved && reg_stream == check_stream)
                       || check_overrun
                       || (lost_valid && lost_stream == check_stream)
                       || check_drop;

  assign set_overrun = set_valid && (wmask[set_stream][set_word[2]] & (4'b0001 << set_word[1:0])) != 4'b0000;

  // register read
  always_comb begin
    reg_rdata = '0;
    case (reg_field)
      3'd0: reg_rdata = {22'b0, gen[reg_stream], 7'b0, en[reg_stream]};
      3'd1: reg_rdata = {29'b0, error[reg_stream], lost[reg_stream], underrun[reg_stream]};
      3'd2: reg_rdata = {base[reg_stream], 6'b0};
      3'd3: reg_rdata = {16'b0, length[reg_stream], 4'b0};
      3'd4: reg_rdata = {14'b0, delay[reg_stream]};
      3'd5: reg_rdata = {17'b0, wring[reg_stream], wbank[reg_stream], 1'b0, rring[reg_stream], rbank[reg_stream]};
      default: reg_rdata = '0;
    endcase
  end

endmodule
