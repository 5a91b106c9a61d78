const
  NUM_IDS: 3;
  NUM_CONTEXTS: 2;
  NUM_PAGES: 2;                 -- one IOVA page per splinter set, both in one 2 MB page
  QUEUE_SIZE: 2;
  NUM_CHANGES: 1;               -- page-table edits in one run
  RESTART: false;               -- late change: a walk on a guest 2 MB leaf restarts on its frame
  START_FRAME: 0;               -- guest frame of both pages at the start; frame 1 has host 4 KB pages

  -- broken variants, each expected to fail one check
  FAULT_TABLE_KILL: false;      -- no guest-physical match on the guest table page
  FAULT_IOVA_4K: false;         -- IOVA ranges compared with the 4 KB page only
  FAULT_FINAL_KILL: false;      -- no match on the final page during its host walk
  FAULT_DONE_KILL: false;       -- a finished walk waiting to fill is not compared
  FAULT_WAIT_RESPONSES: false;  -- a wait does not hold older responses
  FAULT_WAIT_WALKS: false;      -- a wait does not hold older walks
  FAULT_MERGE_KILLED: false;    -- a miss may wait on a killed walk
  FAULT_DOUBLE_RETRY: false;    -- a killed walk answers again when its read returns
  FAULT_PARK_WAKE: false;       -- parked misses wake only when a walk fills
  FAULT_RESTART_EARLY: false;   -- a restarted walk reads its domain entry before its old read returns
  CHECK_ORDER: true;
  CHECK_HOLDER: true;

type
  id_t: scalarset(NUM_IDS);
  ctx_t: scalarset(NUM_CONTEXTS);
  page_t: 0..NUM_PAGES-1;
  gframe_t: 0..1;               -- guest 2 MB frame
  hpage_t: 0..1;                -- host page holding the guest table
  color_t: 0..1;                -- host frame of a 4 KB guest-physical page
  change_t: 0..NUM_CHANGES;
  qindex_t: 0..QUEUE_SIZE-1;
  qcount_t: 0..QUEUE_SIZE;
  sweep_t: 0..NUM_PAGES-1;

  xl_t: record                  -- a complete translation
    color: color_t;
    big: boolean;               -- 2 MB
    gfr: gframe_t;              -- guest frame that produced it
  end;

  gtable_t: record              -- guest table content
    big: boolean;
    fr: array[page_t] of gframe_t;
  end;

  hbig_t: array[gframe_t] of boolean;
  hcolor_t: array[gframe_t] of array[page_t] of color_t;

  kind_t: enum { D_DOMAIN, D_IOVA, D_GPA, D_WAIT };
  desc_t: record
    kind: kind_t;
    big: boolean;               -- IOVA both pages, or the whole guest frame
    page: page_t;               -- IOVA page, or 4 KB page in the guest frame
    table: boolean;             -- guest table page
    gfr: gframe_t;
    covers: boolean;            -- ghost, wait only: no change after it
  end;

  -- Each step holds one outstanding read. Its value is taken when the read is
  -- issued, the earliest the memory could answer it.
  step_t: enum { C_FREE, C_DT, C_HT, C_GT, C_HF, C_DONE, C_ABSORB, C_RESTART, C_RKILLED };
  ctx_rec: record
    step: step_t;
    owner: id_t;
    page: page_t;
    fault: boolean;             -- domain entry invalid
    host: hpage_t;              -- host page of the guest table
    gbig: boolean;
    gfr: gframe_t;
    xl: xl_t;
    hold: boolean;              -- the active wait waits for it
    old: boolean;               -- ghost: in flight when the wait was accepted
    early: boolean;             -- its old read is still out beside the domain read
  end;

  rstate_t: enum { R_IDLE, R_LOOKUP, R_PARKED, R_WAITING, R_WALKING, R_REPLAY, R_ANSWERED };
  req_rec: record
    state: rstate_t;
    page: page_t;
    ctx: ctx_t;
  end;

  cause_t: enum { F_NONE, F_RETRY, F_DOMAIN };
  rsp_rec: record
    valid: boolean;
    cause: cause_t;
    xl: xl_t;
    hold: boolean;
    old: boolean;
  end;

