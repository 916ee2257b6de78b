-- line engine and AXI4 master at message level, both resets

const
  NS: 2;
  NID: 2;
  DEPTH: 1;
  BEATS: 2;
  VMAX: 1;
  NRST: 1;
  NCFG: 1;

  -- switches that bring back the faults this model found
  WAIT_FOR_B: true;
  WAIT_FOR_R: true;
  WAIT_FOR_W: true;
  RESTART_EXTENT: true;
  KEEP_STORAGE: true;
  HOLD_RESET: true;
  DROP_BURST: true;
  DRAIN_DISCARDS: true;
  HOLD_VIEWS: true;
  FRESH_ACK: true;

type
  sid: scalarset(NS);
  tid: scalarset(NID);
  ver: 0..VMAX;
  nver: 0..VMAX+1;
  ptr_t: 0..2*DEPTH-1;
  slot_t: 0..DEPTH-1;
  beat_t: 0..BEATS;
  gen_t: 0..1;
  cnt_t: 0..NRST;

  req_t: record
    valid: boolean;
    is_w: boolean;
    id: tid;
    s: sid;
    gen: gen_t;
  end;

  wbeat_t: record
    valid: boolean;
    s: sid;
    v: ver;
  end;

  rbeat_t: record
    valid: boolean;
    id: tid;
    gen: gen_t;
    v: ver;
    last: boolean;
  end;

  bresp_t: record
    valid: boolean;
    id: tid;
    gen: gen_t;
  end;

  req_fifo_t: record
    e: array[slot_t] of req_t;
    hd: req_t;
    wp: ptr_t;
    rp: ptr_t;
    wp_s: ptr_t;
    rp_s: ptr_t;
  end;

  wdat_fifo_t: record
    e: array[slot_t] of wbeat_t;
    hd: wbeat_t;
    wp: ptr_t;
    rp: ptr_t;
    wp_s: ptr_t;
    rp_s: ptr_t;
  end;

  rdat_fifo_t: record
    e: array[slot_t] of rbeat_t;
    hd: rbeat_t;
    wp: ptr_t;
    rp: ptr_t;
    wp_s: ptr_t;
    rp_s: ptr_t;
  end;

  bresp_fifo_t: record
    e: array[slot_t] of bresp_t;
    hd: bresp_t;
    wp: ptr_t;
    rp: ptr_t;
    wp_s: ptr_t;
    rp_s: ptr_t;
  end;

  ring_state_t: enum { R_EMPTY, R_PEND, R_READY };

  stream_t: record
    gen: gen_t;
    ring: ring_state_t;
    ring_zero: boolean;
    ring_v: ver;
    block_ready: boolean;
    block_v: ver;
    start: nver;
    issued: ver;
    next_v: nver;
    lost_v: ver;
  end;

  entry_t: record
    busy: boolean;
    is_w: boolean;
    s: sid;
    gen: gen_t;
    v: ver;
    need: ver;
    beats: beat_t;
  end;

  axi_entry_t: record
    busy: boolean;
    is_w: boolean;
    discard: boolean;
    s: sid;
    gen: gen_t;
  end;

  burst_t: record
    count: beat_t;
    s: sid;
    v: ver;
    aw_sent: boolean;
    id: tid;
    sent: beat_t;
  end;

  slave_t: record
    busy: boolean;
    is_w: boolean;
    s: sid;
    served: boolean;
    v: ver;
    beats: beat_t;
    applied: boolean;
  end;

var
  rst_core: boolean;
  rst_axi: boolean;
  core_rst_axi: boolean;
  axi_rst_core: boolean;
  core_ack_axi: boolean;
  axi_ack_core: boolean;
  core_cleared: boolean;
  axi_cleared: boolean;
  core_resets: cnt_t;
  axi_resets: cnt_t;
  configs_left: 0..NCFG;

  req_fifo: req_fifo_t;
  wdat_fifo: wdat_fifo_t;
  rdat_fifo: rdat_fifo_t;
  bresp_fifo: bresp_fifo_t;

  stream: array[sid] of stream_t;
  table: array[tid] of entry_t;
  drain_busy: boolean;
  drain_s: sid;
  drain_id: tid;
  drain_v: ver;
  drain_pushed: beat_t;

  axi_table: array[tid] of axi_entry_t;
  burst: burst_t;
  slave: array[tid] of slave_t;
  dram: array[sid] of ver;

-- fifo helpers

