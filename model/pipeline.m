const
  MISS_ENTRIES : 2;
  LINES : 2;
  WORDS : 3;
  REPLAY_SLOTS : 2;

  -- fixes from the design review
  STORE_BYPASS : true;
  REPLAY_RESERVED : true;
  UPGRADE_KEEPS_WAY : true;
  VICTIM_INVALID_FIRST : true;
  NO_SEQUENCE_IN_STORE_WINDOW : true;
  FILL_NEEDS_FOUR_SLOTS : true;

  -- decisions
  SEQUENCE_HOLDS_STORES : true;
  RETIRE_AFTER_DRAIN : true;
  THREAD_ORDER_BY_AGE : true;

  -- environment
  SNOOPS : true;
  RETIREMENT : true;
  STALL_LIMIT : 12;
  DRAIN_LIMIT : 100;
  DRAIN_CHECK : true;

type
  Thread : scalarset(2);
  Line : scalarset(LINES);
  Way : 0..1;
  WordIx : 0..WORDS - 1;
  ChunkIx : 0..1;
  Entry : 0..MISS_ENTRIES - 1;
  Slot : 0..REPLAY_SLOTS - 1;
  Count : 0..REPLAY_SLOTS + 4;
  Ord : 0..REPLAY_SLOTS + 3;
  Beat : 0..3;

  -- 0 is the value written by the last completed store to the word
  Age : 0..1;
  Ages : array [WordIx] of Age;

  Mesi : enum { I, S, E, M };
  Op : enum { LOAD, STORE };

  WayState : record
    st : Mesi;
    line : Line;
    tag : Ages;
    src : array [ChunkIx] of Line;
    dat : Ages;
  end;

  Req : record
    valid : boolean;
    thread : Thread;
    op : Op;
    line : Line;
    word : WordIx;
    ord : Ord;
  end;

  -- what T read for the request now in M
  Cap : record
    hit : boolean;
    way : Way;
    st : Mesi;
    tag : Ages;
    src : Line;
    dat : Ages;
  end;

  MReg : record
    r : Req;
    c : Cap;
  end;

  WReg : record
    valid : boolean;
    way : Way;
    line : Line;
    chunk : ChunkIx;
    word : WordIx;
    tag : Ages;
    src : Line;
    dat : Ages;
  end;

  Waiting : record
    r : Req;
    need_entry : boolean;
  end;

  ReqPhase : enum { RQWAIT, RQHELD, RQDONE };
  EntryPhase : enum { EFREE, ECHOOSE, EACTIVE };
  MissEntry : record
    phase : EntryPhase;
    line : Line;
    way : Way;
    unique : boolean;
    evict : boolean;
    req : ReqPhase;
  end;

  FillIn : record
    valid : boolean;
    entry : Entry;
    st : Mesi;
    started : boolean;
    beat : Beat;
  end;

  BufPhase : enum { BEMPTY, BFILL, BQUEUED, BHELD, BANSWER, BREADY };
  Buffer : record
    phase : BufPhase;
    line : Line;
    tag : Ages;
    src : array [ChunkIx] of Line;
    dat : Ages;
  end;

  SeqKind : enum { SNONE, SVICTIM, SSNOOP, SWALK };
  SeqStep : enum { LOOKUP, WAITBUF, READ0, READ1, READ2, READ3, INVAL };
  Sequencer : record
    kind : SeqKind;
    step : SeqStep;
    go : boolean;
    hold : boolean;
    way : Way;
    line : Line;
    entry : Entry;
    dirty : boolean;
  end;

  Snoop : record
    valid : boolean;
    taken : boolean;
    line : Line;
  end;

  SnoopOut : record
    valid : boolean;
    hit : boolean;
    dirty : boolean;
  end;

  Retire : enum { RNONE, RPENDING, RWALK, RDONE };
  Stall : 0..STALL_LIMIT;

var
  ways : array [Way] of WayState;
  mem : array [Line] of record tag : Ages; dat : Ages; end;
  rr : Req;
  aa : Req;
  tt : Req;
  mm : MReg;
  ww : WReg;
  queue : array [Slot] of Waiting;
  ent : array [Entry] of MissEntry;
  fill : FillIn;
  buf : Buffer;
  seq : Sequencer;
  snp : Snoop;
  resp : SnoopOut;
  retire : Retire;
  drain : boolean;
  stall : Stall;
  moved : boolean;