var
  -- PAGE TABLES
  dt_valid: boolean;
  table_at: hpage_t;
  gt: gtable_t;
  hbig: hbig_t;
  hcolor: hcolor_t;
  changes: change_t;
  dirty: boolean;               -- ghost: a change not yet covered by a completed wait
  stopped: boolean;             -- requester and software have stopped

  -- REQUESTER
  pend: array[id_t] of boolean;

  -- BLOCK
  req: array[id_t] of req_rec;
  ctx: array[ctx_t] of ctx_rec;
  rsp: array[id_t] of rsp_rec;
  fill: record valid: boolean; page: page_t; xl: xl_t; end;
  cache: array[page_t] of record valid: boolean; xl: xl_t; end;
  s2wc: record valid: boolean; host: hpage_t; end;  -- stage-2 entry of the guest table page
  queue: array[qindex_t] of desc_t;
  qlen: qcount_t;
  act: record valid: boolean; d: desc_t; sweep: sweep_t; cpl: boolean; end;
  wake: boolean;                -- broken variant only
  unchanged_sent: boolean;      -- a descriptor without a change has been queued

-- TRANSLATION

function xlate(t: gtable_t; hb: hbig_t; hc: hcolor_t; p: page_t): xl_t;
var x: xl_t;
begin
  x.gfr := t.fr[p];
  x.color := hc[t.fr[p]][p];
  x.big := t.big & hb[t.fr[p]];
  return x;
end;

function truth(p: page_t): xl_t;
begin
  return xlate(gt, hbig, hcolor, p);
end;

function fresh(p: page_t; x: xl_t): boolean;
begin
  return dt_valid & x = truth(p);
end;

-- MATCHING

function iova_hit(d: desc_t; p: page_t; known: boolean; big: boolean): boolean;
begin
  if FAULT_IOVA_4K then
    return d.big | d.page = p;
  end;
  -- unknown size counts as 1 GB, and every page of the model lies in one 2 MB page
  if !known | big then
    return true;
  end;
  return d.big | d.page = p;
end;

function gpa_page_hit(d: desc_t; f: gframe_t; p: page_t): boolean;
begin
  return !d.table & d.gfr = f & (d.big | d.page = p);
end;

function gpa_frame_hit(d: desc_t; f: gframe_t): boolean;
begin
  return !d.table & d.gfr = f;
end;

function entry_hit(d: desc_t; p: page_t; x: xl_t): boolean;
begin
  switch d.kind
  case D_DOMAIN: return true;
  case D_IOVA:   return iova_hit(d, p, true, x.big);
  case D_GPA:    return gpa_frame_hit(d, x.gfr);
  else           return false;
  end;
end;

function table_hit(d: desc_t): boolean;
begin
  return d.kind = D_DOMAIN | (d.kind = D_GPA & d.table);
end;

function walk_hit(d: desc_t; c: ctx_t): boolean;
begin
  switch d.kind
  case D_DOMAIN:
    return !(FAULT_DONE_KILL & ctx[c].step = C_DONE);
  case D_IOVA:
    switch ctx[c].step
    case C_DONE: return iova_hit(d, ctx[c].page, true, ctx[c].xl.big) & !FAULT_DONE_KILL;
    case C_HF:   return iova_hit(d, ctx[c].page, !ctx[c].gbig, false);
    else         return iova_hit(d, ctx[c].page, false, false);
    end;
  case D_GPA:
    switch ctx[c].step
    case C_HT, C_GT: return d.table & !FAULT_TABLE_KILL;
    case C_HF:       return gpa_page_hit(d, ctx[c].gfr, ctx[c].page) & !FAULT_FINAL_KILL;
    case C_DONE:     return gpa_frame_hit(d, ctx[c].xl.gfr) & !FAULT_DONE_KILL;
    else             return false;
    end;
  else
    return false;
  end;
end;

function sweeping(): boolean;
begin
  return act.valid & act.d.kind != D_WAIT;
