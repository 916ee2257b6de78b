-- line cache pipeline cycle by cycle: one lane, two streams, two banks

const
  FL: 8;          -- cycles in a frame
  NBANK: 2;
  NS: 2;
  SPW: 2;         -- samples in a word
  WPH: 2;         -- words in a ring half (one burst)
  HS: SPW * WPH;  -- samples in a ring half
  RING: 2 * HS;
  NB: 4;          -- blocks in a line
  LINE: NB * HS;
  VM: 2 * LINE;   -- frame counter and sample values wrap here
  D: 9;           -- tap delay in samples
  NID: 2;
  LMAX: 1;        -- AXI latency bound in frames
  STALLS: 0;      -- transactions that may exceed it

  -- switches that bring back the faults this model found
  NO_UNDERRUN: false;
  SPACED_NODES: true;
  OVERRUN_CHECK: true;

type
  frame_t: 0..VM-1;
  cyc_t: 0..FL-1;
  sid: 0..NS-1;
  tid: 0..NID-1;
  bank_t: 0..NBANK-1;
  half_t: 0..1;
  word_t: 0..WPH-1;
  ringw_t: 0..2*WPH-1;
  blk_t: 0..NB-1;
  sample_t: 0..VM-1;
  gen_t: 0..1;
  pattern_t: 0..2;
  wmask_t: 0..(1 << WPH) - 1;

  op_t: enum { NONE, TAP, TAP_OLDER, NODE };
  slot_t: record op: op_t; s: sid; end;

  word_data_t: array[0..SPW-1] of sample_t;
  status_t: enum { EMPTY, PEND, READY, DISCARD };

  stream_t: record
    status: array[half_t] of status_t;
    tag: array[half_t] of 0..1;
    wmask: array[half_t] of wmask_t;
    start: frame_t;
    full: boolean;
    gen: gen_t;
    gather: sample_t;
  end;

  entry_t: record
    busy: boolean;
    is_w: boolean;
    s: sid;
    h: half_t;
    tag: 0..1;
    blk: blk_t;
    gen: gen_t;
    ready: boolean;
    wait: 0..LMAX;
    stalled: boolean;
    beat: 0..WPH;
    data: array[word_t] of word_data_t;
  end;

  completion_t: record
    valid: boolean;
    s: sid;
    w: ringw_t;
    data: word_data_t;
  end;

  drain_t: record
    active: boolean;
    s: sid;
    h: half_t;
    id: tid;
    k: 0..WPH;
  end;

  snapshot_t: record
    valid: boolean;
    s: sid;
    f: frame_t;
    st: stream_t;
  end;

var
  cyc: cyc_t;
  frame: frame_t;
  pattern: pattern_t;
  pattern_next: pattern_t;
  stream: array[sid] of stream_t;
  rring: array[sid] of array[ringw_t] of word_data_t;
  wring: array[sid] of array[ringw_t] of word_data_t;
  dram: array[sid] of array[blk_t] of array[word_t] of word_data_t;
  table: array[tid] of entry_t;
  rhead: tid;
  rhead_valid: boolean;
  completion: completion_t;
  drain: drain_t;
  snap: snapshot_t;
  snap_old: snapshot_t;
  sweep_s: sid;
  dropped: boolean;
  stalls_left: 0..STALLS;

-- fixed placement: read rings and write rings in opposite banks
function rbank(s: sid): bank_t; begin return s; end;
function wbank(s: sid): bank_t; begin return 1 - s; end;

-- the lane program, one pattern for each frame. every pattern writes each
-- node once, and pattern 2 writes the two nodes in adjacent slots
function program(p: pattern_t; n: cyc_t): slot_t;
var r: slot_t;
begin
  r.op := NONE;
  r.s := 0;
  switch p
  case 0:
    switch n
    case 0: r.op := TAP; r.s := 0;
    case 1: r.op := TAP_OLDER; r.s := 0;
    case 2: r.op := NODE; r.s := 0;
    case 3: r.op := TAP; r.s := 1;
    case 6: r.op := NODE; r.s := 1;
    case 7: r.op := TAP_OLDER; r.s := 1;
    endswitch;
  case 1:
    switch n
    case 0: r.op := NODE; r.s := 1;
    case 4: r.op := TAP; r.s := 0;
    case 5: r.op := TAP_OLDER; r.s := 0;
    case 6: r.op := TAP; r.s := 1;
    case 7: r.op := NODE; r.s := 0;
    endswitch;
  case 2:
    switch n
    case 0: r.op := TAP; r.s := 0;
    case 1: r.op := TAP_OLDER; r.s := 0;
    case 4: r.op := NODE; r.s := 0;
    case 5: r.op := NODE; r.s := 1;
    case 6: r.op := TAP; r.s := 1;
    endswitch;
  endswitch;
  return r;
