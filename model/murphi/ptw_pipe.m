const
  NUM_IDS: 2;
  NUM_CONTEXTS: 2;
  NUM_SETS: 2;
  NUM_WAYS: 2;                  -- a duplicate needs a second way
  NUM_DOMAINS: 1;
  NUM_PAGES: 2;                 -- page p sits in set p mod NUM_SETS
  MISS_SIZE: 2;
  RSPQ_SIZE: 2;                 -- 1 lets walk answers wait for a slot
  QUEUE_SIZE: 2;
  NUM_CHANGES: 1;
  NUM_EVENTS: 4;                -- 2 ^ NUM_CONTEXTS

  -- broken variants, each expected to fail one check
  FAULT_NO_DUP_CHECK: false;    -- the fill writes without its duplicate check
  FAULT_DONE_KILL: false;       -- a finished walk is not compared
  FAULT_NO_FILTER: false;       -- no sweep filter on fills
  FAULT_WAIT_RESPONSES: false;  -- a wait does not hold older responses
  FAULT_MERGE_ANSWERING: false; -- a miss may wait on a walk that answers in that cycle
  FAULT_KILL_AND_FINISH: false; -- a walk killed as its last read returns also finishes
  CHECK_ORDER: true;
  CHECK_HOLDER: true;

type
  id_t: 0..NUM_IDS-1;
  ctx_t: 0..NUM_CONTEXTS-1;
  set_t: 0..NUM_SETS-1;
  way_t: 0..NUM_WAYS-1;
  dom_t: 0..NUM_DOMAINS-1;
  page_t: 0..NUM_PAGES-1;
  ver_t: 0..1;                  -- page-table content of one page
  slot_t: 0..MISS_SIZE-1;
  rindex_t: 0..RSPQ_SIZE-1;
  rcount_t: 0..RSPQ_SIZE;
  qindex_t: 0..QUEUE_SIZE-1;
  qcount_t: 0..QUEUE_SIZE;
  change_t: 0..NUM_CHANGES;
  event_t: 0..NUM_EVENTS-1;     -- bit c: context c advances

  req_rec: record
    valid: boolean;
    id: id_t;
    dom: dom_t;
    page: page_t;
  end;

  look_rec: record              -- a lookup past the cache port
    valid: boolean;
    id: id_t;
    dom: dom_t;
    page: page_t;
    replay: boolean;
    slot: slot_t;               -- miss-buffer entry of a replay
    hit: boolean;
    ver: ver_t;
    hold: boolean;
    old: boolean;
  end;

  mstate_t: enum { M_FREE, M_PARKED, M_WAITING, M_REPLAY, M_LOOKUP };
  miss_rec: record
    state: mstate_t;
    id: id_t;
    dom: dom_t;
    page: page_t;
    ctx: ctx_t;
  end;

  cstate_t: enum { C_FREE, C_WALK, C_DONE, C_KILLED, C_ABSORB };
  ctx_rec: record
    state: cstate_t;
    id: id_t;
    dom: dom_t;
    page: page_t;
    ver: ver_t;                 -- leaf content, read at the start
    retry: boolean;             -- retry owed by a finished walk (broken variant only)
    hold: boolean;
    old: boolean;
  end;

  fstate_t: enum { F_IDLE, F_READ, F_WRITE };
  fill_rec: record
    state: fstate_t;
    dom: dom_t;
    page: page_t;
    ver: ver_t;
    dup: boolean;
  end;

  entry_rec: record
    valid: boolean;
    dom: dom_t;
    page: page_t;
    ver: ver_t;
  end;

  rkind_t: enum { K_XL, K_RETRY };
  rsp_rec: record
    id: id_t;
    kind: rkind_t;
    page: page_t;
    dom: dom_t;
    ver: ver_t;
    hold: boolean;
    old: boolean;
  end;

  dkind_t: enum { D_DOMAIN, D_PAGE, D_WAIT };
  desc_rec: record
    kind: dkind_t;
    dom: dom_t;
    page: page_t;
    covers: boolean;            -- ghost, wait only: no change after it
  end;

  block_t: record
    intake: req_rec;
    lk: look_rec;               -- SRAM read (edge 1 to 2)
    hq: look_rec;               -- hit_q (edge 2 to 3)
    mb: array[slot_t] of miss_rec;
    ctx: array[ctx_t] of ctx_rec;
    pf: fill_rec;
    cache: array[set_t] of array[way_t] of entry_rec;
    rspq: array[rindex_t] of rsp_rec;
    rlen: rcount_t;
    out: record valid: boolean; r: rsp_rec; end;
    queue: array[qindex_t] of desc_rec;
    qlen: qcount_t;
    act: record valid: boolean; d: desc_rec; sweep: set_t; cpl: boolean; end;
  end;

  port_t: enum { P_FILL_READ, P_FILL_WRITE, P_SWEEP, P_REPLAY, P_INTAKE, P_IDLE };