end;

function walking(c: ctx_t): boolean;
begin
  return ctx[c].step != C_FREE & ctx[c].step != C_ABSORB & ctx[c].step != C_RKILLED;
end;

-- A walk killed while it restarts still owes its request the retry.
function holder(c: ctx_t): boolean;
begin
  return walking(c) | ctx[c].step = C_RKILLED;
end;

-- Every guest-physical range of the model lies in one 2 MB frame.
function restart_hit(d: desc_t; c: ctx_t): boolean;
begin
  return RESTART & d.kind = D_GPA & ctx[c].step = C_HF & ctx[c].gbig & gpa_frame_hit(d, ctx[c].gfr);
end;

function reads_out(c: ctx_t): 0..2;
begin
  switch ctx[c].step
  case C_FREE, C_DONE: return 0;
  case C_DT:           return ctx[c].early ? 2 : 1;
  else                 return 1;
  end;
end;

function live_on(c: ctx_t; p: page_t): boolean;
begin
  if FAULT_MERGE_KILLED & ctx[c].step = C_ABSORB then
    return ctx[c].page = p;
  end;
  return walking(c) & ctx[c].step != C_RESTART & ctx[c].page = p;
end;

-- RESPONSES

procedure post(i: id_t; f: cause_t; x: xl_t);
begin
  if rsp[i].valid | !pend[i] then
    error "response for a request that has one already";
  end;
  rsp[i].valid := true;
  rsp[i].cause := f;
  if f = F_NONE then
    rsp[i].xl := x;
  end;
  rsp[i].hold := false;
  rsp[i].old := false;
  req[i].state := R_ANSWERED;
  undefine req[i].ctx;
end;

procedure post_fault(i: id_t; f: cause_t);
var x: xl_t;
begin
  undefine x;
  post(i, f, x);
end;

procedure walk_answer_check(c: ctx_t);
var i: id_t;
begin
  i := ctx[c].owner;
  if req[i].state != R_WALKING then
    error "walk answers a request it does not hold";
  end;
  if req[i].ctx != c then
    error "walk answers a request it does not hold";
  end;
end;

-- CONTEXTS

procedure free_ctx(c: ctx_t);
begin
  undefine ctx[c];
  ctx[c].step := C_FREE;
  ctx[c].hold := false;
  ctx[c].old := false;
end;

procedure release(c: ctx_t);
begin
  for i: id_t do
    if req[i].state = R_WAITING then
      if req[i].ctx = c then
        req[i].state := R_REPLAY;
        undefine req[i].ctx;
      end;
    end;
  end;
end;

procedure guest_step(c: ctx_t);
begin
  ctx[c].step := C_GT;
  ctx[c].gbig := gt.big;
  ctx[c].gfr := gt.fr[ctx[c].page];
end;

-- host walk of the guest table page, or its walk-cache entry
procedure table_step(c: ctx_t);
begin
  -- a walk-cache hit that matches the sweeping descriptor counts as a miss
  if s2wc.valid & !(sweeping() & table_hit(act.d)) then
    ctx[c].host := s2wc.host;
    guest_step(c);
  else
    ctx[c].step := C_HT;
    ctx[c].host := table_at;
  end;
end;

procedure final_step(c: ctx_t);
begin
  ctx[c].step := C_HF;
  ctx[c].xl.gfr := ctx[c].gfr;
  ctx[c].xl.color := hcolor[ctx[c].gfr][ctx[c].page];
  ctx[c].xl.big := ctx[c].gbig & hbig[ctx[c].gfr];
end;

procedure start(c: ctx_t; i: id_t);
begin
  undefine ctx[c];
  ctx[c].step := C_DT;
  ctx[c].owner := i;
  ctx[c].page := req[i].page;
  ctx[c].fault := !dt_valid;
  ctx[c].hold := false;
  ctx[c].old := false;
  ctx[c].early := false;
  req[i].state := R_WALKING;
  req[i].ctx := c;
end;