end;

function phase(): 0..1; begin return (cyc / 2) % 2; end;
function lane_bank(): bank_t; begin return phase(); end;
function engine_bank(): bank_t; begin return (1 - phase()) % 2; end;

function pos_of(f: frame_t): 0..LINE-1; begin return f % LINE; end;
function half_of(f: frame_t): half_t; begin return (pos_of(f) / HS) % 2; end;
function tag_of(f: frame_t): 0..1; begin return (pos_of(f) / RING) % 2; end;
function block_of(f: frame_t): blk_t; begin return pos_of(f) / HS; end;
function ring_word(f: frame_t): ringw_t; begin return (pos_of(f) % RING) / SPW; end;
function age(f: frame_t; g: frame_t): frame_t; begin return (f + VM - g) % VM; end;

-- sample frame f lies below the extent when it comes before the start,
-- taken as a signed difference because a restart puts the start ahead
function below(f: frame_t; start: frame_t): boolean;
begin
  return (f + VM - start) % VM >= VM / 2;
end;

function mask_full(): wmask_t; begin return (1 << WPH) - 1; end;

function block_in_flight(s: sid; b: blk_t; writes_only: boolean): boolean;
begin
  return exists t: tid do table[t].busy & table[t].s = s & table[t].blk = b
                         & (table[t].is_w | !writes_only) end;
end;

function free_id(): boolean;
begin
  return exists t: tid do !table[t].busy end;
end;

procedure restart(s: sid);
begin
  stream[s].start := (frame + 1) % VM;
  stream[s].full := false;
  stream[s].gen := (stream[s].gen + 1) % 2;
end;

-- tap request in the cycle after A1: lookup, bank and ring address; the
-- macro is read at the end of the cycle and the response leaves two cycles
-- later, with nothing able to write that bank in between
procedure tap(s: sid; older: boolean);
var a: 0..D+1;
var f: frame_t;
var h: half_t;
var valid: boolean;
var miss: boolean;
var ok: boolean;
begin
  a := D + (older ? 1 : 0);
  f := age(frame, a);
  h := half_of(f);
  miss := lane_bank() != rbank(s);
  valid := stream[s].full | !below(f, stream[s].start);
  ok := stream[s].status[h] = READY & stream[s].tag[h] = tag_of(f);
  if !miss & valid & ok then
    assert rring[s][h * WPH + (ring_word(f) % WPH)][f % SPW] = f "tap returned a wrong sample";
  endif;
  if !miss & valid & !ok then
    assert !NO_UNDERRUN "underrun with the AXI latency bound";
  endif;
end;

procedure node(s: sid);
var p: 0..LINE-1;
begin
  p := pos_of(frame);
  if p % SPW < SPW - 1 then
    stream[s].gather := frame;
  else
    if completion.valid then
      assert !SPACED_NODES "completion register busy with spaced node writes";
      dropped := true;
      restart(s);
    else
      completion.valid := true;
      completion.s := s;
      completion.w := ring_word(frame);
      completion.data[0] := stream[s].gather;
      completion.data[1] := frame;
    endif;
  endif;
end;

-- the line engine has one bank access a cycle: completion, then fill, then drain
procedure engine_access();
var b: bank_t;
var done: boolean;
begin
  b := engine_bank();
  done := false;

  if completion.valid & wbank(completion.s) = b then
    alias c: completion do
      alias m: stream[c.s].wmask[c.w / WPH] do
        if (m / (1 << (c.w % WPH))) % 2 = 1 then
          restart(c.s);
          m := 1 << (c.w % WPH);
        else
          m := m + (1 << (c.w % WPH));
        endif;
      end;
      wring[c.s][c.w] := c.data;
      c.valid := false;
      undefine c.s;
      undefine c.w;
      undefine c.data;
    end;
    done := true;
  endif;

  if !done & rhead_valid then
    alias e: table[rhead] do
      if rbank(e.s) = b then
        if e.gen = stream[e.s].gen & stream[e.s].status[e.h] = PEND
           & stream[e.s].tag[e.h] = e.tag then
          rring[e.s][e.h * WPH + e.beat] := e.data[e.beat];
        endif;
        e.beat := e.beat + 1;
        if e.beat = WPH then
          if e.gen = stream[e.s].gen & stream[e.s].status[e.h] = PEND
             & stream[e.s].tag[e.h] = e.tag then
            stream[e.s].status[e.h] := READY;
          elsif stream[e.s].status[e.h] = PEND | stream[e.s].status[e.h] = DISCARD then
            stream[e.s].status[e.h] := EMPTY;
          endif;
          e.busy := false;
          undefine e.is_w; undefine e.s; undefine e.h; undefine e.tag; undefine e.blk;
          undefine e.gen; undefine e.ready; undefine e.wait; undefine e.stalled; undefine e.beat; undefine e.data;
        endif;
        rhead_valid := false;
        undefine rhead;
        done := true;
      endif;
    end;
  endif;

  if !done & drain.active & drain.k < WPH & wbank(drain.s) = b then
    table[drain.id].data[drain.k] := wring[drain.s][drain.h * WPH + drain.k];
    drain.k := drain.k + 1;
  endif;