var
  b: block_t;
  tv: array[dom_t] of array[page_t] of ver_t;
  changes: change_t;
  dirty: boolean;               -- ghost: a change not yet covered by a completed wait
  stopped: boolean;
  pend: array[id_t] of boolean;
  req_in: req_rec;              -- iotlb_req_* as driven
  inv_in: record valid: boolean; d: desc_rec; end;

-- FUNCTIONS

function set_of(p: page_t): set_t;
begin
  return p % NUM_SETS;
end;

function advances(ev: event_t; c: ctx_t): boolean;
var e: event_t;
begin
  e := ev;
  for x: ctx_t do
    if x < c then
      e := e / 2;
    end;
  end;
  return e % 2 = 1;
end;

function desc_hit(d: desc_rec; dom: dom_t; p: page_t): boolean;
begin
  switch d.kind
  case D_DOMAIN: return d.dom = dom;
  case D_PAGE:   return d.dom = dom & d.page = p;
  else           return false;
  end;
end;

function sweeping(): boolean;
begin
  return b.act.valid & b.act.d.kind != D_WAIT;
end;

function present(dom: dom_t; p: page_t): boolean;
begin
  for w: way_t do
    if b.cache[set_of(p)][w].valid then
      if b.cache[set_of(p)][w].dom = dom & b.cache[set_of(p)][w].page = p then
        return true;
      end;
    end;
  end;
  return false;
end;

function fresh(dom: dom_t; p: page_t; v: ver_t): boolean;
begin
  return tv[dom][p] = v;
end;

procedure clear_look(var l: look_rec);
begin
  undefine l;
  l.valid := false;
end;

procedure clear_ctx(var c: ctx_rec);
begin
  undefine c;
  c.state := C_FREE;
  c.retry := false;
  c.hold := false;
  c.old := false;
end;

procedure clear_miss(var m: miss_rec);
begin
  undefine m;
  m.state := M_FREE;
end;

procedure push(var n: block_t; r: rsp_rec);
begin
  if n.rlen = RSPQ_SIZE then
    error "response queue overflow";
  end;
  n.rspq[n.rlen] := r;
  n.rlen := n.rlen + 1;
end;

procedure answer(var n: block_t; id: id_t; k: rkind_t; dom: dom_t; p: page_t; v: ver_t;
                 hold: boolean; old: boolean);
var r: rsp_rec;
begin
  undefine r;
  r.id := id;
  r.kind := k;
  if k = K_XL then
    r.dom := dom;
    r.page := p;
    r.ver := v;
  end;
  r.hold := hold;
  r.old := old;
  push(n, r);
end;

-- waiting misses replay when their walk ends
procedure release(var n: block_t; c: ctx_t);
begin
  for s: slot_t do
    if b.mb[s].state = M_WAITING then
      if b.mb[s].ctx = c then
        n.mb[s].state := M_REPLAY;
        undefine n.mb[s].ctx;
      end;
    end;
  end;
end;

-- CLOCK

function lookups(x: block_t): 0..3;
var k: 0..3;
begin
  k := 0;
  if x.intake.valid then k := k + 1; end;
  if x.lk.valid then k := k + 1; end;
  if x.hq.valid then k := k + 1; end;
  return k;
end;

function live(c: ctx_t): boolean;
begin
  return b.ctx[c].state = C_WALK | b.ctx[c].state = C_DONE;
end;

