const
  -- ordering rules of the specification
  RULE_SNOOP_AFTER_FILL : true;
  RULE_SNOOP_AFTER_WRITEBACK : true;
  RULE_MISS_AFTER_BUFFER : true;
  RULE_STORE_WINDOW : true;

  -- decisions added after the review
  DIRTY_ANSWER_AFTER_DATA : true;
  L2_ALWAYS_ACCEPTS : true;

type
  Cache : scalarset(2);
  Line : scalarset(2);
  Mesi : enum { I, S, E, M };
  Holder : enum { NONE, SHARER, OWNER };

  -- stale is set on every copy of a line when a store to it completes, so a
  -- copy with stale clear holds the value of the last completed store
  Word : record
    stale : boolean;
    tag : boolean;
  end;

  Frame : record
    st : Mesi;
    line : Line;
    w : Word;
  end;

  MissPhase : enum { MFREE, MWAIT, MHELD, MOUT };
  Miss : record
    phase : MissPhase;
    line : Line;
    store : boolean;
    wtag : boolean;
  end;

  -- BQUEUED: writeback request not yet on l2_req
  -- BHELD: writeback request on l2_req
  -- BANSWER: dirty snoop response not yet accepted
  -- BREADY: announced, burst may go
  BufPhase : enum { BEMPTY, BQUEUED, BHELD, BANSWER, BREADY };
  Buffer : record
    phase : BufPhase;
    line : Line;
    w : Word;
  end;

  -- snoop data that did not get the buffer (only without the data-first decision)
  Pending : record
    valid : boolean;
    line : Line;
    w : Word;
    announced : boolean;
  end;

  Window : record
    open : boolean;
    line : Line;
    wtag : boolean;
  end;

  SnoopIn : record
    valid : boolean;
    line : Line;
  end;

  SnoopOut : record
    valid : boolean;
    hit : boolean;
    dirty : boolean;
  end;

  Fill : record
    valid : boolean;
    line : Line;
    st : Mesi;
    err : boolean;
    w : Word;
  end;

  CacheState : record
    frame : Frame;
    miss : Miss;
    buf : Buffer;
    pend : Pending;
    win : Window;
    snp : SnoopIn;
    resp : SnoopOut;
    fill : Fill;
  end;

  Count : 0..2;
  Expect : record
    n : Count;
    q : array [0..1] of Line;
  end;

  ReadSlot : record
    valid : boolean;
    line : Line;
    unique : boolean;
  end;

  EnginePhase : enum { EIDLE, ESNOOP, EWAIT, EDATA };
  Engine : record
    phase : EnginePhase;
    req : Cache;
    line : Line;
    unique : boolean;
  end;

var
  c : array [Cache] of CacheState;
  mem : array [Line] of Word;
  dir : array [Line] of array [Cache] of Holder;
  expect : array [Cache] of Expect;
  rdq : array [Cache] of ReadSlot;
  eng : Engine;
  last_tag : array [Line] of boolean;

-- helpers

function holds(x : Cache; l : Line) : boolean;
begin
  return c[x].frame.st != I & c[x].frame.line = l;
end;

function buffer_has(x : Cache; l : Line) : boolean;
begin
  return (c[x].buf.phase != BEMPTY & c[x].buf.line = l)
       | (c[x].pend.valid & c[x].pend.line = l);
end;

function expected(l : Line) : boolean;
begin
  for x : Cache do
    for i := 0 to 1 do
      if i < expect[x].n & expect[x].q[i] = l then
        return true;
      end;
    end;
  end;
  return false;
end;

function others_hold(l : Line; r : Cache) : boolean;
begin
  for o : Cache do
    if o != r & dir[l][o] != NONE then
      return true;
    end;
  end;
  return false;
end;

function current(w : Word; l : Line) : boolean;
begin
  return !w.stale & w.tag = last_tag[l];
end;

procedure push_expect(x : Cache; l : Line);
begin
  assert expect[x].n < 2 "more than two writeback bursts owed";
  expect[x].q[expect[x].n] := l;
  expect[x].n := expect[x].n + 1;
end;

procedure pop_expect(x : Cache);
begin
  if expect[x].n = 2 then
    expect[x].q[0] := expect[x].q[1];
  end;
  undefine expect[x].q[expect[x].n - 1];
  expect[x].n := expect[x].n - 1;
end;

procedure clear_frame(x : Cache);
begin
  c[x].frame.st := I;
  undefine c[x].frame.line;
  undefine c[x].frame.w;
end;

procedure free_miss(x : Cache);
begin
  c[x].miss.phase := MFREE;
  undefine c[x].miss.line;
  undefine c[x].miss.store;
  undefine c[x].miss.wtag;