-- The walk keeps its request and its place in a wait, and absorbs its read first. For misses it
-- ends as at a kill, so waiting misses replay, and none waits on it until it walks again.
procedure restart(c: ctx_t);
var i: id_t; p: page_t; h: boolean; o: boolean;
begin
  release(c);
  i := ctx[c].owner;
  p := ctx[c].page;
  h := ctx[c].hold;
  o := ctx[c].old;
  undefine ctx[c];
  ctx[c].owner := i;
  ctx[c].page := p;
  ctx[c].hold := h;
  ctx[c].old := o;
  if FAULT_RESTART_EARLY then
    ctx[c].step := C_DT;
    ctx[c].fault := !dt_valid;
    ctx[c].early := true;
  else
    ctx[c].step := C_RESTART;
    ctx[c].early := false;
  end;
end;

procedure kill(c: ctx_t);
var i: id_t; p: page_t; done: boolean;
begin
  walk_answer_check(c);
  i := ctx[c].owner;
  if ctx[c].step = C_RESTART then
    -- the retry waits for the read that the restart absorbs
    release(c);
    undefine ctx[c];
    ctx[c].step := C_RKILLED;
    ctx[c].owner := i;
    ctx[c].hold := false;
    ctx[c].old := false;
    return;
  end;
  p := ctx[c].page;
  done := ctx[c].step = C_DONE;
  post_fault(i, F_RETRY);
  release(c);
  free_ctx(c);
  if !done then
    ctx[c].step := C_ABSORB;
    if FAULT_DOUBLE_RETRY then
      ctx[c].owner := i;
    end;
    if FAULT_MERGE_KILLED then
      ctx[c].page := p;
    end;
  end;
end;

-- LOOKUP

procedure place(i: id_t);
var p: page_t;
begin
  p := req[i].page;
  for c: ctx_t do
    if live_on(c, p) then
      req[i].state := R_WAITING;
      req[i].ctx := c;
      return;
    end;
  end;
  for c: ctx_t do
    if ctx[c].step = C_FREE then
      start(c, i);
      return;
    end;
  end;
  req[i].state := R_PARKED;
end;

procedure lookup(i: id_t);
var p: page_t;
begin
  p := req[i].page;
  if cache[p].valid then
    post(i, F_NONE, cache[p].xl);
  else
    place(i);
  end;
end;

-- INVALIDATION

procedure announce(d: desc_t);
begin
  for q: qindex_t do
    if q < qlen then
      if queue[q].kind = D_WAIT then
        queue[q].covers := false;
      end;
    end;
  end;
  if act.valid then
    if act.d.kind = D_WAIT & !act.cpl then
      act.d.covers := false;
    end;
  end;
  queue[qlen] := d;
  qlen := qlen + 1;
  changes := changes + 1;
  dirty := true;
end;

procedure accept();
var d: desc_t;
begin
  d := queue[0];
  for q: qindex_t do
    if q + 1 < qlen then
      queue[q] := queue[q + 1];
    end;
  end;
  undefine queue[qlen - 1];
  qlen := qlen - 1;
  act.valid := true;
  act.d := d;
  act.cpl := false;

  if d.kind = D_WAIT then
    undefine act.sweep;
    for c: ctx_t do
      if walking(c) then
        ctx[c].hold := !FAULT_WAIT_WALKS;
        ctx[c].old := true;
      end;
    end;
    for i: id_t do
      if rsp[i].valid then
        rsp[i].hold := !FAULT_WAIT_RESPONSES;
        rsp[i].old := true;
      end;
    end;
  else
    act.sweep := 0;
    for c: ctx_t do
      if walking(c) then
        if restart_hit(d, c) then
          restart(c);
        elsif walk_hit(d, c) then
          kill(c);
        end;
      end;
    end;
    if fill.valid then
      if entry_hit(d, fill.page, fill.xl) then
        undefine fill;
        fill.valid := false;
      end;
    end;
  end;
end;

function can_change(): boolean;
begin
  return !stopped & changes < NUM_CHANGES & qlen < QUEUE_SIZE;
end;