procedure start_walk(var n: block_t; c: ctx_t; id: id_t; dom: dom_t; p: page_t);
begin
  clear_ctx(n.ctx[c]);
  n.ctx[c].state := C_WALK;
  n.ctx[c].id := id;
  n.ctx[c].dom := dom;
  n.ctx[c].page := p;
  n.ctx[c].ver := tv[dom][p];
end;

procedure clock(rsp_ready: boolean; cpl_ready: boolean; ev: event_t);
var
  n: block_t;
  d: desc_rec;
  accept: boolean;
  killed: array[ctx_t] of boolean;
  ending: array[ctx_t] of boolean;    -- answers or is killed at this edge
  busy: array[ctx_t] of boolean;      -- taken by a walk start at this edge
  port: port_t;
  from_slot: slot_t;
  found: boolean;
  free: -4..RSPQ_SIZE + 1;            -- response slots not reserved by lookups
  credit: 0..MISS_SIZE + 4;
  s: set_t;
  w: way_t;
  l: look_rec;
  m: miss_rec;
begin
  n := b;
  for c: ctx_t do
    killed[c] := false;
    ending[c] := false;
    busy[c] := false;
  end;
  free := RSPQ_SIZE - b.rlen - lookups(b);

  -- DESCRIPTOR ACCEPTANCE
  accept := !b.act.valid & b.qlen > 0;
  if accept then
    d := b.queue[0];
    for q: qindex_t do
      if q + 1 < b.qlen then
        n.queue[q] := b.queue[q + 1];
      end;
    end;
    undefine n.queue[b.qlen - 1];
    n.qlen := b.qlen - 1;
    n.act.valid := true;
    n.act.d := d;
    n.act.cpl := false;
    if d.kind = D_WAIT then
      undefine n.act.sweep;
    else
      n.act.sweep := 0;
      -- compared as the contexts were before the edge
      for c: ctx_t do
        if b.ctx[c].state = C_WALK | (b.ctx[c].state = C_DONE & !FAULT_DONE_KILL) then
          killed[c] := desc_hit(d, b.ctx[c].dom, b.ctx[c].page);
        end;
      end;
    end;
  end;

  -- CACHE PORT: fill, then sweep, then lookup
  if b.pf.state = F_READ then
    port := P_FILL_READ;
  elsif b.pf.state = F_WRITE then
    port := P_FILL_WRITE;
  elsif sweeping() then
    port := P_SWEEP;
  else
    port := P_IDLE;
    -- a replay becomes a lookup in flight, so it needs a response slot
    for k: slot_t do
      if port = P_IDLE & b.mb[k].state = M_REPLAY & free > 0 then
        port := P_REPLAY;
        from_slot := k;
        free := free - 1;
      end;
    end;
    if port = P_IDLE & b.intake.valid then
      port := P_INTAKE;
    end;
  end;

  clear_look(n.lk);
  switch port
  case P_FILL_READ:
    -- a pending fill that has not written is dropped by a matching descriptor
    if accept & d.kind != D_WAIT & desc_hit(d, b.pf.dom, b.pf.page) then
      undefine n.pf;
      n.pf.state := F_IDLE;
    else
      n.pf.dup := present(b.pf.dom, b.pf.page);
      n.pf.state := F_WRITE;
    end;

  case P_FILL_WRITE:
    -- a write at the acceptance edge completes and the sweep clears it
    if sweeping() & desc_hit(b.act.d, b.pf.dom, b.pf.page) & !FAULT_NO_FILTER then
      -- dropped by the sweep filter
    elsif b.pf.dup & !FAULT_NO_DUP_CHECK then
      -- already cached
    else
      s := set_of(b.pf.page);
      if sweeping() then
        if desc_hit(b.act.d, b.pf.dom, b.pf.page) & s < b.act.sweep then
          error "fill wrote a matching entry into a swept set";
        end;
      end;
      w := 0;
      found := false;
      for x: way_t do
        if !found & !b.cache[s][x].valid then
          w := x;
          found := true;
        end;
      end;
      n.cache[s][w].valid := true;
      n.cache[s][w].dom := b.pf.dom;
      n.cache[s][w].page := b.pf.page;
      n.cache[s][w].ver := b.pf.ver;
    end;
    undefine n.pf;
    n.pf.state := F_IDLE;

  case P_SWEEP:
    s := b.act.sweep;
    for x: way_t do
      if b.cache[s][x].valid then
        if desc_hit(b.act.d, b.cache[s][x].dom, b.cache[s][x].page) then
          undefine n.cache[s][x];
          n.cache[s][x].valid := false;
        end;
      end;
    end;
    if s = NUM_SETS - 1 then
      undefine n.act;
      n.act.valid := false;
    else
      n.act.sweep := s + 1;
    end;

  case P_REPLAY, P_INTAKE:
    undefine l;
    l.valid := true;
    if port = P_REPLAY then
      l.id := b.mb[from_slot].id;
      l.dom := b.mb[from_slot].dom;
      l.page := b.mb[from_slot].page;
      l.replay := true;
      l.slot := from_slot;
      n.mb[from_slot].state := M_LOOKUP;
    else
      l.id := b.intake.id;
      l.dom := b.intake.dom;
      l.page := b.intake.page;
      l.replay := false;
      undefine n.intake;
      n.intake.valid := false;
    end;
    l.hit := false;
    s := set_of(l.page);
    for x: way_t do
      if b.cache[s][x].valid then
        if b.cache[s][x].dom = l.dom & b.cache[s][x].page = l.page then
          l.hit := true;
          l.ver := b.cache[s][x].ver;
        end;
      end;
    end;
    l.hold := false;
    l.old := false;
    n.lk := l;

  else
  end;

  -- RESPONSE OUTPUT
  if b.out.valid & rsp_ready then
    if !pend[b.out.r.id] then
      error "response for an ID with no request";
    end;
    pend[b.out.r.id] := false;
    undefine n.out;
    n.out.valid := false;
  end;
  if !n.out.valid & b.rlen > 0 then
    n.out.valid := true;
    n.out.r := b.rspq[0];
    for q: rindex_t do
      if q + 1 < b.rlen then
        n.rspq[q] := b.rspq[q + 1];
      end;
    end;
    undefine n.rspq[b.rlen - 1];
    n.rlen := b.rlen - 1;
    free := free + 1;
  end;

  -- HIT_Q HITS: their slots were reserved at the intake
  if b.hq.valid & b.hq.hit then
    answer(n, b.hq.id, K_XL, b.hq.dom, b.hq.page, b.hq.ver, false, false);
    if b.hq.replay then
      clear_miss(n.mb[b.hq.slot]);
    end;
  end;

  -- CONTEXTS
  for c: ctx_t do
    if killed[c] then
      ending[c] := true;
      release(n, c);
      if b.ctx[c].state = C_WALK & FAULT_KILL_AND_FINISH & advances(ev, c) then
        n.ctx[c].state := C_DONE;
        n.ctx[c].retry := true;
      else
        clear_ctx(n.ctx[c]);
        n.ctx[c].state := C_KILLED;
        n.ctx[c].id := b.ctx[c].id;
      end;
    else
      switch b.ctx[c].state
      case C_WALK:
        if advances(ev, c) then
          n.ctx[c].state := C_DONE;
        end;
      case C_KILLED:
        -- the retry waits for a response slot, then the context absorbs its read
        if free > 0 then
          free := free - 1;
          answer(n, b.ctx[c].id, K_RETRY, 0, 0, 0, b.ctx[c].hold, b.ctx[c].old);
          clear_ctx(n.ctx[c]);
          n.ctx[c].state := C_ABSORB;
        end;
      case C_DONE:
        if b.ctx[c].retry & free > 0 then
          free := free - 1;
          answer(n, b.ctx[c].id, K_RETRY, 0, 0, 0, false, false);
          n.ctx[c].retry := false;
        end;
      case C_ABSORB:
        if advances(ev, c) then
          clear_ctx(n.ctx[c]);
        end;
      else
      end;
    end;
  end;

  -- a finished walk answers and moves to the fill register when both have room
  if n.pf.state = F_IDLE & b.pf.state != F_READ then
    found := false;
    for c: ctx_t do
      if !found & b.ctx[c].state = C_DONE & !b.ctx[c].retry & !killed[c] & free > 0 then
        found := true;
        ending[c] := true;
        free := free - 1;
        n.pf.state := F_READ;
        n.pf.dom := b.ctx[c].dom;
        n.pf.page := b.ctx[c].page;
        n.pf.ver := b.ctx[c].ver;
        undefine n.pf.dup;
        answer(n, b.ctx[c].id, K_XL, b.ctx[c].dom, b.ctx[c].page, b.ctx[c].ver, false, false);
        release(n, c);
        clear_ctx(n.ctx[c]);
      end;
    end;
  end;

  -- HIT_Q MISSES: wait on a live walk of the page, start a walk, or park
  n.hq := b.lk;
  if b.hq.valid & !b.hq.hit then
    undefine m;
    m.id := b.hq.id;
    m.dom := b.hq.dom;
    m.page := b.hq.page;
    m.state := M_PARKED;
    for c: ctx_t do
      if m.state = M_PARKED & live(c)
         & !killed[c] & (!ending[c] | FAULT_MERGE_ANSWERING)
         & b.ctx[c].dom = m.dom & b.ctx[c].page = m.page then
        m.state := M_WAITING;
        m.ctx := c;
      end;
    end;
    if m.state = M_PARKED then
      for c: ctx_t do
        if m.state = M_PARKED & b.ctx[c].state = C_FREE & !busy[c] then
          busy[c] := true;
          m.state := M_FREE;
          start_walk(n, c, m.id, m.dom, m.page);
        end;
      end;
    end;
    if b.hq.replay then
      if m.state = M_FREE then
        clear_miss(n.mb[b.hq.slot]);
      else
        n.mb[b.hq.slot] := m;
      end;
    elsif m.state != M_FREE then
      found := false;
      for k: slot_t do
        if !found & n.mb[k].state = M_FREE then
          found := true;
          n.mb[k] := m;
        end;
      end;
      if !found then
        error "miss buffer overflow";
      end;
    end;
  end;

  -- the oldest parked miss takes a free context, or waits on a live walk of its page
  found := false;
  for k: slot_t do
    if !found & b.mb[k].state = M_PARKED & n.mb[k].state = M_PARKED then
      found := true;
      for c: ctx_t do
        if n.mb[k].state = M_PARKED
           & ((live(c) & !killed[c] & !ending[c]) | busy[c])
           & n.ctx[c].dom = b.mb[k].dom & n.ctx[c].page = b.mb[k].page then
          n.mb[k].state := M_WAITING;
          n.mb[k].ctx := c;
        end;
      end;
      for c: ctx_t do
        if n.mb[k].state = M_PARKED & b.ctx[c].state = C_FREE & !busy[c] then
          busy[c] := true;
          start_walk(n, c, b.mb[k].id, b.mb[k].dom, b.mb[k].page);
          clear_miss(n.mb[k]);
        end;
      end;
    end;
  end;

  -- WAIT ACCEPTANCE: hold older walks, pending retries and responses
  if accept & d.kind = D_WAIT then
    for c: ctx_t do
      if (live(c) & !ending[c]) | b.ctx[c].state = C_KILLED then
        if n.ctx[c].state != C_ABSORB then
          n.ctx[c].hold := true;
          n.ctx[c].old := true;
        end;
      end;
    end;
    -- every response after this edge was created before it, except new lookups
    if n.hq.valid then
      n.hq.hold := !FAULT_WAIT_RESPONSES;
      n.hq.old := true;
    end;
    for q: rindex_t do
      if q < n.rlen then
        n.rspq[q].hold := !FAULT_WAIT_RESPONSES;
        n.rspq[q].old := true;
      end;
    end;
    if n.out.valid then
      n.out.r.hold := !FAULT_WAIT_RESPONSES;
      n.out.r.old := true;
    end;
  end;
  for c: ctx_t do
    if ending[c] then
      n.ctx[c].hold := false;
      n.ctx[c].old := false;
    end;
  end;

  -- WAIT COMPLETION
  if b.act.valid & b.act.d.kind = D_WAIT then
    if b.act.cpl then
      if cpl_ready then
        undefine n.act;
        n.act.valid := false;
      end;
    elsif (forall c: ctx_t do !b.ctx[c].hold end)
        & !(b.lk.valid & b.lk.hold) & !(b.hq.valid & b.hq.hold)
        & (forall q: rindex_t do q < b.rlen -> !b.rspq[q].hold end)
        & !(b.out.valid & b.out.r.hold) then
      if CHECK_ORDER then
        assert forall c: ctx_t do !b.ctx[c].old end "wait completed before an older walk ended";
        assert !(b.hq.valid & b.hq.old) & !(b.lk.valid & b.lk.old)
               & (forall q: rindex_t do q < b.rlen -> !b.rspq[q].old end)
               & !(b.out.valid & b.out.r.old) "wait completed before an older response was taken";
      end;
      n.act.cpl := true;
      if b.act.d.covers then
        dirty := false;
      end;
    end;
  end;

  -- INTAKE: a miss-buffer entry and a response slot for the new request and every lookup in flight
  credit := 1 + lookups(n);
  for k: slot_t do
    if n.mb[k].state != M_FREE then
      credit := credit + 1;
    end;
  end;
  if n.lk.valid & n.lk.replay then
    credit := credit - 1;
  end;
  if n.hq.valid & n.hq.replay then
    credit := credit - 1;
  end;
  if req_in.valid & !n.intake.valid & credit <= MISS_SIZE
     & n.rlen + lookups(n) + 1 <= RSPQ_SIZE then
    n.intake := req_in;
    undefine req_in;
    req_in.valid := false;
  end;

  -- INVALIDATION QUEUE
  if inv_in.valid & n.qlen < QUEUE_SIZE then
    n.queue[n.qlen] := inv_in.d;
    n.qlen := n.qlen + 1;
    undefine inv_in;
    inv_in.valid := false;
  end;

  b := n;
