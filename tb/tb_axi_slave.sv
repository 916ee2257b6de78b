module tb_axi_slave (
  input  logic         clk_axi,
  input  logic         rst_axi_n,
  input  logic [3:0]   awid,
  input  logic [31:0]  awaddr,
  input  logic [7:0]   awlen,
  input  logic [2:0]   awsize,
  input  logic [1:0]   awburst,
  input  logic         awlock,
  input  logic [3:0]   awcache,
  input  logic [2:0]   awprot,
  input  logic         awvalid,
  output logic         awready,
  input  logic [127:0] wdata,
  input  logic [15:0]  wstrb,
  input  logic         wlast,
  input  logic         wvalid,
  output logic         wready,
  output logic [3:0]   bid,
  output logic [1:0]   bresp,
  output logic         bvalid,
  input  logic         bready,
  input  logic [3:0]   arid,
  input  logic [31:0]  araddr,
  input  logic [7:0]   arlen,
  input  logic [2:0]   arsize,
  input  logic [1:0]   arburst,
  input  logic         arlock,
  input  logic [3:0]   arcache,
  input  logic [2:0]   arprot,
  input  logic         arvalid,
  output logic         arready,
  output logic [3:0]   rid,
  output logic [127:0] rdata,
  output logic [1:0]   rresp,
  output logic         rlast,
  output logic         rvalid,
  input  logic         rready
);
  import bench_pkg::*;

  typedef struct {
    logic [3:0]  id;
    logic [31:0] address;
    logic [7:0]  length;
    longint      due;
    int          order;
  } burst_t;

  typedef struct {
    int           order;
    logic [31:0]  address;
    logic [127:0] data;
    logic [15:0]  strobe;
  } landing_t;

  typedef struct {
    logic [127:0] data;
    logic [15:0]  strobe;
    logic         last;
  } beat_t;

  typedef struct {
    logic [3:0]  id;
    logic [31:0] address;
    logic [3:0]  cache;
    logic [2:0]  prot;
    longint      cycle;
  } request_t;

  // behaviour, set by the tests
  int aw_ready_percent = 100;
  int w_ready_percent = 100;
  int ar_ready_percent = 100;
  int latency_min = 4;
  int latency_max = 4;
  bit reorder = 0;
  bit hold_b = 0;
  bit hold_r = 0;
  bit random_fill = 1;
  longint unsigned fill_seed = 1;
  bit checking = 0;

  // blocks whose next read or write answers SLVERR, and blocks whose B is held
  logic [31:0] read_errors [$];
  logic [31:0] write_errors [$];
  logic [31:0] held_responses [$];
  int error_beats = 0;
  int error_responses = 0;

  // reads that answer one beat with an error response: the first burst that starts in
  // [low, high) gives response resp on beat beat and OKAY on the others
  typedef struct {
    logic [31:0] low;
    logic [31:0] high;
    int          beat;
    logic [1:0]  resp;
  } beat_error_t;
  beat_error_t beat_errors [$];
  logic [31:0] beat_error_blocks [$];
  int          failing_beat = -1;
  logic [1:0]  failing_resp = 2'b00;

  // The last R beat of the first burst that starts in [hold_low, hold_high) while
  // hold_last is set is kept back. last_held rises when the beat before it has been
  // taken, and the beat is presented from axi_cycle release_cycle on. releases counts
  // the held beats taken, the last at release_time.
  bit          hold_last = 0;
  logic [31:0] hold_low = 0;
  logic [31:0] hold_high = 0;
  bit          holding = 0;
  bit          last_held = 0;
  logic [31:0] held_address = 0;
  longint      release_cycle = 0;
  int          releases = 0;
  realtime     release_time = 0;

  // every AR and AW in order, with its attributes
  request_t read_requests [$];
  request_t write_requests [$];

  // memory of 16-byte words, keyed by address bits 31:4
  logic [127:0] dram [longint unsigned];

  burst_t write_bursts [$];
  beat_t  write_beats [$];
  int     beat_index = 0;
  burst_t responses [$];
  landing_t landing [$];
  int     burst_order = 0;
  burst_t reads [$];
  bit     reading = 0;
  bit     read_failing = 0;
  burst_t read_burst;
  int     read_beat = 0;

  longint axi_cycle = 0;
  int ar_count = 0;
  int aw_count = 0;
  int w_count = 0;
  int b_count = 0;
  int r_count = 0;
  int bursts_written = 0;
  int issued_reads [16];
  int issued_writes [16];

  logic previous_awvalid = 0;
  logic previous_awready = 0;
  logic [56:0] previous_aw = 0;
  logic previous_wvalid = 0;
  logic previous_wready = 0;
  logic [144:0] previous_w = 0;
  logic previous_arvalid = 0;
  logic previous_arready = 0;
  logic [56:0] previous_ar = 0;

  initial begin
    awready = 0;
    wready = 0;
    arready = 0;
    bvalid = 0;
    bid = 0;
    bresp = 0;
    rvalid = 0;
    rid = 0;
    rdata = 0;
    rresp = 0;
    rlast = 0;
    for (int i = 0; i < 16; i++) begin
      issued_reads[i] = 0;
      issued_writes[i] = 0;
    end
  end

  function automatic logic [127:0] fill_word(longint unsigned index);
    if (!random_fill)
      return '0;
    return {mix64(fill_seed ^ (index << 1)), mix64(fill_seed ^ ((index << 1) | 1))};
  endfunction

  function automatic logic [127:0] peek(logic [31:0] address);
    longint unsigned index;
    index = longint'(address[31:4]);
    if (dram.exists(index))
      return dram[index];
    return fill_word(index);
  endfunction

  function automatic bit written(logic [31:0] address);
    return dram.exists(longint'(address[31:4]));
  endfunction

  function automatic void poke(logic [31:0] address, logic [127:0] data);
    dram[longint'(address[31:4])] = data;
  endfunction

  function automatic void forget_memory();
    dram.delete();
  endfunction

  function automatic longint draw_latency();
    if (latency_max <= latency_min)
      return longint'(latency_min);
    return longint'(latency_min + random_below(latency_max - latency_min + 1));
  endfunction

  function automatic bit draw_ready(int percent);
    return percent >= 100 || random_below(100) < percent;
  endfunction

  function automatic void check_address(string channel, logic [31:0] address, logic [7:0] length,
                                        logic [2:0] size, logic [1:0] burst);
    check(size == 3'd4, $sformatf("%s size %0d is not 16 bytes", channel, size));
    check(burst == 2'b01, $sformatf("%s burst type %0d is not INCR", channel, burst));
    check(address[3:0] == 0, $sformatf("%s address %08h not aligned to 16 bytes", channel, address));
    check((32'(address[11:0]) + (32'(length) + 1) * 16) <= 4096,
          $sformatf("%s burst at %08h, length %0d, crosses 4 KB", channel, address, length));
  endfunction

  function automatic bit listed(ref logic [31:0] blocks [$], input logic [31:0] address);
    foreach (blocks[i])
      if (blocks[i] == address)
        return 1;
    return 0;
  endfunction

  function automatic void unlist(ref logic [31:0] blocks [$], input logic [31:0] address);
    for (int i = 0; i < blocks.size(); i++)
      if (blocks[i] == address) begin
        blocks.delete(i);
        return;
      end
  endfunction

  // one transaction an ID: a new AR or AW never takes an ID whose transfer is still open
  function automatic void check_free_id(string channel, logic [3:0] id);
    check(issued_reads[id] == 0 && issued_writes[id] == 0 && !(reading && read_burst.id == id)
          && !(bvalid && bid == id),
          $sformatf("%s with ID %0d while a transfer of that ID is open", channel, id));
  endfunction

  // oldest entry of a randomly chosen ID among those due, so each ID stays in order;
  // a held write response keeps back the later ones of its ID
  function automatic int pick(ref burst_t queue [$], input bit writes);
    int candidates [$];
    bit seen [16];
    for (int i = 0; i < 16; i++)
      seen[i] = 0;
    for (int i = 0; i < queue.size(); i++) begin
      if (!seen[queue[i].id]) begin
        seen[queue[i].id] = 1;
        if (queue[i].due <= axi_cycle && !(writes && listed(held_responses, queue[i].address)))
          candidates.push_back(i);
      end
      if (!reorder)
        break;
    end
    if (candidates.size() == 0)
      return -1;
    return candidates[random_below(candidates.size())];
  endfunction

  // an interconnect reset loses the writes that have not landed
  function automatic void clear_transactions();
    landing.delete();
    write_bursts.delete();
    write_beats.delete();
    responses.delete();
    reads.delete();
    reading = 0;
    holding = 0;
    last_held = 0;
    beat_index = 0;
    for (int i = 0; i < 16; i++) begin
      issued_reads[i] = 0;
      issued_writes[i] = 0;
    end
  endfunction

  function automatic int outstanding();
    return write_bursts.size() + responses.size() + reads.size() + int'(reading);
  endfunction

  // a write lands in memory with its B response, so a read that overtakes it sees
  // the old data
  function automatic void land(int order);
    landing_t beat;
    logic [127:0] word;
    for (int i = 0; i < landing.size(); i++)
      if (landing[i].order == order) begin
        beat = landing[i];
        word = peek(beat.address);
        for (int b = 0; b < 16; b++)
          if (beat.strobe[b])
            word[8*b +: 8] = beat.data[8*b +: 8];
        poke(beat.address, word);
      end
    for (int i = landing.size() - 1; i >= 0; i--)
      if (landing[i].order == order)
        landing.delete(i);
  endfunction

  // W beats follow the order of AW; a beat may arrive before its AW
  function automatic void retire_beats();
    beat_t beat;
    burst_t burst;
    landing_t held;
    while (write_bursts.size() > 0 && write_beats.size() > 0) begin
      beat = write_beats.pop_front();
      burst = write_bursts[0];
      held.order = burst.order;
      held.address = burst.address + 32'(beat_index) * 16;
      held.data = beat.data;
      held.strobe = beat.strobe;
      landing.push_back(held);
      if (beat.last !== (beat_index == int'(burst.length)))
        fail($sformatf("WLAST %0b on beat %0d of a burst of %0d at %08h", beat.last, beat_index,
                       int'(burst.length) + 1, burst.address));
      if (beat.last || beat_index == int'(burst.length)) begin
        burst.due = axi_cycle + draw_latency();
        responses.push_back(burst);
        void'(write_bursts.pop_front());
        bursts_written++;
        beat_index = 0;
      end else
        beat_index++;
    end
  endfunction

  always @(posedge clk_axi) begin
    axi_cycle <= axi_cycle + 1;

    if (rst_axi_n !== 1'b1) begin
      clear_transactions();
      awready <= 0;
      wready <= 0;
      arready <= 0;
      bvalid <= 0;
      rvalid <= 0;
      rlast <= 0;
      if (checking) begin
        check(awvalid === 1'b0 && wvalid === 1'b0 && arvalid === 1'b0,
              "AXI valid output high during the AXI reset");
        check(bready === 1'b0 && rready === 1'b0,
              $sformatf("AXI ready output high during the AXI reset: bready %b rready %b", bready,
                        rready));
      end
    end else begin
      if (checking) begin
        check(!$isunknown({awvalid, wvalid, arvalid, bready, rready}), "AXI handshake output unknown");
        if (previous_awvalid && !previous_awready) begin
          check(awvalid === 1'b1, "AWVALID fell before AWREADY");
          check({awid, awaddr, awlen, awsize, awburst, awlock, awcache, awprot} === previous_aw,
                "AW payload changed before AWREADY");
        end
        if (previous_wvalid && !previous_wready) begin
          check(wvalid === 1'b1, "WVALID fell before WREADY");
          check({wdata, wstrb, wlast} === previous_w, "W payload changed before WREADY");
        end
        if (previous_arvalid && !previous_arready) begin
          check(arvalid === 1'b1, "ARVALID fell before ARREADY");
          check({arid, araddr, arlen, arsize, arburst, arlock, arcache, arprot} === previous_ar,
                "AR payload changed before ARREADY");
        end
        if (awvalid === 1'b1)
          check(!$isunknown({awid, awaddr, awlen, awsize, awburst}), "AW payload unknown");
        if (wvalid === 1'b1)
          check(!$isunknown({wdata, wstrb, wlast}), "W payload unknown");
        if (arvalid === 1'b1)
          check(!$isunknown({arid, araddr, arlen, arsize, arburst}), "AR payload unknown");
      end

      // address and data channels
      if (awvalid === 1'b1 && awready === 1'b1) begin
        burst_t burst;
        burst.id = awid;
        burst.address = awaddr;
        burst.length = awlen;
        burst.due = 0;
        burst.order = burst_order++;
        check_address("AW", awaddr, awlen, awsize, awburst);
        check_free_id("AW", awid);
        write_requests.push_back('{awid, awaddr, awcache, awprot, axi_cycle});
        write_bursts.push_back(burst);
        issued_writes[awid]++;
        aw_count++;
      end
      if (wvalid === 1'b1 && wready === 1'b1) begin
        beat_t beat;
        beat.data = wdata;
        beat.strobe = wstrb;
        beat.last = wlast;
        write_beats.push_back(beat);
        w_count++;
      end
      if (arvalid === 1'b1 && arready === 1'b1) begin
        burst_t burst;
        burst.id = arid;
        burst.address = araddr;
        burst.length = arlen;
        burst.due = axi_cycle + draw_latency();
        burst.order = 0;
        check_address("AR", araddr, arlen, arsize, arburst);
        check_free_id("AR", arid);
        read_requests.push_back('{arid, araddr, arcache, arprot, axi_cycle});
        reads.push_back(burst);
        issued_reads[arid]++;
        ar_count++;
      end
      retire_beats();

      // write responses
      if (bvalid && bready === 1'b1) begin
        b_count++;
        bvalid <= 0;
      end else if (!bvalid && !hold_b) begin
        int which;
        which = pick(responses, 1);
        if (which >= 0) begin
          check(issued_writes[responses[which].id] > 0, "B for an ID with no write outstanding");
          issued_writes[responses[which].id]--;
          land(responses[which].order);
          bid <= responses[which].id;
          bresp <= 2'b00;
          if (listed(write_errors, responses[which].address)) begin
            unlist(write_errors, responses[which].address);
            bresp <= 2'b10;
            error_responses++;
          end
          bvalid <= 1;
          responses.delete(which);
        end
      end

      // read data, one burst at a time
      if (rvalid && rready === 1'b1) begin
        r_count++;
        if (rresp != 2'b00)
          error_beats++;
        if (rlast) begin
          rvalid <= 0;
          rlast <= 0;
          reading = 0;
          if (holding) begin
            holding = 0;
            releases++;
            release_time = $realtime;
          end
        end else begin
          read_beat++;
          rdata <= peek(read_burst.address + 32'(read_beat) * 16);
          rlast <= read_beat == int'(read_burst.length);
          if (!read_failing)
            rresp <= (read_beat == failing_beat) ? failing_resp : 2'b00;
          if (holding && read_beat == int'(read_burst.length)) begin
            rvalid <= 0;
            last_held = 1;
            release_cycle = 64'h7FFF_FFFF_FFFF_FFFF;
          end
        end
      end else if (last_held && axi_cycle >= release_cycle) begin
        rvalid <= 1;
        last_held = 0;
      end
      if (!reading && !hold_r) begin
        int which;
        which = pick(reads, 0);
        if (which >= 0) begin
          read_burst = reads[which];
          reads.delete(which);
          check(issued_reads[read_burst.id] > 0, "R for an ID with no read outstanding");
          issued_reads[read_burst.id]--;
          reading = 1;
          read_beat = 0;
          if (hold_last && read_burst.length > 0 && read_burst.address >= hold_low
              && read_burst.address < hold_high) begin
            hold_last = 0;
            holding = 1;
            held_address = read_burst.address;
          end
          rid <= read_burst.id;
          rresp <= 2'b00;
          read_failing = listed(read_errors, read_burst.address);
          if (read_failing) begin
            unlist(read_errors, read_burst.address);
            rresp <= 2'b10;
          end
          failing_beat = -1;
          begin
            int armed;
            armed = -1;
            foreach (beat_errors[i])
              if (armed < 0 && read_burst.address >= beat_errors[i].low
                  && read_burst.address < beat_errors[i].high)
                armed = i;
            if (armed >= 0) begin
              failing_beat = beat_errors[armed].beat;
              failing_resp = beat_errors[armed].resp;
              beat_errors.delete(armed);
              beat_error_blocks.push_back(read_burst.address);
            end
          end
          if (!read_failing && failing_beat == 0)
            rresp <= failing_resp;
          rdata <= peek(read_burst.address);
          rlast <= read_burst.length == 0;
          rvalid <= 1;
        end
      end

      awready <= draw_ready(aw_ready_percent);
      wready <= draw_ready(w_ready_percent);
      arready <= draw_ready(ar_ready_percent);
    end

    previous_awvalid <= awvalid === 1'b1 && rst_axi_n === 1'b1;
    previous_awready <= awready;
    previous_aw <= {awid, awaddr, awlen, awsize, awburst, awlock, awcache, awprot};
    previous_wvalid <= wvalid === 1'b1 && rst_axi_n === 1'b1;
    previous_wready <= wready;
    previous_w <= {wdata, wstrb, wlast};
    previous_arvalid <= arvalid === 1'b1 && rst_axi_n === 1'b1;
    previous_arready <= arready;
    previous_ar <= {arid, araddr, arlen, arsize, arburst, arlock, arcache, arprot};
  end

  always @(negedge rst_axi_n) begin
    #0.001;
    if (checking)
      check(awvalid === 1'b0 && wvalid === 1'b0 && arvalid === 1'b0 && bready === 1'b0
            && rready === 1'b0,
            $sformatf("AXI handshake outputs did not fall at once with rst_axi_n: awvalid %b wvalid %b arvalid %b bready %b rready %b",
                      awvalid, wvalid, arvalid, bready, rready));
  end

endmodule