function table_of(big: boolean; f0: gframe_t; f1: gframe_t): gtable_t;
var t: gtable_t;
begin
  t.big := big;
  t.fr[0] := f0;
  t.fr[1] := f1;
  return t;
end;

-- Software names at least one page of every translation that the edit changes,
-- so a 4 KB range is enough for a 2 MB translation.
function guest_legal(t: gtable_t; rbig: boolean; rpage: page_t): boolean;
var now: xl_t;
begin
  for p: page_t do
    now := truth(p);
    if xlate(t, hbig, hcolor, p) != now & !now.big & !rbig & rpage != p then
      return false;
    end;
  end;
  return true;
end;

function drained(): boolean;
begin
  return (forall i: id_t do !pend[i] end)
    & (forall c: ctx_t do ctx[c].step = C_FREE end)
    & !fill.valid & qlen = 0 & !act.valid;
end;

-- STARTSTATE

startstate
begin
  dt_valid := true;
  table_at := 0;
  gt := table_of(true, START_FRAME, START_FRAME);
  hbig[0] := true;
  hbig[1] := false;
  for f: gframe_t do
    for p: page_t do
      hcolor[f][p] := 0;
    end;
  end;
  changes := 0;
  dirty := false;
  stopped := false;

  for i: id_t do
    pend[i] := false;
    undefine req[i];
    req[i].state := R_IDLE;
    undefine rsp[i];
    rsp[i].valid := false;
  end;
  for c: ctx_t do
    free_ctx(c);
  end;
  undefine fill;
  fill.valid := false;
  for p: page_t do
    undefine cache[p];
    cache[p].valid := false;
  end;
  undefine s2wc;
  s2wc.valid := false;
  undefine queue;
  qlen := 0;
  undefine act;
  act.valid := false;
  wake := false;
  unchanged_sent := false;
end;

-- REQUESTS

ruleset i: id_t; p: page_t do
  rule "request"
    !stopped & !pend[i]
  ==>
  begin
    pend[i] := true;
    req[i].page := p;
    req[i].state := R_LOOKUP;
    lookup(i);
  end;
end;

ruleset i: id_t do
  rule "replay"
    req[i].state = R_REPLAY
  ==>
  begin
    req[i].state := R_LOOKUP;
    lookup(i);
  end;

  rule "parked miss takes a context"
    req[i].state = R_PARKED & (FAULT_PARK_WAKE -> wake)
    & exists c: ctx_t do ctx[c].step = C_FREE end
  ==>
  begin
    wake := false;
    place(i);
  end;

  rule "response taken"
    rsp[i].valid
  ==>
  begin
    if !pend[i] then
      error "response for an ID with no request";
    end;
    pend[i] := false;
    undefine req[i];
    req[i].state := R_IDLE;
    undefine rsp[i];
    rsp[i].valid := false;
  end;
end;

-- WALKS

ruleset c: ctx_t do
  rule "read data returns"
    walking(c) & ctx[c].step != C_DONE
  ==>
  begin
    switch ctx[c].step
    case C_DT:
      if ctx[c].fault then
        walk_answer_check(c);
        post_fault(ctx[c].owner, F_DOMAIN);
        release(c);
        free_ctx(c);
      else
        undefine ctx[c].fault;
        table_step(c);
      end;
    case C_HT:
      if !(sweeping() & table_hit(act.d)) then
        s2wc.valid := true;
        s2wc.host := ctx[c].host;
      end;
      guest_step(c);
    case C_GT:
      undefine ctx[c].host;
      final_step(c);
    case C_HF:
      ctx[c].step := C_DONE;
    case C_RESTART:
      ctx[c].step := C_DT;
      ctx[c].fault := !dt_valid;
    else
      error "read data in a state without a read";
    end;
  end;

  rule "absorbed read returns"
    ctx[c].step = C_ABSORB
  ==>
  begin
    if FAULT_DOUBLE_RETRY then
      walk_answer_check(c);
      post_fault(ctx[c].owner, F_RETRY);
    end;
    free_ctx(c);
  end;

  rule "killed restart's read returns"
    ctx[c].step = C_RKILLED
  ==>
  begin
    walk_answer_check(c);
    post_fault(ctx[c].owner, F_RETRY);
    free_ctx(c);
  end;

  rule "walk finishes"
    ctx[c].step = C_DONE & !fill.valid
  ==>
  begin
    walk_answer_check(c);
    fill.valid := true;
    fill.page := ctx[c].page;
    fill.xl := ctx[c].xl;
    post(ctx[c].owner, F_NONE, ctx[c].xl);
    release(c);
    free_ctx(c);
    wake := FAULT_PARK_WAKE;
  end;