function occupancy(wp: ptr_t; rp: ptr_t): ptr_t;
begin
  return (wp + 2 * DEPTH - rp) % (2 * DEPTH);
end;

function next_ptr(p: ptr_t): ptr_t;
begin
  return (p + 1) % (2 * DEPTH);
end;

function core_side_stopped(): boolean;
begin
  return rst_core | axi_rst_core;
end;

function axi_side_stopped(): boolean;
begin
  return rst_axi | core_rst_axi;
end;

function req_can_push(): boolean;
begin
  return !core_side_stopped() & occupancy(req_fifo.wp, req_fifo.rp_s) < DEPTH;
end;

function wdat_free(): ptr_t;
begin
  return DEPTH - occupancy(wdat_fifo.wp, wdat_fifo.rp_s);
end;

function free_id_exists(): boolean;
begin
  return exists t: tid do !table[t].busy end;
end;

function write_in_flight(s: sid): boolean;
begin
  return exists t: tid do table[t].busy & table[t].is_w & table[t].s = s end;
end;


function line_in_flight(s: sid): boolean;
begin
  return exists t: tid do table[t].busy & table[t].s = s
                         & ((WAIT_FOR_R & !table[t].is_w) | (WAIT_FOR_W & table[t].is_w)) end;
end;


function max_ver(a: ver; b: ver): ver;
begin
  if a > b then return a; else return b; endif;
end;

procedure clear_entry(t: tid);
begin
  table[t].busy := false;
  undefine table[t].is_w;
  undefine table[t].s;
  undefine table[t].gen;
  undefine table[t].v;
  undefine table[t].need;
  undefine table[t].beats;
end;

procedure clear_axi_entry(t: tid);
begin
  axi_table[t].busy := false;
  undefine axi_table[t].is_w;
  undefine axi_table[t].discard;
  undefine axi_table[t].s;
  undefine axi_table[t].gen;
end;

procedure clear_slave(t: tid);
begin
  slave[t].busy := false;
  undefine slave[t].is_w;
  undefine slave[t].s;
  undefine slave[t].served;
  undefine slave[t].v;
  undefine slave[t].beats;
  undefine slave[t].applied;
end;

procedure clear_burst();
begin
  burst.count := 0;
  undefine burst.s;
  undefine burst.v;
  burst.aw_sent := false;
  undefine burst.id;
  undefine burst.sent;
end;

procedure clear_ring(s: sid);
begin
  stream[s].ring := R_EMPTY;
  undefine stream[s].ring_zero;
  undefine stream[s].ring_v;
end;

procedure drop_block(s: sid);
begin
  stream[s].block_ready := false;
  undefine stream[s].block_v;
end;

procedure stop_drain();
begin
  drain_busy := false;
  undefine drain_s;
  undefine drain_id;
  undefine drain_v;
  undefine drain_pushed;
end;

-- the first version that the node writes from now on
function restart_point(s: sid): nver;
begin
  if stream[s].block_ready then
    return stream[s].block_v;
  else
    return stream[s].next_v;
  endif;
end;

procedure bump_gen(s: sid);
begin
  stream[s].gen := (stream[s].gen + 1) % 2;
end;

procedure clear_core_views();
begin
  req_fifo.rp_s := 0;
  wdat_fifo.rp_s := 0;
  rdat_fifo.wp_s := 0;
  bresp_fifo.wp_s := 0;
end;

procedure clear_axi_views();
begin
  req_fifo.wp_s := 0;
  wdat_fifo.wp_s := 0;
  rdat_fifo.rp_s := 0;
  bresp_fifo.rp_s := 0;
end;

-- the head registers of the reading side empty whenever that side stops
procedure clear_core_heads();
begin
  undefine rdat_fifo.hd;
  rdat_fifo.hd.valid := false;
  undefine bresp_fifo.hd;
  bresp_fifo.hd.valid := false;
end;

procedure clear_axi_heads();
begin
  undefine req_fifo.hd;
  req_fifo.hd.valid := false;
  undefine wdat_fifo.hd;
  wdat_fifo.hd.valid := false;
end;

-- core domain reset: storage of the core-side FIFOs is kept, pointers are held
procedure reset_core_logic();
begin
  for t: tid do clear_entry(t); end;
  stop_drain();
  for s: sid do
    bump_gen(s);
    clear_ring(s);
    drop_block(s);
    stream[s].start := stream[s].next_v;
    stream[s].issued := 0;
  end;
  if !KEEP_STORAGE then
    for i: slot_t do
      req_fifo.e[i].valid := false;
      wdat_fifo.e[i].valid := false;
    end;
  endif;
  clear_core_views();
  clear_core_heads();