-- helpers

-- the last word sits in chunk 1, the others in chunk 0
function chunk_of(w : WordIx) : ChunkIx;
begin
  if w = WORDS - 1 then
    return 1;
  end;
  return 0;
end;

function way_of(l : Line) : 0..2;
begin
  for v : Way do
    if ways[v].st != I & ways[v].line = l then
      return v;
    end;
  end;
  return 2;
end;

function entry_on(l : Line) : boolean;
begin
  for e : Entry do
    if ent[e].phase != EFREE & ent[e].line = l then
      return true;
    end;
  end;
  return false;
end;

function held(v : Way) : boolean;
begin
  for e : Entry do
    if ent[e].phase = EACTIVE & ent[e].way = v then
      return true;
    end;
  end;
  return false;
end;

function held_by_other(v : Way; x : Entry) : boolean;
begin
  for e : Entry do
    if e != x & ent[e].phase = EACTIVE & ent[e].way = v then
      return true;
    end;
  end;
  return false;
end;

function free_entry() : boolean;
begin
  for e : Entry do
    if ent[e].phase = EFREE then
      return true;
    end;
  end;
  return false;
end;

function free_way() : boolean;
begin
  for v : Way do
    if !held(v) then
      return true;
    end;
  end;
  return false;
end;

function in_buffer(l : Line) : boolean;
begin
  return buf.phase != BEMPTY & buf.line = l;
end;

function queued() : Count;
var n : Count;
begin
  n := 0;
  for s : Slot do
    if queue[s].r.valid then
      n := n + 1;
    end;
  end;
  return n;
end;

function thread_waits(h : Thread) : boolean;
begin
  for s : Slot do
    if queue[s].r.valid & queue[s].r.thread = h then
      return true;
    end;
  end;
  return false;
end;

function outstanding(h : Thread) : Count;
var n : Count;
begin
  n := 0;
  if rr.valid & rr.thread = h then n := n + 1; end;
  if aa.valid & aa.thread = h then n := n + 1; end;
  if tt.valid & tt.thread = h then n := n + 1; end;
  if mm.r.valid & mm.r.thread = h then n := n + 1; end;
  for s : Slot do
    if queue[s].r.valid & queue[s].r.thread = h then n := n + 1; end;
  end;
  return n;
end;

function in_flight() : Count;
var n : Count;
begin
  n := queued();
  if rr.valid then n := n + 1; end;
  if aa.valid then n := n + 1; end;
  if tt.valid then n := n + 1; end;
  if mm.r.valid then n := n + 1; end;
  return n;
end;

function idle() : boolean;
begin
  return !rr.valid & !aa.valid & !tt.valid & !mm.r.valid & !ww.valid
    & queued() = 0
    & (forall e : Entry do ent[e].phase = EFREE end)
    & !fill.valid & buf.phase = BEMPTY & seq.kind = SNONE
    & !snp.valid & !resp.valid;
end;

-- a request of the retiring space still somewhere in the cache
function space_busy() : boolean;
begin
  if rr.valid | aa.valid | tt.valid | mm.r.valid | ww.valid | queued() != 0 then
    return true;
  end;
  for e : Entry do
    if ent[e].phase != EFREE then
      return true;
    end;
  end;
  return fill.valid;
end;

procedure clear_req(var r : Req);
begin
  r.valid := false;
  undefine r.thread;
  undefine r.op;
  undefine r.line;
  undefine r.word;
  undefine r.ord;
end;

procedure clear_way(v : Way);
begin
  ways[v].st := I;
  undefine ways[v].line;
  undefine ways[v].tag;
  undefine ways[v].src;
  undefine ways[v].dat;
end;

procedure clear_buffer();
begin
  buf.phase := BEMPTY;
  undefine buf.line;
  undefine buf.tag;
  undefine buf.src;
  undefine buf.dat;
end;

procedure clear_seq();
begin
  seq.kind := SNONE;
  undefine seq.step;
  seq.go := false;
  seq.hold := false;
  undefine seq.way;
  undefine seq.line;
  undefine seq.entry;
  undefine seq.dirty;
end;

procedure free_miss(e : Entry);
begin
  ent[e].phase := EFREE;
  undefine ent[e].line;
  undefine ent[e].way;
  undefine ent[e].unique;
  undefine ent[e].evict;
  undefine ent[e].req;