end;

-- STARTSTATE

startstate
begin
  undefine b;
  b.intake.valid := false;
  clear_look(b.lk);
  clear_look(b.hq);
  for k: slot_t do
    clear_miss(b.mb[k]);
  end;
  for c: ctx_t do
    clear_ctx(b.ctx[c]);
  end;
  b.pf.state := F_IDLE;
  for s: set_t do
    for w: way_t do
      b.cache[s][w].valid := false;
    end;
  end;
  b.rlen := 0;
  b.out.valid := false;
  b.qlen := 0;
  b.act.valid := false;

  for dd: dom_t do
    for p: page_t do
      tv[dd][p] := 0;
    end;
  end;
  changes := 0;
  dirty := false;
  stopped := false;
  for i: id_t do
    pend[i] := false;
  end;
  undefine req_in;
  req_in.valid := false;
  undefine inv_in;
  inv_in.valid := false;
end;

-- CLOCK EDGE

ruleset rsp_ready: boolean; cpl_ready: boolean; ev: event_t do
  -- input choices that change nothing are left out
  rule "core_clk edge"
    (rsp_ready -> b.out.valid)
    & (cpl_ready -> (b.act.valid & b.act.d.kind = D_WAIT & b.act.cpl))
    & (forall c: ctx_t do
         advances(ev, c) -> (b.ctx[c].state = C_WALK | b.ctx[c].state = C_ABSORB)
       end)
  ==>
  begin
    clock(rsp_ready, cpl_ready, ev);
  end;