end;

procedure reset_axi_logic();
begin
  for t: tid do
    clear_axi_entry(t);
    clear_slave(t);
  end;
  clear_burst();
  if !KEEP_STORAGE then
    for i: slot_t do
      rdat_fifo.e[i].valid := false;
      bresp_fifo.e[i].valid := false;
    end;
  endif;
  clear_axi_views();
  clear_axi_heads();
end;

-- the line engine sees the AXI reset
procedure engine_axi_reset();
begin
  for t: tid do
    if table[t].busy then
      alias e: table[t] do
        if e.is_w then
          stream[e.s].lost_v := max_ver(stream[e.s].lost_v, e.v);
          if RESTART_EXTENT then
            stream[e.s].start := restart_point(e.s);
          endif;
        else
          if e.gen = stream[e.s].gen then
            clear_ring(e.s);
          endif;
        endif;
        bump_gen(e.s);
      end;
      clear_entry(t);
    endif;
  end;
  stop_drain();
end;

-- the AXI side sees the core reset
procedure master_core_reset();
begin
  for t: tid do
    if axi_table[t].busy then
      axi_table[t].discard := true;
    endif;
  end;
  if !burst.aw_sent & DROP_BURST then
    clear_burst();
  endif;
end;

function core_pointers_zero(): boolean;
begin
  return req_fifo.wp = 0 & wdat_fifo.wp = 0 & rdat_fifo.rp = 0 & bresp_fifo.rp = 0;
end;

function axi_pointers_zero(): boolean;
begin
  return req_fifo.rp = 0 & wdat_fifo.rp = 0 & rdat_fifo.wp = 0 & bresp_fifo.wp = 0;
end;

procedure clear_core_pointers();
begin
  req_fifo.wp := 0;
  wdat_fifo.wp := 0;
  rdat_fifo.rp := 0;
  bresp_fifo.rp := 0;
end;

procedure clear_axi_pointers();
begin
  req_fifo.rp := 0;
  wdat_fifo.rp := 0;
  rdat_fifo.wp := 0;
  bresp_fifo.wp := 0;
end;

startstate
begin
  rst_core := false;
  rst_axi := false;
  core_rst_axi := false;
  axi_rst_core := false;
  core_ack_axi := false;
  axi_ack_core := false;
  undefine core_cleared;
  undefine axi_cleared;
  core_resets := NRST;
  axi_resets := NRST;
  configs_left := NCFG;

  for i: slot_t do
    undefine req_fifo.e[i];
    undefine wdat_fifo.e[i];
    undefine rdat_fifo.e[i];
    undefine bresp_fifo.e[i];
  end;
  req_fifo.wp := 0; req_fifo.rp := 0; req_fifo.wp_s := 0; req_fifo.rp_s := 0;
  wdat_fifo.wp := 0; wdat_fifo.rp := 0; wdat_fifo.wp_s := 0; wdat_fifo.rp_s := 0;
  rdat_fifo.wp := 0; rdat_fifo.rp := 0; rdat_fifo.wp_s := 0; rdat_fifo.rp_s := 0;
  bresp_fifo.wp := 0; bresp_fifo.rp := 0; bresp_fifo.wp_s := 0; bresp_fifo.rp_s := 0;
  clear_core_heads();
  clear_axi_heads();

  for s: sid do
    stream[s].gen := 0;
    clear_ring(s);
    drop_block(s);
    stream[s].start := 1;
    stream[s].issued := 0;
    stream[s].next_v := 1;
    stream[s].lost_v := 0;
    dram[s] := 0;
  end;
  for t: tid do
    clear_entry(t);
    clear_axi_entry(t);
    clear_slave(t);
  end;
  stop_drain();
  clear_burst();
end;

-- resets and their synchronizers

rule "core reset asserted"
  !rst_core & core_resets > 0
==>
begin
  rst_core := true;
  core_resets := core_resets - 1;
  core_cleared := false;
  reset_core_logic();
end;

rule "core reset released"
  rst_core & (core_cleared | !HOLD_RESET)
==>
begin
  rst_core := false;
  undefine core_cleared;
end;

rule "axi reset asserted"
  !rst_axi & axi_resets > 0