end;

procedure older_done(h : Thread);
begin
  if rr.valid & rr.thread = h then rr.ord := rr.ord - 1; end;
  if aa.valid & aa.thread = h then aa.ord := aa.ord - 1; end;
  if tt.valid & tt.thread = h then tt.ord := tt.ord - 1; end;
  for s : Slot do
    if queue[s].r.valid & queue[s].r.thread = h then
      queue[s].r.ord := queue[s].r.ord - 1;
    end;
  end;
end;

procedure respond(r : Req);
begin
  assert r.ord = 0 "response out of request order within a thread";
  older_done(r.thread);
  moved := true;
end;

procedure enqueue(r : Req; need : boolean);
var placed : boolean;
begin
  placed := false;
  for s : Slot do
    if !placed & !queue[s].r.valid then
      queue[s].r := r;
      queue[s].need_entry := need;
      placed := true;
    end;
  end;
  assert placed "accepted request stranded with no replay slot";
end;

procedure dequeue(x : Slot);
begin
  for s : Slot do
    if s >= x & s < REPLAY_SLOTS - 1 then
      queue[s] := queue[s + 1];
    end;
  end;
  clear_req(queue[REPLAY_SLOTS - 1].r);
  undefine queue[REPLAY_SLOTS - 1].need_entry;
end;

-- a store to (l, w) completes: every other copy of the word becomes old
procedure age_word(l : Line; w : WordIx);
var k : ChunkIx;
begin
  k := chunk_of(w);
  for v : Way do
    if !isundefined(ways[v].src[k]) then
      if ways[v].src[k] = l then
        ways[v].dat[w] := 1;
      end;
    end;
    if !isundefined(ways[v].line) then
      if ways[v].line = l then
        ways[v].tag[w] := 1;
      end;
    end;
  end;
  if mm.r.valid then
    if mm.c.hit & mm.r.line = l & !isundefined(mm.c.tag[w]) then
      mm.c.tag[w] := 1;
    end;
    if mm.c.hit & mm.c.src = l & !isundefined(mm.c.dat[w]) then
      mm.c.dat[w] := 1;
    end;
  end;
  if buf.phase != BEMPTY & buf.line = l then
    if !isundefined(buf.tag[w]) then
      buf.tag[w] := 1;
    end;
    if !isundefined(buf.dat[w]) then
      buf.dat[w] := 1;
    end;
  end;
  -- the L2 copy of a line is either current or not; which words are old
  -- does not matter, because a stale L2 copy that is used is a failure
  for x : WordIx do
    mem[l].tag[x] := 1;
    mem[l].dat[x] := 1;
  end;
end;

-- port operations

procedure store_write();
var v : Way;
var k : ChunkIx;
begin
  v := ww.way;
  k := ww.chunk;
  assert ways[v].st != I & ways[v].line = ww.line
    "store write lands on a way that no longer holds its line";
  age_word(ww.line, ww.word);
  ways[v].st := M;
  ways[v].tag := ww.tag;
  ways[v].src[k] := ww.src;
  for w : WordIx do
    if chunk_of(w) = k then
      ways[v].dat[w] := ww.dat[w];
    end;
  end;
end;

procedure write_chunk(v : Way; k : ChunkIx; l : Line);
begin
  ways[v].src[k] := l;
  for w : WordIx do
    if chunk_of(w) = k then
      ways[v].dat[w] := mem[l].dat[w];
    end;
  end;
end;

procedure fill_beat();
var e : Entry;
var v : Way;
var l : Line;
begin
  moved := true;
  e := fill.entry;
  v := ent[e].way;
  l := ent[e].line;
  if fill.beat = 0 then
    if ways[v].st != I & ways[v].line = l then
      -- an upgrade rewrites its own way
      clear_way(v);
    end;
    write_chunk(v, 0, l);
  elsif fill.beat = 2 then
    write_chunk(v, 1, l);
  elsif fill.beat = 3 then
    ways[v].line := l;
    ways[v].tag := mem[l].tag;
    ways[v].st := fill.st;
    free_miss(e);
    fill.valid := false;
    undefine fill.entry;
    undefine fill.st;
  end;
  if fill.beat = 3 then
    fill.started := false;
    undefine fill.beat;
  else
    fill.beat := fill.beat + 1;
  end;