end;

-- sweep: a stream is read in one cycle, its positions are taken from that
-- cycle's frame, and the decisions are written back two cycles later, as the
-- table lookup and the apply stage are registered. a change of the stream in
-- between shows in its generation. the order of the decisions is the RTL's:
-- a lost half, else a drain, else a retarget, else one read-ahead
procedure sweep_write_back();
var f: frame_t;
var f1: frame_t;
var th: half_t;
var tb: blk_t;
var h: half_t;
var target: array[half_t] of 0..1;
var blk: array[half_t] of blk_t;
var dblk: blk_t;
var lost: boolean;
var drained: boolean;
var moved: boolean;
begin
  alias s: snap_old.s do
  alias st: stream[s] do
  alias old: snap_old.st do
    if old.gen = st.gen then
      f := snap_old.f;

      if !below(age(f, D + 2), old.start) then
        st.full := true;
      endif;

      -- a half left incomplete, or still undrained when the node comes back
      -- to it, is lost
      lost := false;
      for hh: half_t do
        if (hh != half_of(f) & pos_of(f) % HS >= HS / 2
            & old.wmask[hh] != 0 & old.wmask[hh] != mask_full())
           | (OVERRUN_CHECK & hh = half_of(f) & pos_of(f) % HS < HS - 1
              & old.wmask[hh] = mask_full()) then
          lost := true;
          st.wmask[hh] := 0;
        endif;
      end;
      if lost then
        restart(s);
      endif;

      -- a complete half is written behind, the older one first, and a drain
      -- that must wait for its block does not try the other half
      drained := false;
      if !lost & !drain.active & free_id() then
        if old.wmask[1 - half_of(f)] = mask_full() then
          h := 1 - half_of(f);
          dblk := (block_of(f) + NB - 1) % NB;
        else
          h := half_of(f);
          dblk := block_of(f);
        endif;
        if old.wmask[h] = mask_full() & (h != half_of(f) | pos_of(f) % HS = HS - 1)
           & !block_in_flight(s, dblk, false) then
          drained := true;
          for t: tid do
            if !table[t].busy & !drain.active then
              table[t].busy := true;
              table[t].is_w := true;
              table[t].s := s;
              table[t].blk := dblk;
              table[t].gen := st.gen;
              table[t].ready := false;
              table[t].wait := 0;
              table[t].stalled := false;
              drain.active := true;
              drain.s := s;
              drain.h := h;
              drain.id := t;
              drain.k := 0;
              st.wmask[h] := 0;
            endif;
          end;
        endif;
      endif;

      -- read-ahead: the half of the oldest sample that the tap still reads,
      -- then the half after it
      f1 := age(f, D + 1);
      th := half_of(f1);
      tb := block_of(f1);
      target[th] := tag_of(f1);
      blk[th] := tb;
      target[1 - th] := tag_of((f1 + HS) % VM);
      blk[1 - th] := (tb + 1) % NB;

      -- a half whose fill is still in flight is retargeted at once, and the
      -- late fill is thrown away when it arrives
      moved := false;
      if !lost & !drained then
        for hh: half_t do
          if st.tag[hh] != target[hh] then
            moved := true;
            st.tag[hh] := target[hh];
            if st.status[hh] = PEND then
              st.status[hh] := DISCARD;
            elsif st.status[hh] != DISCARD then
              st.status[hh] := EMPTY;
            endif;
          endif;
        end;
      endif;

      -- the status was read ahead; only the sweep moves an empty half
      if !lost & !drained & !moved then
        if old.status[th] = EMPTY then
          h := th;
        else
          h := 1 - th;
        endif;
        if old.status[h] = EMPTY then
          assert st.status[h] = EMPTY "an empty half changed while the sweep held it";
          if below((f1 + (h = th ? 0 : HS) + HS - 1 - (pos_of(f1) % HS)) % VM, old.start) & !old.full then
            -- every sample of the block lies below the extent
            st.status[h] := READY;
          elsif blk[h] = block_of(f)
                | (blk[h] = (block_of(f) + NB - 1) % NB & old.wmask[1 - half_of(f)] != 0)
                | block_in_flight(s, blk[h], true) | !free_id() then
            -- the read-ahead waits
          else
            for t: tid do
              if !table[t].busy & st.status[h] = EMPTY then
                table[t].busy := true;
                table[t].is_w := false;
                table[t].s := s;
                table[t].h := h;
                table[t].tag := target[h];
                table[t].blk := blk[h];
                table[t].gen := st.gen;
                table[t].ready := false;
                table[t].wait := 0;
                table[t].stalled := false;
                table[t].beat := 0;
                st.status[h] := PEND;
              endif;
            end;
          endif;
        endif;
      endif;

    endif;
  end;
  end;
  end;