==>
begin
  rst_axi := true;
  axi_resets := axi_resets - 1;
  axi_cleared := false;
  reset_axi_logic();
end;

rule "axi reset released"
  rst_axi & (axi_cleared | !HOLD_RESET)
==>
begin
  rst_axi := false;
  undefine axi_cleared;
end;

rule "core reset seen on clk_axi"
  core_rst_axi != rst_core
==>
begin
  core_rst_axi := rst_core;
  if core_rst_axi & !rst_axi then
    master_core_reset();
  endif;
  if core_rst_axi then
    clear_axi_pointers();
    clear_axi_heads();
    if HOLD_VIEWS then
      clear_axi_views();
    endif;
  endif;
end;

rule "axi reset seen on clk_core"
  axi_rst_core != rst_axi
==>
begin
  axi_rst_core := rst_axi;
  if axi_rst_core & !rst_core then
    engine_axi_reset();
  endif;
  if axi_rst_core then
    clear_core_pointers();
    clear_core_heads();
    if HOLD_VIEWS then
      clear_core_views();
    endif;
  endif;
end;

-- a side acknowledges while it is stopped with its pointers at zero
function core_ack(): boolean;
begin
  return core_side_stopped() & core_pointers_zero();
end;

function axi_ack(): boolean;
begin
  return axi_side_stopped() & axi_pointers_zero();
end;

rule "core acknowledge seen on clk_axi"
  core_ack_axi != core_ack()
==>
begin
  core_ack_axi := core_ack();
end;

rule "axi acknowledge seen on clk_core"
  axi_ack_core != axi_ack()
==>
begin
  axi_ack_core := axi_ack();
end;

-- a side in reset clears its pointers once the peer has acknowledged; the
-- hold time before it trusts the acknowledge covers the round trip through
-- both synchronizers, so the acknowledge seen is the current one
rule "core pointers cleared"
  rst_core & !core_cleared & axi_ack_core & (!FRESH_ACK | (core_rst_axi & axi_ack()))
==>
begin
  clear_core_pointers();
  core_cleared := true;
end;

rule "axi pointers cleared"
  rst_axi & !axi_cleared & core_ack_axi & (!FRESH_ACK | (axi_rst_core & core_ack()))
==>
begin
  clear_axi_pointers();
  axi_cleared := true;
end;

-- gray pointer synchronizers sample the far pointer at any time, and are
-- held at zero while their side is stopped
rule "sync req wp"
  req_fifo.wp_s != (HOLD_VIEWS & axi_side_stopped() ? 0 : req_fifo.wp)
==>
begin
  req_fifo.wp_s := axi_side_stopped() ? 0 : req_fifo.wp;
end;

rule "sync req rp"
  req_fifo.rp_s != (HOLD_VIEWS & core_side_stopped() ? 0 : req_fifo.rp)
==>
begin
  req_fifo.rp_s := core_side_stopped() ? 0 : req_fifo.rp;
end;

rule "sync wdat wp"
  wdat_fifo.wp_s != (HOLD_VIEWS & axi_side_stopped() ? 0 : wdat_fifo.wp)
==>
begin
  wdat_fifo.wp_s := axi_side_stopped() ? 0 : wdat_fifo.wp;
end;

rule "sync wdat rp"
  wdat_fifo.rp_s != (HOLD_VIEWS & core_side_stopped() ? 0 : wdat_fifo.rp)
==>
begin
  wdat_fifo.rp_s := core_side_stopped() ? 0 : wdat_fifo.rp;
end;

rule "sync rdat wp"
  rdat_fifo.wp_s != (HOLD_VIEWS & core_side_stopped() ? 0 : rdat_fifo.wp)
==>
begin
  rdat_fifo.wp_s := core_side_stopped() ? 0 : rdat_fifo.wp;
end;

rule "sync rdat rp"
  rdat_fifo.rp_s != (HOLD_VIEWS & axi_side_stopped() ? 0 : rdat_fifo.rp)
==>
begin
  rdat_fifo.rp_s := axi_side_stopped() ? 0 : rdat_fifo.rp;
end;

rule "sync bresp wp"
  bresp_fifo.wp_s != (HOLD_VIEWS & core_side_stopped() ? 0 : bresp_fifo.wp)
==>
begin
  bresp_fifo.wp_s := core_side_stopped() ? 0 : bresp_fifo.wp;
end;