end;

procedure read_chunk(v : Way; k : ChunkIx);
begin
  buf.src[k] := ways[v].src[k];
  for w : WordIx do
    if chunk_of(w) = k then
      buf.dat[w] := ways[v].dat[w];
      buf.tag[w] := ways[v].tag[w];
    end;
  end;
end;

procedure seq_invalidate();
begin
  clear_way(seq.way);
  if seq.kind != SWALK then
    seq.hold := false;
  end;
  if seq.dirty then
    if seq.kind = SSNOOP then
      buf.phase := BANSWER;
    else
      buf.phase := BQUEUED;
    end;
  end;
  if seq.kind = SSNOOP then
    resp.valid := true;
    resp.hit := true;
    resp.dirty := seq.dirty;
  end;
  if seq.kind = SVICTIM then
    ent[seq.entry].evict := false;
  end;
end;

procedure seq_next_way();
var v : 0..2;
begin
  -- walker: the next valid way of the set, or done
  v := 2;
  for x : Way do
    if v = 2 & ways[x].st != I then
      v := x;
    end;
  end;
  if v = 2 then
    clear_seq();
    retire := RDONE;
  else
    seq.way := v;
    seq.line := ways[v].line;
    seq.dirty := ways[v].st = M;
    if seq.dirty then
      seq.step := WAITBUF;
    else
      seq.step := INVAL;
    end;
  end;
end;

procedure seq_step();
var v : 0..2;
begin
  moved := true;
  seq.go := false;
  switch seq.step
  case LOOKUP:
    if seq.kind = SSNOOP then
      v := way_of(seq.line);
      if v = 2 then
        resp.valid := true;
        resp.hit := false;
        resp.dirty := false;
        clear_seq();
      else
        seq.way := v;
        seq.dirty := ways[v].st = M;
        if seq.dirty then
          seq.step := WAITBUF;
        else
          seq.step := INVAL;
        end;
      end;
    else
      seq_next_way();
    end;
  case READ0:
    read_chunk(seq.way, 0);
    seq.step := READ1;
  case READ1:
    seq.step := READ2;
  case READ2:
    read_chunk(seq.way, 1);
    seq.step := READ3;
  case READ3:
    seq.step := INVAL;
  case INVAL:
    seq_invalidate();
    if seq.kind = SWALK then
      seq_next_way();
    else
      clear_seq();
    end;
  else
    error "sequencer slot with nothing to do";
  end;
end;

procedure read_array(r : Req; var c : Cap);
var v : 0..2;
var k : ChunkIx;
begin
  undefine c;
  v := way_of(r.line);
  c.hit := v != 2;
  if c.hit then
    k := chunk_of(r.word);
    c.way := v;
    c.st := ways[v].st;
    c.src := ways[v].src[k];
    if r.op = LOAD then
      c.tag[r.word] := ways[v].tag[r.word];
      c.dat[r.word] := ways[v].dat[r.word];
    else
      c.tag := ways[v].tag;
      for w : WordIx do
        if chunk_of(w) = k then
          c.dat[w] := ways[v].dat[w];
        end;
      end;
    end;
  end;
end;