end;

-- REQUESTER AND SOFTWARE

ruleset dd: dom_t; p: page_t do
  rule "request offered"
    !stopped & !req_in.valid & exists i: id_t do !pend[i] end
  ==>
  var found: boolean;
  begin
    found := false;
    for i: id_t do
      if !found & !pend[i] then
        found := true;
        pend[i] := true;
        req_in.valid := true;
        req_in.id := i;
        req_in.dom := dd;
        req_in.page := p;
      end;
    end;
  end;
end;

procedure announce(d: desc_rec);
begin
  for q: qindex_t do
    if q < b.qlen then
      if b.queue[q].kind = D_WAIT then
        b.queue[q].covers := false;
      end;
    end;
  end;
  if b.act.valid then
    if b.act.d.kind = D_WAIT & !b.act.cpl then
      b.act.d.covers := false;
    end;
  end;
  inv_in.valid := true;
  inv_in.d := d;
  changes := changes + 1;
  dirty := true;
end;

ruleset dd: dom_t; p: page_t; whole: boolean do
  rule "page table changed"
    !stopped & !inv_in.valid & changes < NUM_CHANGES
  ==>
  var d: desc_rec;
  begin
    tv[dd][p] := 1 - tv[dd][p];
    undefine d;
    d.dom := dd;
    if whole then
      d.kind := D_DOMAIN;
    else
      d.kind := D_PAGE;
      d.page := p;
    end;
    announce(d);
  end;