end;

procedure clear_buffer(x : Cache);
begin
  c[x].buf.phase := BEMPTY;
  undefine c[x].buf.line;
  undefine c[x].buf.w;
end;

-- a completed store makes every other copy of the line stale
procedure age_line(l : Line);
begin
  for x : Cache do
    if holds(x, l) then
      c[x].frame.w.stale := true;
    end;
    if c[x].buf.phase != BEMPTY & c[x].buf.line = l then
      c[x].buf.w.stale := true;
    end;
    if c[x].pend.valid & c[x].pend.line = l then
      c[x].pend.w.stale := true;
    end;
    if c[x].fill.valid & c[x].fill.line = l then
      c[x].fill.w.stale := true;
    end;
  end;
  mem[l].stale := true;
end;

procedure write_word(x : Cache; l : Line; t : boolean);
begin
  age_line(l);
  c[x].frame.st := M;
  c[x].frame.w.stale := false;
  c[x].frame.w.tag := t;
  last_tag[l] := t;
end;

procedure answer(x : Cache; hit : boolean; dirty : boolean);
begin
  assert !c[x].resp.valid "snoop response register overwritten";
  c[x].resp.valid := true;
  c[x].resp.hit := hit;
  c[x].resp.dirty := dirty;
  c[x].snp.valid := false;
  undefine c[x].snp.line;
end;

-- core side

ruleset x : Cache; l : Line do

  rule "load"
    c[x].miss.phase = MFREE & !c[x].win.open
  ==>
  begin
    if c[x].frame.st != I & c[x].frame.line = l then
      assert current(c[x].frame.w, l) "load hit returns a value other than the last store";
    else
      c[x].miss.phase := MWAIT;
      c[x].miss.line := l;
      c[x].miss.store := false;
      undefine c[x].miss.wtag;
    end;
  end;

  ruleset t : boolean do
    rule "store"
      c[x].miss.phase = MFREE & !c[x].win.open
    ==>
    begin
      if c[x].frame.st != I & c[x].frame.line = l & c[x].frame.st != S then
        -- tag and data read; the write follows in a later step
        c[x].win.open := true;
        c[x].win.line := l;
        c[x].win.wtag := t;
      else
        c[x].miss.phase := MWAIT;
        c[x].miss.line := l;
        c[x].miss.store := true;
        c[x].miss.wtag := t;
      end;
    end;
  end;

end;

ruleset x : Cache do

  rule "store write"
    c[x].win.open
  ==>
  var l : Line;
  begin
    l := c[x].win.line;
    if holds(x, l) then
      write_word(x, l, c[x].win.wtag);
    else
      -- the line went away between read and write, so the store is lost
      age_line(l);
      last_tag[l] := c[x].win.wtag;
    end;
    c[x].win.open := false;
    undefine c[x].win.line;
    undefine c[x].win.wtag;
  end;

  rule "present read"
    c[x].miss.phase = MWAIT
    & c[x].buf.phase != BHELD
    & !(RULE_MISS_AFTER_BUFFER & buffer_has(x, c[x].miss.line))
  ==>
  begin
    c[x].miss.phase := MHELD;
  end;

  rule "present writeback"
    c[x].buf.phase = BQUEUED & c[x].miss.phase != MHELD
  ==>
  begin
    c[x].buf.phase := BHELD;
  end;

  -- fill: evict the frame's line first, then install
  rule "take fill"
    c[x].fill.valid
    & !(RULE_STORE_WINDOW & c[x].win.open)
    & !(c[x].frame.st = M & c[x].frame.line != c[x].fill.line & c[x].buf.phase != BEMPTY)
  ==>
  var l : Line;
  begin
    l := c[x].fill.line;
    assert c[x].miss.phase = MOUT & c[x].miss.line = l "fill for a line with no miss";
    if c[x].frame.st = M & c[x].frame.line != l then
      c[x].buf.phase := BQUEUED;
      c[x].buf.line := c[x].frame.line;
      c[x].buf.w := c[x].frame.w;
    end;
    clear_frame(x);
    if !c[x].fill.err then
      c[x].frame.st := c[x].fill.st;
      c[x].frame.line := l;
      c[x].frame.w := c[x].fill.w;
      if c[x].miss.store then
        assert c[x].fill.st = E | c[x].fill.st = M "store miss filled without ownership";
        write_word(x, l, c[x].miss.wtag);
      else
        assert current(c[x].frame.w, l) "load miss returns a value other than the last store";
      end;
    end;
    free_miss(x);
    c[x].fill.valid := false;
    undefine c[x].fill.line;
    undefine c[x].fill.st;
    undefine c[x].fill.err;
    undefine c[x].fill.w;
  end;

  rule "take snoop"
    c[x].snp.valid
    & !c[x].resp.valid
    & !(RULE_STORE_WINDOW & c[x].win.open)
  ==>
  var l : Line;
  begin
    l := c[x].snp.line;
    if c[x].buf.phase != BEMPTY & c[x].buf.line = l then
      -- rule 2: wait while the writeback request is not accepted
      if !RULE_SNOOP_AFTER_WRITEBACK | c[x].buf.phase = BREADY then
        answer(x, false, false);
      end;
    elsif c[x].pend.valid & c[x].pend.line = l then
      answer(x, false, false);
    elsif holds(x, l) & c[x].frame.st = M then
      if DIRTY_ANSWER_AFTER_DATA then
        if c[x].buf.phase = BEMPTY then
          c[x].buf.phase := BANSWER;
          c[x].buf.line := l;
          c[x].buf.w := c[x].frame.w;
          clear_frame(x);
          answer(x, true, true);
        end;
      elsif !c[x].pend.valid then
        -- answer at once and move the data when the buffer frees
        c[x].pend.valid := true;
        c[x].pend.line := l;
        c[x].pend.w := c[x].frame.w;
        c[x].pend.announced := false;
        clear_frame(x);
        answer(x, true, true);
      end;
    elsif holds(x, l) then
      clear_frame(x);
      answer(x, true, false);
    else
      answer(x, false, false);
    end;
  end;

  rule "pending data to buffer"
    c[x].pend.valid & c[x].buf.phase = BEMPTY
  ==>
  begin
    c[x].buf.line := c[x].pend.line;
    c[x].buf.w := c[x].pend.w;
    if c[x].pend.announced then
      c[x].buf.phase := BREADY;
    else
      c[x].buf.phase := BANSWER;
    end;
    c[x].pend.valid := false;
    undefine c[x].pend.line;
    undefine c[x].pend.w;
    undefine c[x].pend.announced;
  end;