-- M stage: answer, write back, or wait in the replay queue
procedure stage_m(var nw : WReg);
var r : Req;
var c : Cap;
var k : ChunkIx;
var found : boolean;
begin
  r := mm.r;
  c := mm.c;
  k := chunk_of(r.word);

  -- bypass from the store now in W
  if STORE_BYPASS & ww.valid & c.hit then
    if ww.way = c.way then
      if r.op = LOAD then
        c.tag[r.word] := ww.tag[r.word];
      else
        c.tag := ww.tag;
      end;
      if ww.chunk = k then
        c.src := ww.src;
        if r.op = LOAD then
          c.dat[r.word] := ww.dat[r.word];
        else
          c.dat := ww.dat;
        end;
      end;
    end;
  end;

  if (THREAD_ORDER_BY_AGE & r.ord != 0)
     | (!THREAD_ORDER_BY_AGE & thread_waits(r.thread)) then
    enqueue(r, false);
  elsif c.hit & (r.op = LOAD | c.st = E | c.st = M) then
    if r.op = LOAD then
      assert c.src = r.line "load returns another line's data";
      assert c.dat[r.word] = c.tag[r.word] "load sees data and tag bit of different stores";
      assert c.dat[r.word] = 0 "load misses the last completed store";
    else
      nw.valid := true;
      nw.way := c.way;
      nw.line := r.line;
      nw.chunk := k;
      nw.word := r.word;
      nw.tag := c.tag;
      nw.tag[r.word] := 0;
      nw.src := c.src;
      nw.dat := c.dat;
      nw.dat[r.word] := 0;
    end;
    respond(r);
  elsif entry_on(r.line) | in_buffer(r.line) then
    enqueue(r, false);
  elsif c.hit & UPGRADE_KEEPS_WAY then
    -- store to an S line: read unique into the way that holds it
    if held(c.way) | !free_entry() then
      enqueue(r, true);
    else
      found := false;
      for e : Entry do
        if !found & ent[e].phase = EFREE then
          found := true;
          ent[e].phase := EACTIVE;
          ent[e].line := r.line;
          ent[e].way := c.way;
          ent[e].unique := true;
          ent[e].evict := false;
          ent[e].req := RQWAIT;
        end;
      end;
      enqueue(r, false);
    end;
  elsif !free_entry() | !free_way() then
    enqueue(r, true);
  else
    found := false;
    for e : Entry do
      if !found & ent[e].phase = EFREE then
        found := true;
        ent[e].phase := ECHOOSE;
        ent[e].line := r.line;
        ent[e].unique := r.op = STORE;
        ent[e].req := RQWAIT;
      end;
    end;
    enqueue(r, false);
  end;
end;

function replay_ready(s : Slot) : boolean;
var r : Req;
begin
  r := queue[s].r;
  if !r.valid then
    return false;
  end;
  if THREAD_ORDER_BY_AGE then
    if r.ord != 0 then
      return false;
    end;
  else
    for x : Slot do
      if x < s & queue[x].r.valid & queue[x].r.thread = r.thread then
        return false;
      end;
    end;
  end;
  if entry_on(r.line) | in_buffer(r.line) then
    return false;
  end;
  return !queue[s].need_entry | (free_entry() & free_way());
end;

-- environment: L2

function l2_request_held() : boolean;
begin
  return buf.phase = BHELD
    | exists e : Entry do ent[e].phase = EACTIVE & ent[e].req = RQHELD end;
end;

procedure l2_accept_request();
begin
  moved := true;
  if buf.phase = BHELD then
    buf.phase := BREADY;
  else
    for e : Entry do
      if ent[e].phase = EACTIVE & ent[e].req = RQHELD then
        ent[e].req := RQDONE;
      end;
    end;
  end;
end;

function l2_may_fill(e : Entry) : boolean;
begin
  return !fill.valid
    & ent[e].phase = EACTIVE & ent[e].req = RQDONE
    & !(snp.valid & snp.line = ent[e].line)
    & !(buf.phase = BREADY & buf.line = ent[e].line);
end;

procedure l2_fill(e : Entry; g : Mesi);
begin
  moved := true;
  fill.valid := true;
  fill.entry := e;
  fill.st := g;
  fill.started := false;
  undefine fill.beat;
end;

procedure l2_accept_answer();
begin
  moved := true;
  if resp.dirty then
    assert buf.phase = BANSWER & buf.line = snp.line "dirty snoop response with no data";
    buf.phase := BREADY;
  end;
  resp.valid := false;
  undefine resp.hit;
  undefine resp.dirty;
  snp.valid := false;
  undefine snp.taken;
  undefine snp.line;
end;

procedure l2_accept_data();
var l : Line;
begin
  moved := true;
  l := buf.line;
  assert buf.src[0] = l & buf.src[1] = l "writeback carries another line's data";
  mem[l].tag := buf.tag;
  mem[l].dat := buf.dat;
  clear_buffer();
end;

-- while draining the L2 answers at once and grants M to read unique, E to read shared
procedure l2_prompt();
var done : boolean;
begin
  if resp.valid then
    l2_accept_answer();
  end;
  if buf.phase = BREADY then
    l2_accept_data();
  end;
  if l2_request_held() then
    l2_accept_request();
  end;
  done := false;
  for e : Entry do
    if !done & l2_may_fill(e) then
      done := true;
      if ent[e].unique then
        l2_fill(e, M);
      else
        l2_fill(e, E);
      end;
    end;
  end;
end;