end;

rule "wait offered"
  !stopped & !inv_in.valid
==>
begin
  inv_in.valid := true;
  undefine inv_in.d;
  inv_in.d.kind := D_WAIT;
  inv_in.d.covers := true;
end;

rule "requester and software stop"
  !stopped
==>
begin
  stopped := true;
end;

-- The block drains once stopped, so a state whose edges all lead back to itself is a deadlock.
rule "requester and software resume"
  stopped & !req_in.valid & !inv_in.valid
  & (forall i: id_t do !pend[i] end)
  & (forall c: ctx_t do b.ctx[c].state = C_FREE end)
  & b.pf.state = F_IDLE & b.qlen = 0 & !b.act.valid
==>
begin
  stopped := false;
end;

-- CHECKS

invariant "no set holds a domain and page twice"
  forall s: set_t do forall x: way_t do forall y: way_t do
    (x != y & b.cache[s][x].valid & b.cache[s][y].valid)
    -> !(b.cache[s][x].dom = b.cache[s][y].dom & b.cache[s][x].page = b.cache[s][y].page)
  end end end;

invariant "no stale translation after a completed wait"
  !dirty ->
  ( (forall s: set_t do forall x: way_t do
       b.cache[s][x].valid -> fresh(b.cache[s][x].dom, b.cache[s][x].page, b.cache[s][x].ver)
     end end)
  & (b.pf.state != F_IDLE -> fresh(b.pf.dom, b.pf.page, b.pf.ver))
  & (forall c: ctx_t do
       (b.ctx[c].state = C_WALK | b.ctx[c].state = C_DONE) -> fresh(b.ctx[c].dom, b.ctx[c].page, b.ctx[c].ver)
     end)
  & ((b.lk.valid & b.lk.hit) -> fresh(b.lk.dom, b.lk.page, b.lk.ver))
  & ((b.hq.valid & b.hq.hit) -> fresh(b.hq.dom, b.hq.page, b.hq.ver))
  & (forall q: rindex_t do
       (q < b.rlen & b.rspq[q].kind = K_XL) -> fresh(b.rspq[q].dom, b.rspq[q].page, b.rspq[q].ver)
     end)
  & ((b.out.valid & b.out.r.kind = K_XL) -> fresh(b.out.r.dom, b.out.r.page, b.out.r.ver)) );