end;

-- FILL

rule "fill"
  fill.valid
==>
begin
  if !(sweeping() & entry_hit(act.d, fill.page, fill.xl)) then
    -- one way, and the set holds only this page
    if !cache[fill.page].valid then
      cache[fill.page].valid := true;
      cache[fill.page].xl := fill.xl;
    end;
  end;
  undefine fill;
  fill.valid := false;
end;

-- INVALIDATION

rule "descriptor accepted"
  !act.valid & qlen > 0
==>
begin
  accept();
end;

rule "sweep step"
  sweeping()
==>
var s: page_t;
begin
  s := act.sweep;
  if s = 0 & s2wc.valid & table_hit(act.d) then
    undefine s2wc;
    s2wc.valid := false;
  end;
  if cache[s].valid then
    if entry_hit(act.d, s, cache[s].xl) then
      undefine cache[s];
      cache[s].valid := false;
    end;
  end;
  if s = NUM_PAGES - 1 then
    undefine act;
    act.valid := false;
  else
    act.sweep := s + 1;
  end;
end;

rule "wait completes"
  act.valid & act.d.kind = D_WAIT & !act.cpl
  & forall c: ctx_t do !ctx[c].hold end
  & forall i: id_t do !(rsp[i].valid & rsp[i].hold) end
==>
begin
  if CHECK_ORDER then
    assert forall c: ctx_t do !ctx[c].old end "wait completed before an older walk ended";
    assert forall i: id_t do !(rsp[i].valid & rsp[i].old) end "wait completed before an older response was taken";
  end;
  for c: ctx_t do
    ctx[c].old := false;
  end;
  for i: id_t do
    if rsp[i].valid then
      rsp[i].old := false;
    end;
  end;
  act.cpl := true;
  if act.d.covers then
    dirty := false;
  end;
end;

rule "completion taken"
  act.valid & act.d.kind = D_WAIT & act.cpl
==>
begin
  undefine act;
  act.valid := false;
end;

-- SOFTWARE

rule "wait queued"
  !stopped & qlen < QUEUE_SIZE
==>
var d: desc_t;
begin
  undefine d;
  d.kind := D_WAIT;
  d.covers := true;
  queue[qlen] := d;
  qlen := qlen + 1;
end;

rule "domain entry toggled"
  can_change()
==>
var d: desc_t;
begin
  dt_valid := !dt_valid;
  undefine d;
  d.kind := D_DOMAIN;
  announce(d);
end;

ruleset big: boolean; f0: gframe_t; f1: gframe_t; rbig: boolean; rpage: page_t do
  rule "guest leaf edited"
    can_change()
    & (big -> f0 = f1) & (rbig -> rpage = 0)
    & table_of(big, f0, f1) != gt
    & guest_legal(table_of(big, f0, f1), rbig, rpage)
  ==>
  var d: desc_t;
  begin
    gt := table_of(big, f0, f1);
    undefine d;
    d.kind := D_IOVA;
    d.big := rbig;
    d.page := rpage;
    announce(d);
  end;
end;

-- The hypervisor moves the guest table page and keeps its content.
rule "guest table page moved"
  can_change()
==>
var d: desc_t;
begin
  table_at := 1 - table_at;
  undefine d;
  d.kind := D_GPA;
  d.table := true;
  d.big := false;
  announce(d);
end;