rule "sync bresp rp"
  bresp_fifo.rp_s != (HOLD_VIEWS & axi_side_stopped() ? 0 : bresp_fifo.rp)
==>
begin
  bresp_fifo.rp_s := axi_side_stopped() ? 0 : bresp_fifo.rp;
end;

-- node and tap of each stream

ruleset s: sid do

  rule "node completes a block"
    !stream[s].block_ready & stream[s].next_v <= VMAX & !rst_core
  ==>
  begin
    stream[s].block_ready := true;
    stream[s].block_v := stream[s].next_v;
    stream[s].next_v := stream[s].next_v + 1;
  end;

  rule "tap plays the ring"
    stream[s].ring = R_READY
  ==>
  begin
    alias st: stream[s] do
      if !st.ring_zero & st.ring_v >= st.start then
        assert st.ring_v != 0 "random DRAM contents played";
        assert st.ring_v > st.lost_v "data older than a lost write played";
      endif;
    end;
    clear_ring(s);
  end;

  rule "stream reconfigured"
    configs_left > 0 & !rst_core
  ==>
  begin
    configs_left := configs_left - 1;
    bump_gen(s);
    clear_ring(s);
    drop_block(s);
    stream[s].start := stream[s].next_v;
    stream[s].issued := 0;
  end;

  -- read-ahead: zero without a DRAM read below the extent, otherwise wait
  -- for a write of the same line to end
  rule "read-ahead below the extent"
    stream[s].ring = R_EMPTY & !core_side_stopped() & !stream[s].block_ready
    & stream[s].issued < stream[s].start
  ==>
  begin
    stream[s].ring := R_READY;
    stream[s].ring_zero := true;
  end;

  ruleset t: tid do

    -- a read-ahead waits for a write of the same line to end
    rule "read-ahead issued"
      stream[s].ring = R_EMPTY & !core_side_stopped() & !stream[s].block_ready
      & stream[s].issued >= stream[s].start
      & (!WAIT_FOR_B | !write_in_flight(s)) & !table[t].busy & req_can_push()
    ==>
    begin
      table[t].busy := true;
      table[t].is_w := false;
      table[t].s := s;
      table[t].gen := stream[s].gen;
      table[t].need := stream[s].issued;
      table[t].beats := 0;
      alias q: req_fifo.e[req_fifo.wp % DEPTH] do
        q.valid := true;
        q.is_w := false;
        q.id := t;
        q.s := s;
        q.gen := stream[s].gen;
      end;
      req_fifo.wp := next_ptr(req_fifo.wp);
      stream[s].ring := R_PEND;
    end;

    -- a write-behind waits for a read or an earlier write of the same line
    rule "drain starts"
      stream[s].block_ready & !drain_busy & !core_side_stopped() & !table[t].busy
      & !line_in_flight(s)
    ==>
    begin
      drain_busy := true;
      drain_s := s;
      drain_pushed := 0;
      drain_id := t;
      drain_v := stream[s].block_v;
      alias e: table[t] do
        e.busy := true;
        e.is_w := true;
        e.s := s;
        e.gen := stream[s].gen;
        e.v := stream[s].block_v;
      end;
      drop_block(s);
    end;

  end;

end;

rule "drain pushes a beat"
  drain_busy & drain_pushed < BEATS & !core_side_stopped() & wdat_free() > 0
==>
begin
  alias e: wdat_fifo.e[wdat_fifo.wp % DEPTH] do
    e.valid := true;
    e.s := drain_s;
    e.v := drain_v;
  end;
  wdat_fifo.wp := next_ptr(wdat_fifo.wp);
  drain_pushed := drain_pushed + 1;
end;

rule "drain pushes the write request"
  drain_busy & drain_pushed = BEATS & req_can_push()
==>
begin
  alias e: req_fifo.e[req_fifo.wp % DEPTH] do
    e.valid := true;
    e.is_w := true;
    e.id := drain_id;
    e.s := drain_s;
    e.gen := table[drain_id].gen;
  end;
  req_fifo.wp := next_ptr(req_fifo.wp);
  if table[drain_id].gen = stream[drain_s].gen then
    stream[drain_s].issued := drain_v;
  endif;
  stop_drain();
end;

-- each reader loads its head register from the storage, and works only
-- from that copy

rule "read beat loaded into the head"
  !core_side_stopped() & !rdat_fifo.hd.valid & rdat_fifo.rp != rdat_fifo.wp_s