rule "L2 accepts request"
  l2_request_held()
==>
begin
  l2_accept_request();
  moved := false;
end;

ruleset e : Entry; g : Mesi do
  rule "L2 offers fill"
    l2_may_fill(e)
    & g != I
    & (ent[e].unique -> g != S)
    & (!ent[e].unique -> g != M)
  ==>
  begin
    l2_fill(e, g);
    moved := false;
  end;
end;

ruleset l : Line do
  rule "L2 snoops"
    SNOOPS
    & !snp.valid
    & !(fill.valid & ent[fill.entry].line = l)
  ==>
  begin
    snp.valid := true;
    snp.taken := false;
    snp.line := l;
  end;
end;

rule "L2 accepts snoop response"
  resp.valid
==>
begin
  l2_accept_answer();
  moved := false;
end;

rule "L2 accepts writeback data"
  buf.phase = BREADY
==>
begin
  l2_accept_data();
  moved := false;
end;

-- victim choice stands in for the pseudo-LRU: any way that no other entry holds

procedure choose(e : Entry; v : Way);
begin
  ent[e].phase := EACTIVE;
  ent[e].way := v;
  ent[e].evict := ways[v].st != I & (VICTIM_INVALID_FIRST | ways[v].st = M);
end;

ruleset e : Entry; v : Way do
  rule "choose victim"
    ent[e].phase = ECHOOSE & !held_by_other(v, e)
  ==>
  begin
    choose(e, v);
  end;
end;

-- one clk cycle; the core offers one request or none, and what it offers
-- while core_req_ready is low is dropped, so the offer need not be held