-- Software names every guest-physical 4 KB page whose host translation changes.
ruleset f: gframe_t; k: page_t; rbig: boolean do
  rule "host page remapped"
    can_change() & (hbig[f] -> rbig) & (rbig -> k = 0)
  ==>
  var d: desc_t;
  begin
    if hbig[f] then
      for p: page_t do
        hcolor[f][p] := 1 - hcolor[f][p];
      end;
    else
      hcolor[f][k] := 1 - hcolor[f][k];
    end;
    undefine d;
    d.kind := D_GPA;
    d.table := false;
    d.gfr := f;
    d.big := rbig;
    d.page := k;
    announce(d);
  end;
end;

ruleset f: gframe_t do
  rule "host leaf resized"
    can_change()
  ==>
  var d: desc_t;
  begin
    hbig[f] := !hbig[f];
    undefine d;
    d.kind := D_GPA;
    d.table := false;
    d.gfr := f;
    d.big := true;
    d.page := 0;
    announce(d);
  end;
end;

-- With the late change software may also send one domain descriptor that changes nothing, so that
-- a second descriptor can meet a restarting walk within one change. An IOVA range would do the same
-- here, since it compares a restarting walk as 1 GB. The descriptor is offered only while a walk
-- restarts, which keeps the run within its time.
rule "domain descriptor without a change"
  RESTART & !stopped & !unchanged_sent & qlen < QUEUE_SIZE
  & exists c: ctx_t do ctx[c].step = C_RESTART end
==>
var d: desc_t;
begin
  undefine d;
  d.kind := D_DOMAIN;
  queue[qlen] := d;
  qlen := qlen + 1;
  unchanged_sent := true;
end;

rule "requester and software stop"
  !stopped
==>
begin
  stopped := true;
end;

-- The block drains once stopped, so a state whose rules all lead back to itself is a deadlock.
rule "requester and software resume"
  stopped & drained()
==>
begin
  stopped := false;
end;

-- CHECKS

invariant "no stale translation after a completed wait"
  !dirty ->
  ( (forall p: page_t do cache[p].valid -> fresh(p, cache[p].xl) end)
  & (s2wc.valid -> s2wc.host = table_at)
  & (fill.valid -> fresh(fill.page, fill.xl))
  & (forall c: ctx_t do ctx[c].step = C_DONE -> fresh(ctx[c].page, ctx[c].xl) end)
  & (forall i: id_t do (rsp[i].valid & rsp[i].cause = F_NONE) -> fresh(req[i].page, rsp[i].xl) end) );

invariant "every outstanding request has one holder"
  CHECK_HOLDER ->
  ( (forall i: id_t do
      (pend[i] = (req[i].state != R_IDLE))
      & (rsp[i].valid = (req[i].state = R_ANSWERED))
      & (req[i].state = R_WALKING -> (holder(req[i].ctx) & ctx[req[i].ctx].owner = i))
      & (req[i].state = R_WAITING -> (walking(req[i].ctx) & ctx[req[i].ctx].page = req[i].page))
    end)
  & (forall c: ctx_t do
      holder(c) -> (req[ctx[c].owner].state = R_WALKING & req[ctx[c].owner].ctx = c)
    end) );

invariant "no AXI ID has two reads outstanding"
  forall c: ctx_t do reads_out(c) <= 1 end;

-- Each collision of the late change is reached; without the change these hold in every state.
cover "a walk restarts"
  !RESTART | exists c: ctx_t do ctx[c].step = C_RESTART end;

cover "a range on the final page restarts the walk"
  !RESTART | exists c: ctx_t do
    ctx[c].step = C_RESTART & sweeping() & act.d.kind = D_GPA & !act.d.table & !act.d.big
    & act.d.page = ctx[c].page
  end;

cover "a second descriptor kills a restarting walk"
  !RESTART | exists c: ctx_t do ctx[c].step = C_RKILLED end;

cover "a wait holds a restarting walk"
  !RESTART | exists c: ctx_t do ctx[c].step = C_RESTART & ctx[c].hold end;

cover "a miss on the page of a restarting walk starts its own walk"
  !RESTART | exists c: ctx_t do exists d: ctx_t do
    c != d & ctx[c].step = C_RESTART & walking(d) & ctx[d].page = ctx[c].page
  end end;