end;

-- L2 side

ruleset x : Cache do

  rule "L2 accepts read"
    c[x].miss.phase = MHELD
    & (L2_ALWAYS_ACCEPTS -> !rdq[x].valid)
    & (!L2_ALWAYS_ACCEPTS -> eng.phase = EIDLE)
  ==>
  begin
    if L2_ALWAYS_ACCEPTS then
      rdq[x].valid := true;
      rdq[x].line := c[x].miss.line;
      rdq[x].unique := c[x].miss.store;
    else
      eng.phase := ESNOOP;
      eng.req := x;
      eng.line := c[x].miss.line;
      eng.unique := c[x].miss.store;
    end;
    c[x].miss.phase := MOUT;
  end;

  rule "L2 accepts writeback request"
    c[x].buf.phase = BHELD
    & (!L2_ALWAYS_ACCEPTS -> eng.phase = EIDLE)
  ==>
  var l : Line;
  begin
    l := c[x].buf.line;
    assert dir[l][x] = OWNER "writeback request from a cache that does not own the line";
    dir[l][x] := NONE;
    push_expect(x, l);
    c[x].buf.phase := BREADY;
  end;

  rule "L2 starts read"
    eng.phase = EIDLE & rdq[x].valid
  ==>
  begin
    eng.phase := ESNOOP;
    eng.req := x;
    eng.line := rdq[x].line;
    eng.unique := rdq[x].unique;
    rdq[x].valid := false;
    undefine rdq[x].line;
    undefine rdq[x].unique;
  end;

  rule "L2 accepts snoop response"
    c[x].resp.valid
  ==>
  var l : Line;
  begin
    assert eng.phase = EWAIT & eng.req != x "snoop response with no snoop outstanding";
    l := eng.line;
    if c[x].resp.dirty then
      assert c[x].resp.hit "dirty snoop response without hit";
      push_expect(x, l);
      if c[x].buf.phase = BANSWER & c[x].buf.line = l then
        c[x].buf.phase := BREADY;
      elsif c[x].pend.valid & c[x].pend.line = l then
        c[x].pend.announced := true;
      else
        error "dirty snoop response with no data behind it";
      end;
    end;
    dir[l][x] := NONE;
    eng.phase := EDATA;
    c[x].resp.valid := false;
    undefine c[x].resp.hit;
    undefine c[x].resp.dirty;
  end;

  -- the burst carries no address; the L2 takes it for the oldest line owed
  rule "L2 accepts writeback data"
    c[x].buf.phase = BREADY
  ==>
  var l : Line;
  begin
    assert expect[x].n > 0 "writeback data with no request";
    l := expect[x].q[0];
    assert c[x].buf.line = l "writeback data taken for another line";
    mem[l] := c[x].buf.w;
    pop_expect(x);
    clear_buffer(x);
  end;