function holders(i: id_t): 0..16;
var h: 0..16;
begin
  h := 0;
  if req_in.valid & req_in.id = i then h := h + 1; end;
  if b.intake.valid & b.intake.id = i then h := h + 1; end;
  if b.lk.valid & b.lk.id = i then h := h + 1; end;
  if b.hq.valid & b.hq.id = i then h := h + 1; end;
  for k: slot_t do
    if b.mb[k].state != M_FREE & b.mb[k].state != M_LOOKUP then
      if b.mb[k].id = i then h := h + 1; end;
    end;
  end;
  for c: ctx_t do
    if b.ctx[c].state = C_WALK | b.ctx[c].state = C_DONE | b.ctx[c].state = C_KILLED then
      if b.ctx[c].id = i then h := h + 1; end;
    end;
  end;
  for q: rindex_t do
    if q < b.rlen then
      if b.rspq[q].id = i then h := h + 1; end;
    end;
  end;
  if b.out.valid & b.out.r.id = i then h := h + 1; end;
  return h;
end;

function waiting_on_live(k: slot_t): boolean;
begin
  return b.mb[k].state = M_WAITING ->
    ((b.ctx[b.mb[k].ctx].state = C_WALK | b.ctx[b.mb[k].ctx].state = C_DONE)
     & b.ctx[b.mb[k].ctx].dom = b.mb[k].dom & b.ctx[b.mb[k].ctx].page = b.mb[k].page);
end;

invariant "every outstanding request has one holder"
  CHECK_HOLDER ->
  ( (forall i: id_t do holders(i) = (pend[i] ? 1 : 0) end)
  & (forall k: slot_t do waiting_on_live(k) end) );