==>
begin
  alias r: rdat_fifo.e[rdat_fifo.rp % DEPTH] do
    assert r.valid "read beat from cleared storage";
    rdat_fifo.hd := r;
    undefine r;
  end;
  rdat_fifo.rp := next_ptr(rdat_fifo.rp);
end;

rule "write response loaded into the head"
  !core_side_stopped() & !bresp_fifo.hd.valid & bresp_fifo.rp != bresp_fifo.wp_s
==>
begin
  alias b: bresp_fifo.e[bresp_fifo.rp % DEPTH] do
    assert b.valid "write response from cleared storage";
    bresp_fifo.hd := b;
    undefine b;
  end;
  bresp_fifo.rp := next_ptr(bresp_fifo.rp);
end;

rule "write beat loaded into the head"
  !axi_side_stopped() & !wdat_fifo.hd.valid & wdat_fifo.rp != wdat_fifo.wp_s
==>
begin
  alias w: wdat_fifo.e[wdat_fifo.rp % DEPTH] do
    assert w.valid "write beat from cleared storage";
    wdat_fifo.hd := w;
    undefine w;
  end;
  wdat_fifo.rp := next_ptr(wdat_fifo.rp);
end;

rule "request loaded into the head"
  !axi_side_stopped() & !req_fifo.hd.valid & req_fifo.rp != req_fifo.wp_s
==>
begin
  alias q: req_fifo.e[req_fifo.rp % DEPTH] do
    assert q.valid "request from cleared storage";
    req_fifo.hd := q;
    undefine q;
  end;
  req_fifo.rp := next_ptr(req_fifo.rp);
end;

-- line engine takes responses

rule "engine takes a read beat"
  !core_side_stopped() & rdat_fifo.hd.valid
==>
begin
  alias r: rdat_fifo.hd do
    assert table[r.id].busy & !table[r.id].is_w "read beat for no read";
    alias e: table[r.id] do
      assert r.gen = e.gen "read beat with another generation";
      e.beats := e.beats + 1;
      if e.gen = stream[e.s].gen & stream[e.s].ring = R_PEND then
        if e.beats = 1 then
          stream[e.s].ring_v := r.v;
        else
          assert stream[e.s].ring_v = r.v "beats of one burst differ";
        endif;
        if r.last then
          assert r.v >= e.need "read-ahead older than a completed write";
          assert r.v <= e.need "read-ahead newer than the line it was issued for";
          stream[e.s].ring := R_READY;
          stream[e.s].ring_zero := false;
        endif;
      endif;
      if r.last then
        assert e.beats = BEATS "burst length";
        clear_entry(r.id);
      endif;
    end;
    undefine r;
    r.valid := false;
  end;
end;

rule "engine takes a write response"
  !core_side_stopped() & bresp_fifo.hd.valid
==>
begin
  alias b: bresp_fifo.hd do
    assert table[b.id].busy & table[b.id].is_w "write response for no write";
    assert b.gen = table[b.id].gen "write response with another generation";
    clear_entry(b.id);
    undefine b;
    b.valid := false;
  end;
end;

-- AXI master

rule "master loads a beat into the burst buffer"
  !axi_side_stopped() & wdat_fifo.hd.valid & burst.count < BEATS & !burst.aw_sent
==>
begin
  alias w: wdat_fifo.hd do
    if burst.count = 0 then
      burst.s := w.s;
      burst.v := w.v;
    else
      assert burst.s = w.s & burst.v = w.v "beats of two bursts mixed";
    endif;
    undefine w;
    w.valid := false;
  end;
  burst.count := burst.count + 1;
end;

-- after a core reset no request is issued until every discarded transaction
-- has ended, so an old write cannot land on top of a new one
rule "master issues a request"
  !axi_side_stopped() & req_fifo.hd.valid
  & !axi_table[req_fifo.hd.id].busy
  & !(DRAIN_DISCARDS & exists t: tid do axi_table[t].busy & axi_table[t].discard end)
  & (!req_fifo.hd.is_w | (burst.count = BEATS & !burst.aw_sent))