end;

rule "L2 snoops"
  eng.phase = ESNOOP
==>
var l : Line;
var need : boolean;
begin
  l := eng.line;
  need := false;
  for o : Cache do
    if o != eng.req then
      if dir[l][o] = OWNER | (eng.unique & dir[l][o] = SHARER) then
        need := true;
        if !c[o].snp.valid
           & !(RULE_SNOOP_AFTER_FILL & c[o].fill.valid & c[o].fill.line = l) then
          c[o].snp.valid := true;
          c[o].snp.line := l;
          eng.phase := EWAIT;
        end;
      end;
    end;
  end;
  if !need then
    eng.phase := EDATA;
  end;
end;

ruleset g : Mesi; err : boolean do
  rule "L2 fills"
    eng.phase = EDATA
    & !expected(eng.line)
    & !c[eng.req].fill.valid
    & g != I
    & (eng.unique -> g != S)
    & (!eng.unique -> g != M)
    & (others_hold(eng.line, eng.req) -> g = S)
  ==>
  var l : Line;
  var r : Cache;
  begin
    l := eng.line;
    r := eng.req;
    c[r].fill.valid := true;
    c[r].fill.line := l;
    c[r].fill.st := g;
    c[r].fill.err := err;
    c[r].fill.w := mem[l];
    if g = S then
      dir[l][r] := SHARER;
    else
      dir[l][r] := OWNER;
    end;
    eng.phase := EIDLE;
    undefine eng.req;
    undefine eng.line;
    undefine eng.unique;
  end;
end;

startstate
begin
  for x : Cache do
    clear_frame(x);
    free_miss(x);
    clear_buffer(x);
    c[x].pend.valid := false;
    undefine c[x].pend.line;
    undefine c[x].pend.w;
    undefine c[x].pend.announced;
    c[x].win.open := false;
    undefine c[x].win.line;
    undefine c[x].win.wtag;
    c[x].snp.valid := false;
    undefine c[x].snp.line;
    c[x].resp.valid := false;
    undefine c[x].resp.hit;
    undefine c[x].resp.dirty;
    c[x].fill.valid := false;
    undefine c[x].fill.line;
    undefine c[x].fill.st;
    undefine c[x].fill.err;
    undefine c[x].fill.w;
    expect[x].n := 0;
    undefine expect[x].q;
    rdq[x].valid := false;
    undefine rdq[x].line;
    undefine rdq[x].unique;
  end;
  for l : Line do
    mem[l].stale := false;
    mem[l].tag := false;
    last_tag[l] := false;
    for x : Cache do
      dir[l][x] := NONE;
    end;
  end;
  eng.phase := EIDLE;
  undefine eng.req;
  undefine eng.line;
  undefine eng.unique;
end;

-- checks

invariant "single writer"
  forall l : Line do
    forall x : Cache do
      forall y : Cache do
        x = y
        | !(holds(x, l) & (c[x].frame.st = E | c[x].frame.st = M) & holds(y, l))
      end
    end
  end;

invariant "every valid copy holds the last store"
  forall x : Cache do
    c[x].frame.st = I | current(c[x].frame.w, c[x].frame.line)
  end;

invariant "no store is lost"
  forall l : Line do
    !mem[l].stale
    | exists x : Cache do
        (holds(x, l) & !c[x].frame.w.stale)
        | (c[x].buf.phase != BEMPTY & c[x].buf.line = l & !c[x].buf.w.stale)
        | (c[x].pend.valid & c[x].pend.line = l & !c[x].pend.w.stale)
        | (c[x].fill.valid & c[x].fill.line = l & !c[x].fill.w.stale)
      end
  end;

invariant "directory covers every copy"
  forall x : Cache do
    c[x].frame.st = I
    | (dir[c[x].frame.line][x] != NONE
       & (c[x].frame.st = S | dir[c[x].frame.line][x] = OWNER))
  end;

liveness "every transaction ends"
  eng.phase = EIDLE
  & forall x : Cache do
      c[x].miss.phase = MFREE
      & c[x].buf.phase = BEMPTY
      & !c[x].pend.valid
      & !c[x].win.open
      & !c[x].snp.valid
      & !c[x].resp.valid
      & !c[x].fill.valid
      & !rdq[x].valid
      & expect[x].n = 0
    end;