procedure cycle(offer : Req);
var nw : WReg;
var c : Cap;
var store_w : boolean;
var store_t : boolean;
var beat_next : boolean;
var grant_a : boolean;
var fill_running : boolean;
var seq_may_start : boolean;
var x : Count;
var v : Way;
begin
  -- port: at most one owner in this cycle
  assert !(ww.valid & (fill.started | seq.go | tt.valid))
       & !(fill.started & (seq.go | tt.valid))
       & !(seq.go & tt.valid)
    "two users of the array port in one cycle";

  undefine c;
  if ww.valid then
    store_write();
  elsif fill.started then
    fill_beat();
  elsif seq.go then
    seq_step();
  elsif tt.valid then
    read_array(tt, c);
  end;

  -- M stage
  undefine nw;
  nw.valid := false;
  store_w := mm.r.valid & mm.r.op = STORE;
  store_t := tt.valid & tt.op = STORE;
  if mm.r.valid then
    stage_m(nw);
  end;

  -- sequencer start: it reads the MESI flops, so it waits while a store is
  -- between T and W, and from then on holds stores to the set
  seq_may_start := !SEQUENCE_HOLDS_STORES | (!store_w & !store_t);
  if seq.kind = SNONE & seq_may_start then
    for e : Entry do
      if seq.kind = SNONE & ent[e].phase = EACTIVE & ent[e].evict then
        v := ent[e].way;
        if ways[v].st = I then
          ent[e].evict := false;
        elsif !SEQUENCE_HOLDS_STORES & ways[v].st != M then
          -- as first planned: a clean victim drops to I at once, outside the arbiter
          clear_way(v);
          ent[e].evict := false;
        elsif ways[v].st != M | buf.phase = BEMPTY then
          seq.kind := SVICTIM;
          seq.entry := e;
          seq.way := v;
          seq.line := ways[v].line;
          seq.dirty := ways[v].st = M;
          if seq.dirty then
            seq.step := READ0;
            buf.phase := BFILL;
            buf.line := ways[v].line;
          else
            seq.step := INVAL;
          end;
        end;
      end;
    end;
  end;
  if seq.kind = SNONE & seq_may_start & snp.valid & !snp.taken & !resp.valid then
    if in_buffer(snp.line) then
      -- rule 2: answer only once the writeback request is accepted
      if buf.phase = BREADY then
        snp.taken := true;
        resp.valid := true;
        resp.hit := false;
        resp.dirty := false;
      end;
    else
      snp.taken := true;
      seq.kind := SSNOOP;
      seq.line := snp.line;
      seq.step := LOOKUP;
    end;
  end;
  if seq.kind = SNONE & seq_may_start & retire = RPENDING
     & (RETIRE_AFTER_DRAIN -> !space_busy())
     & (!RETIRE_AFTER_DRAIN -> forall e : Entry do ent[e].phase = EFREE end) then
    retire := RWALK;
    seq.kind := SWALK;
    seq.step := LOOKUP;
  end;
  if seq.kind != SNONE & seq.step = WAITBUF & buf.phase = BEMPTY then
    seq.step := READ0;
    buf.phase := BFILL;
    buf.line := seq.line;
  end;

  -- arbiter for the next cycle: store write, fill beat, sequencer, request in A
  fill_running := fill.valid;
  beat_next := fill.started;
  if !store_w & fill.valid & !fill.started
     & !ent[fill.entry].evict
     & (FILL_NEEDS_FOUR_SLOTS -> !store_t) then
    fill.started := true;
    fill.beat := 0;
    beat_next := true;
  end;
  if store_w & beat_next then
    error "fill beat without a slot";
  end;

  if seq.kind != SNONE then
    seq.hold := SEQUENCE_HOLDS_STORES;
  end;
  seq.go := false;
  if !store_w & !beat_next & seq.kind != SNONE & seq.step != WAITBUF
     & (NO_SEQUENCE_IN_STORE_WINDOW -> !store_t) then
    seq.go := true;
  end;

  grant_a := aa.valid & !store_w & !beat_next & !seq.go
    & !(aa.op = STORE & FILL_NEEDS_FOUR_SLOTS & fill_running)
    & !(aa.op = STORE & seq.hold);

  -- shift
  ww := nw;
  if tt.valid then
    mm.r := tt;
    mm.c := c;
  else
    clear_req(mm.r);
    undefine mm.c;
  end;
  if grant_a then
    tt := aa;
    clear_req(aa);
  else
    clear_req(tt);
  end;
  if !aa.valid then
    x := REPLAY_SLOTS;
    for s : Slot do
      if x = REPLAY_SLOTS & replay_ready(s) then
        x := s;
      end;
    end;
    if x != REPLAY_SLOTS then
      aa := queue[x].r;
      dequeue(x);
    elsif rr.valid then
      aa := rr;
      clear_req(rr);
    end;
  end;
  if !rr.valid & offer.valid & (REPLAY_RESERVED -> in_flight() < REPLAY_SLOTS) then
    x := outstanding(offer.thread);
    rr := offer;
    rr.ord := x;
  end;

  -- read request or writeback request onto l2_req; writeback first
  if buf.phase = BQUEUED
     & !exists e : Entry do ent[e].phase = EACTIVE & ent[e].req = RQHELD end then
    buf.phase := BHELD;
  end;
  if buf.phase != BHELD
     & !exists e : Entry do ent[e].phase = EACTIVE & ent[e].req = RQHELD end then
    x := REPLAY_SLOTS;
    for e : Entry do
      if x = REPLAY_SLOTS & ent[e].phase = EACTIVE & ent[e].req = RQWAIT then
        ent[e].req := RQHELD;
        x := 0;
      end;
    end;
  end;

  if drain then
    l2_prompt();
    if moved | idle() then
      stall := 0;
    else
      assert stall < STALL_LIMIT "no progress while draining";
      stall := stall + 1;
    end;
  end;
  moved := false;
end;

rule "clock"
  forall e : Entry do ent[e].phase != ECHOOSE end
==>
var r : Req;
begin
  clear_req(r);
  cycle(r);
end;

-- at most one request leaves per cycle, so with every replay slot reserved
-- and none in M the offer is refused and the rule would repeat "clock"
ruleset h : Thread; l : Line; w : WordIx; op : Op do
  rule "clock with a core request"
    forall e : Entry do ent[e].phase != ECHOOSE end
    & (REPLAY_RESERVED -> (in_flight() < REPLAY_SLOTS | mm.r.valid))
  ==>
  var r : Req;
  begin
    r.valid := true;
    r.thread := h;
    r.op := op;
    r.line := l;
    r.word := w;
    undefine r.ord;
    cycle(r);
  end;
end;