==>
begin
  alias q: req_fifo.hd do
    assert !slave[q.id].busy "two transactions with one ID at the slave";
    axi_table[q.id].busy := true;
    axi_table[q.id].is_w := q.is_w;
    axi_table[q.id].discard := false;
    axi_table[q.id].s := q.s;
    axi_table[q.id].gen := q.gen;
    slave[q.id].busy := true;
    slave[q.id].is_w := q.is_w;
    slave[q.id].s := q.s;
    slave[q.id].beats := 0;
    if q.is_w then
      assert burst.s = q.s "write request without its beats";
      burst.aw_sent := true;
      burst.id := q.id;
      burst.sent := 0;
      slave[q.id].v := burst.v;
      slave[q.id].applied := false;
    else
      slave[q.id].served := false;
    endif;
    undefine q;
    q.valid := false;
  end;
end;

rule "master sends a write beat"
  !rst_axi & burst.aw_sent & burst.sent < BEATS
==>
begin
  assert slave[burst.id].busy & slave[burst.id].is_w "write beat without its write";
  slave[burst.id].beats := slave[burst.id].beats + 1;
  burst.sent := burst.sent + 1;
  if burst.sent = BEATS then
    clear_burst();
  endif;
end;

-- slave: any order between IDs

ruleset t: tid do

  rule "slave reads memory"
    !rst_axi & slave[t].busy & !slave[t].is_w & !slave[t].served
  ==>
  begin
    slave[t].served := true;
    slave[t].v := dram[slave[t].s];
  end;

  rule "slave returns a read beat"
    !rst_axi & slave[t].busy & !slave[t].is_w & slave[t].served
    & (axi_table[t].discard | occupancy(rdat_fifo.wp, rdat_fifo.rp_s) < DEPTH)
  ==>
  begin
    assert axi_table[t].busy & !axi_table[t].is_w "read beat for no read";
    slave[t].beats := slave[t].beats + 1;
    if !axi_table[t].discard then
      alias r: rdat_fifo.e[rdat_fifo.wp % DEPTH] do
        r.valid := true;
        r.id := t;
        r.gen := axi_table[t].gen;
        r.v := slave[t].v;
        r.last := slave[t].beats = BEATS;
      end;
      rdat_fifo.wp := next_ptr(rdat_fifo.wp);
    endif;
    if slave[t].beats = BEATS then
      clear_axi_entry(t);
      clear_slave(t);
    endif;
  end;

  rule "slave writes memory"
    !rst_axi & slave[t].busy & slave[t].is_w & slave[t].beats = BEATS & !slave[t].applied
  ==>
  begin
    dram[slave[t].s] := slave[t].v;
    slave[t].applied := true;
  end;

  rule "slave returns a write response"
    !rst_axi & slave[t].busy & slave[t].is_w & slave[t].applied
    & (axi_table[t].discard | occupancy(bresp_fifo.wp, bresp_fifo.rp_s) < DEPTH)
  ==>
  begin
    assert axi_table[t].busy & axi_table[t].is_w "write response for no write";
    if !axi_table[t].discard then
      alias b: bresp_fifo.e[bresp_fifo.wp % DEPTH] do
        b.valid := true;
        b.id := t;
        b.gen := axi_table[t].gen;
      end;
      bresp_fifo.wp := next_ptr(bresp_fifo.wp);
    endif;
    clear_axi_entry(t);
    clear_slave(t);
  end;

end;

-- properties

invariant "a burst buffer never waits on a core in reset"
  !(burst.aw_sent & burst.count < BEATS);

invariant "pointers of a running pair agree in range"
  (!core_side_stopped() & !axi_side_stopped())
  -> (occupancy(req_fifo.wp, req_fifo.rp) <= DEPTH
      & occupancy(wdat_fifo.wp, wdat_fifo.rp) <= DEPTH
      & occupancy(rdat_fifo.wp, rdat_fifo.rp) <= DEPTH
      & occupancy(bresp_fifo.wp, bresp_fifo.rp) <= DEPTH);

liveness "every transaction ends and the FIFOs empty"
  !rst_core & !rst_axi & !core_rst_axi & !axi_rst_core
  & (forall t: tid do !table[t].busy & !axi_table[t].busy & !slave[t].busy end)
  & (forall s: sid do stream[s].ring != R_PEND end)
  & !drain_busy & burst.count = 0
  & req_fifo.wp = req_fifo.rp & wdat_fifo.wp = wdat_fifo.rp
  & rdat_fifo.wp = rdat_fifo.rp & bresp_fifo.wp = bresp_fifo.rp
  & !req_fifo.hd.valid & !wdat_fifo.hd.valid & !rdat_fifo.hd.valid & !bresp_fifo.hd.valid;