end;

procedure step();
var op: slot_t;
begin
  op := program(pattern, cyc);
  switch op.op
  case TAP: tap(op.s, false);
  case TAP_OLDER: tap(op.s, true);
  case NODE: node(op.s);
  case NONE:
  endswitch;

  engine_access();

  if snap_old.valid then
    sweep_write_back();
  endif;
  snap_old := snap;
  snap.valid := true;
  snap.s := sweep_s;
  snap.f := frame;
  snap.st := stream[sweep_s];
  sweep_s := (sweep_s + 1) % NS;

  if drain.active & drain.k = WPH then
    drain.active := false;
    undefine drain.s; undefine drain.h; undefine drain.id; undefine drain.k;
  endif;

  for t: tid do
    if !rhead_valid & table[t].busy & !table[t].is_w & table[t].ready then
      rhead := t;
      rhead_valid := true;
    endif;
  end;

  if cyc = FL - 1 then
    cyc := 0;
    frame := (frame + 1) % VM;
    pattern := pattern_next;
    for t: tid do
      if table[t].busy & table[t].wait < LMAX then
        table[t].wait := table[t].wait + 1;
      endif;
    end;
  else
    cyc := cyc + 1;
  endif;
end;

startstate
begin
  cyc := 0;
  frame := 0;
  pattern := 0;
  pattern_next := 0;
  for s: sid do
    for h: half_t do
      stream[s].status[h] := EMPTY;
      stream[s].tag[h] := 0;
      stream[s].wmask[h] := 0;
    end;
    stream[s].start := 1;
    stream[s].full := false;
    stream[s].gen := 0;
    undefine stream[s].gather;
    undefine rring[s];
    undefine wring[s];
    undefine dram[s];
  end;
  for t: tid do
    table[t].busy := false;
  end;
  rhead_valid := false;
  completion.valid := false;
  drain.active := false;
  snap.valid := false;
  snap_old.valid := false;
  sweep_s := 0;
  dropped := false;
  stalls_left := STALLS;
end;

-- one cycle of the clock; the lane program of the next frame and the AXI
-- responses are chosen by the rules below, responses in the last cycle of a
-- frame, so latency is counted in frames
function response_due(): boolean;
begin
  return exists t: tid do table[t].busy & table[t].wait = LMAX & cyc = FL - 1 & !table[t].stalled
                         & ((!table[t].is_w & !table[t].ready)
                            | (table[t].is_w & !(drain.active & drain.id = t))) end;
end;

rule "clock"
  !response_due()
==>
begin
  step();
end;

ruleset p: pattern_t do
  rule "lane program for the next frame"
    cyc = FL - 1 & pattern_next != p & (SPACED_NODES -> p != 2)
  ==>
  begin
    pattern_next := p;
  end;
end;

ruleset t: tid do
  rule "AXI stalls a transaction"
    stalls_left > 0 & table[t].busy & !table[t].stalled & cyc = FL - 1
  ==>
  begin
    stalls_left := stalls_left - 1;
    table[t].stalled := true;
  end;

  rule "read data arrives"
    cyc = FL - 1 & table[t].busy & !table[t].is_w & !table[t].ready
  ==>
  begin
    table[t].ready := true;
    table[t].data := dram[table[t].s][table[t].blk];
  end;


  rule "write response arrives"
    cyc = FL - 1 & table[t].busy & table[t].is_w & !(drain.active & drain.id = t)
  ==>
  begin
    dram[table[t].s][table[t].blk] := table[t].data;
    table[t].busy := false;
    undefine table[t].is_w; undefine table[t].s; undefine table[t].h; undefine table[t].tag;
    undefine table[t].blk; undefine table[t].gen; undefine table[t].ready;
    undefine table[t].wait; undefine table[t].stalled; undefine table[t].beat; undefine table[t].data;
  end;
end;


invariant "the lane and the engine never share a bank"
  lane_bank() != engine_bank();