startstate
begin
  for v : Way do
    clear_way(v);
  end;
  for l : Line do
    for w : WordIx do
      mem[l].tag[w] := 0;
      mem[l].dat[w] := 0;
    end;
  end;
  clear_req(rr);
  clear_req(aa);
  clear_req(tt);
  clear_req(mm.r);
  undefine mm.c;
  undefine ww;
  ww.valid := false;
  for s : Slot do
    clear_req(queue[s].r);
    undefine queue[s].need_entry;
  end;
  for e : Entry do
    free_miss(e);
  end;
  fill.valid := false;
  fill.started := false;
  undefine fill.entry;
  undefine fill.st;
  undefine fill.beat;
  clear_buffer();
  clear_seq();
  snp.valid := false;
  undefine snp.taken;
  undefine snp.line;
  resp.valid := false;
  undefine resp.hit;
  undefine resp.dirty;
  retire := RNONE;
  drain := false;
  stall := 0;
  moved := false;
end;

-- checks

-- the copy that holds a line's newest value: its valid way, else the
-- writeback buffer once it is full, else the L2
function stores_kept() : boolean;
var v : 0..2;
begin
  for l : Line do
    v := way_of(l);
    if v != 2 then
      for w : WordIx do
        if ways[v].dat[w] != 0 | ways[v].tag[w] != 0 then
          return false;
        end;
      end;
    elsif buf.phase != BEMPTY & buf.phase != BFILL & buf.line = l then
      for w : WordIx do
        if buf.dat[w] != 0 | buf.tag[w] != 0 then
          return false;
        end;
      end;
    else
      for w : WordIx do
        if mem[l].dat[w] != 0 | mem[l].tag[w] != 0 then
          return false;
        end;
      end;
    end;
  end;
  return true;
end;

invariant "no line valid in two ways of one set"
  !(ways[0].st != I & ways[1].st != I & ways[0].line = ways[1].line);

invariant "no completed store is lost"
  stores_kept();

invariant "a valid way holds only its own line's data"
  forall v : Way do
    ways[v].st = I | (ways[v].src[0] = ways[v].line & ways[v].src[1] = ways[v].line)
  end;

-- deadlock, livelock and retirement: from every reachable state the core
-- stops, the address space is retired (its threads are disabled) and the
-- L2 answers at once; every request must then be answered, the walker must
-- finish and the cache go idle. the drain runs inside one rule and the
-- state is put back, so its steps are checked but not stored

rule "stop, retire and drain"
  DRAIN_CHECK
==>
var save_ways : array [Way] of WayState;
var save_mem : array [Line] of record tag : Ages; dat : Ages; end;
var save_rr : Req;
var save_aa : Req;
var save_tt : Req;
var save_mm : MReg;
var save_ww : WReg;
var save_queue : array [Slot] of Waiting;
var save_ent : array [Entry] of MissEntry;
var save_fill : FillIn;
var save_buf : Buffer;
var save_seq : Sequencer;
var save_snp : Snoop;
var save_resp : SnoopOut;
var save_retire : Retire;
var none : Req;
var n : 0..DRAIN_LIMIT;
begin
  save_ways := ways;
  save_mem := mem;
  save_rr := rr;
  save_aa := aa;
  save_tt := tt;
  save_mm := mm;
  save_ww := ww;
  save_queue := queue;
  save_ent := ent;
  save_fill := fill;
  save_buf := buf;
  save_seq := seq;
  save_snp := snp;
  save_resp := resp;
  save_retire := retire;

  clear_req(none);
  drain := true;
  stall := 0;
  n := 0;
  if RETIREMENT then
    retire := RPENDING;
  end;
  while !(idle() & retire != RPENDING & retire != RWALK) do
    for e : Entry do
      if ent[e].phase = ECHOOSE then
        if held_by_other(0, e) then
          choose(e, 1);
        else
          choose(e, 0);
        end;
      end;
    end;
    cycle(none);
    assert retire != RDONE
      | (forall v : Way do ways[v].st = I end
         & forall e : Entry do ent[e].phase = EFREE end)
      "a line or miss of the retired space survives the walk";
    assert n < DRAIN_LIMIT - 1 "cache does not drain";
    n := n + 1;
  end;

  drain := false;
  stall := 0;
  ways := save_ways;
  mem := save_mem;
  rr := save_rr;
  aa := save_aa;
  tt := save_tt;
  mm := save_mm;
  ww := save_ww;
  queue := save_queue;
  ent := save_ent;
  fill := save_fill;
  buf := save_buf;
  seq := save_seq;
  snp := save_snp;
  resp := save_resp;
  retire := save_retire;
end;
