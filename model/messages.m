const
  NQ : 3;
  NB : 2;
  NE : 5;
  CMAX : 2;
  QMAX : 2;
  WIN : 2;
  LINKS : 2;
  FCAP : 3;
  NONE : NQ;

type
  Queue : 0..NQ-1;
  Link : 0..NQ;
  Bank : 0..NB-1;
  Entry : scalarset(NE);
  ListId : 0..1;
  Credit : 0..CMAX;
  Deficit : 0..QMAX;
  Rank : 0..NE-2;
  Count : 0..NE;

  EntryState : enum { ENTRY_IDLE, ENTRY_WRITTEN, ENTRY_SENT };
  SlotState : enum { SLOT_EMPTY, SLOT_READY, SLOT_VISITING, SLOT_GRANTED };
  Outcome : enum { GRANT, LEAVE, REQUEUE };

  Context : record
    quantum : Deficit;
    credits : Credit;
    deficit : Deficit;
    active : boolean;
    next : Link;
    list_valid : boolean;
    head : Entry;
    tail : Entry;
  end;

  Response : record
    state : EntryState;
    queue : Queue;
    rank : Rank;
    next : Entry;
  end;

  -- one record for every message, unused fields stay undefined
  Message : record
    queue : Queue;
    rank : Rank;
    first : Entry;
    second : Entry;
    index : Entry;
    next : Entry;
    chase : boolean;
    list : ListId;
    more : boolean;
    successor : Queue;
  end;

  Fifo : record
    count : 0..FCAP;
    item : array [0..FCAP-1] of Message;
  end;

var
  -- response buffer and free map
  entry : array [Entry] of Response;
  free : array [Entry] of boolean;

  -- context rows
  ctx : array [Queue] of Context;

  -- channels
  append_chan : array [Bank] of Fifo;
  credit_chan : array [Bank] of Fifo;
  visit_chan : array [Bank] of Fifo;
  advance_chan : array [Bank] of Fifo;
  grant_chan : Fifo;
  link_buffer : Fifo;
  activation : array [Queue] of boolean;

  -- scheduler
  list_valid : array [ListId] of boolean;
  list_head : array [ListId] of Queue;
  list_tail : array [ListId] of Queue;
  chasing : array [ListId] of boolean;
  append_list : ListId;
  take_list : ListId;
  window : array [Queue] of SlotState;
  in_flight : array [Queue] of Link;

  -- environment
  pending : array [Queue] of Count;
  held : array [Queue] of Credit;

function bank_of(q : Queue) : Bank;
begin
  if q = 2 then return 1; end;
  return 0;
end;

function quantum_of(q : Queue) : Deficit;
begin
  if q = 0 then return 2; end;
  return 1;
end;

-- fifo procedures

procedure push(var f : Fifo; m : Message; limit : 0..FCAP);
begin
  if f.count >= limit then
    error "channel overflow";
  end;
  f.item[f.count] := m;
  f.count := f.count + 1;
end;

procedure pop(var f : Fifo);
begin
  for i := 0 to FCAP - 2 do
    if i + 1 < f.count then
      f.item[i] := f.item[i + 1];
    end;
  end;
  f.count := f.count - 1;
  undefine f.item[f.count];
end;

function links_to_bank(b : Bank) : boolean;
begin
  for i := 0 to FCAP - 1 do
    if i < link_buffer.count then
      if bank_of(link_buffer.item[i].queue) = b then return true; end;
    end;
  end;
  return false;
end;

-- link buffer room: every operation that can still end in a list append
-- holds a place, so that an activation never waits
function link_reserve() : 0..16;
var n : 0..16;
begin
  n := link_buffer.count;
  for b : Bank do
    n := n + append_chan[b].count + credit_chan[b].count;
  end;
  for q : Queue do
    if activation[q] then n := n + 1; end;
  end;
  for q : Queue do
    if window[q] = SLOT_VISITING then n := n + 1; end;
  end;
  return n;
end;

function link_room() : boolean;
begin
  return link_reserve() < LINKS;
end;

-- response lists

function entry_next(e : Entry) : Entry;
begin
  if entry[e].state = ENTRY_IDLE then
    error "response list runs into an unwritten entry";
  end;
  return entry[e].next;
end;

function has_response(q : Queue) : boolean;
begin
  return ctx[q].list_valid & ctx[q].head != ctx[q].tail;
end;

-- responses listed for q, the reservation not counted
function responses(q : Queue) : Count;
var e : Entry; n : Count;
begin
  if !ctx[q].list_valid then return 0; end;
  e := ctx[q].head;
  n := 0;
  while e != ctx[q].tail do
    if n = NE - 1 then
      error "response list never reaches its tail";
    end;
    e := entry_next(e);
    n := n + 1;
  end;
  return n;
end;

-- every entry is free, held by an append, or on exactly one queue's list
function single_owners() : boolean;
var n : array [Entry] of 0..NE+2; x : Entry; steps : Count;
begin
  for e : Entry do
    n[e] := 0;
    if free[e] then n[e] := 1; end;
  end;
  for b : Bank do
    for i := 0 to FCAP - 1 do
      if i < append_chan[b].count then
        n[append_chan[b].item[i].first] := n[append_chan[b].item[i].first] + 1;
        n[append_chan[b].item[i].second] := n[append_chan[b].item[i].second] + 1;
      end;
    end;
  end;
  for q : Queue do
    if ctx[q].list_valid then
      x := ctx[q].head;
      n[x] := n[x] + 1;
      steps := 0;
      while x != ctx[q].tail do
        if steps = NE - 1 then return false; end;
        x := entry_next(x);
        if n[x] > NE then return false; end;
        n[x] := n[x] + 1;
        steps := steps + 1;
      end;
    end;
  end;
  for e : Entry do
    if n[e] != 1 then return false; end;
  end;
  return true;
end;

-- active lists

function queue_next(q : Queue) : Link;
begin
  if in_flight[q] != NONE then return in_flight[q]; end;
  return ctx[q].next;
end;

function list_length(l : ListId) : 0..NQ;
var x : Queue; n : 0..NQ;
begin
  if !list_valid[l] then return 0; end;
  x := list_head[l];
  n := 1;
  while x != list_tail[l] do
    if n = NQ then
      error "active list never reaches its tail";
    end;
    if queue_next(x) = NONE then
      error "active list ends before its tail";
    end;
    x := queue_next(x);
    n := n + 1;
  end;
  return n;
end;

function on_list(l : ListId; q : Queue) : 0..NQ;
var x : Queue; n : 0..NQ;
begin
  if !list_valid[l] then return 0; end;
  x := list_head[l];
  n := 0;
  while true do
    if x = q then n := n + 1; end;
    if x = list_tail[l] then return n; end;
    if queue_next(x) = NONE then
      error "active list ends before its tail";
    end;
    x := queue_next(x);
  end;
end;

function places(q : Queue) : 0..8;
var n : 0..8;
begin
  n := on_list(0, q) + on_list(1, q);
  if activation[q] then n := n + 1; end;
  if window[q] != SLOT_EMPTY then n := n + 1; end;
  return n;
end;

function untaken(l : ListId) : 0..NQ;
begin
  if chasing[l] then return list_length(l) - 1; end;
  return list_length(l);
end;

function window_use() : 0..WIN+2;
var n : 0..WIN+2;
begin
  n := 0;
  for q : Queue do
    if window[q] != SLOT_EMPTY then n := n + 1; end;
  end;
  for l : ListId do
    if chasing[l] then n := n + 1; end;
  end;
  return n;
end;

function grants_of(q : Queue) : 0..8;
var n : 0..8;
begin
  n := 0;
  for i := 0 to FCAP - 1 do
    if i < grant_chan.count then
      if grant_chan.item[i].queue = q then n := n + 1; end;
    end;
  end;
  for b : Bank do
    for i := 0 to FCAP - 1 do
      if i < advance_chan[b].count then
        if advance_chan[b].item[i].queue = q then n := n + 1; end;
      end;
    end;
  end;
  return n;
end;

-- credits of q held anywhere in the block or the transport engine
function credits_held(q : Queue) : 0..16;
var n : 0..16;
begin
  n := ctx[q].credits + held[q];
  for b : Bank do
    for i := 0 to FCAP - 1 do
      if i < credit_chan[b].count then
        if credit_chan[b].item[i].queue = q then n := n + 1; end;
      end;
    end;
  end;
  for i := 0 to FCAP - 1 do
    if i < grant_chan.count then
      if grant_chan.item[i].queue = q then n := n + 1; end;
    end;
  end;
  return n;
end;

-- scheduler actions

procedure append_to_list(q : Queue);
var l : ListId; t : Queue; m : Message;
begin
  if in_flight[q] != NONE then
    error "queue appended with a link still held";
  end;
  l := append_list;
  if list_valid[l] then
    t := list_tail[l];
    if in_flight[t] != NONE then
      error "tail already has a successor";
    end;
    if link_buffer.count = LINKS then
      error "link buffer full at an append";
    end;
    undefine m;
    m.queue := t;
    m.successor := q;
    push(link_buffer, m, LINKS);
    in_flight[t] := q;
    list_tail[l] := q;
  else
    list_valid[l] := true;
    list_head[l] := q;
    list_tail[l] := q;
  end;
  append_list := 1 - l;
end;

procedure activate(q : Queue);
begin
  if activation[q] then
    error "second activation of a queue";
  end;
  ctx[q].active := true;
  ctx[q].deficit := ctx[q].quantum;
  ctx[q].next := NONE;
  activation[q] := true;
end;

procedure take_chase_result(l : ListId; q : Queue; outcome : Outcome; next : Link);
var successor : Link;
begin
  if !chasing[l] | list_head[l] != q then
    error "chase result for a queue not at the head";
  end;
  successor := next;
  if in_flight[q] != NONE then
    successor := in_flight[q];
  end;
  if successor = NONE then
    if list_tail[l] != q then
      error "chase lost the rest of the list";
    end;
    list_valid[l] := false;
    undefine list_head[l];
    undefine list_tail[l];
  else
    list_head[l] := successor;
  end;
  chasing[l] := false;

  switch outcome
  case GRANT:
    if window[q] != SLOT_EMPTY then
      error "queue taken into the window twice";
    end;
    window[q] := SLOT_GRANTED;
  case LEAVE:
  case REQUEUE:
    append_to_list(q);
  end;
end;

procedure take_visit_result(q : Queue; outcome : Outcome);
begin
  if window[q] != SLOT_VISITING then
    error "visit result for a queue not visiting";
  end;
  switch outcome
  case GRANT:
    window[q] := SLOT_GRANTED;
  case LEAVE:
    window[q] := SLOT_EMPTY;
  case REQUEUE:
    window[q] := SLOT_EMPTY;
    append_to_list(q);
  end;
end;

-- a delivered response moves every later one of its queue up a place
procedure promote(q : Queue);
begin
  for e : Entry do
    if entry[e].state = ENTRY_WRITTEN & entry[e].queue = q then
      entry[e].rank := entry[e].rank - 1;
    end;
  end;
  for b : Bank do
    for i := 0 to FCAP - 1 do
      if i < append_chan[b].count then
        if append_chan[b].item[i].queue = q then
          append_chan[b].item[i].rank := append_chan[b].item[i].rank - 1;
        end;
      end;
    end;
  end;
end;

startstate
begin
  for e : Entry do
    undefine entry[e];
    entry[e].state := ENTRY_IDLE;
    free[e] := true;
  end;
  for q : Queue do
    undefine ctx[q];
    ctx[q].quantum := quantum_of(q);
    ctx[q].credits := 0;
    ctx[q].deficit := 0;
    ctx[q].active := false;
    ctx[q].list_valid := false;
    activation[q] := false;
    in_flight[q] := NONE;
    window[q] := SLOT_EMPTY;
    pending[q] := 0;
    held[q] := CMAX;
  end;
  for b : Bank do
    undefine append_chan[b];
    append_chan[b].count := 0;
    undefine credit_chan[b];
    credit_chan[b].count := 0;
    undefine visit_chan[b];
    visit_chan[b].count := 0;
    undefine advance_chan[b];
    advance_chan[b].count := 0;
  end;
  undefine grant_chan;
  grant_chan.count := 0;
  undefine link_buffer;
  link_buffer.count := 0;
  for l : ListId do
    list_valid[l] := false;
    undefine list_head[l];
    undefine list_tail[l];
    chasing[l] := false;
  end;
  append_list := 0;
  take_list := 0;
end;

-- back end and ingress manager

ruleset q : Queue; first : Entry; second : Entry do
  rule "completion"
    first != second & free[first] & free[second]
    & append_chan[bank_of(q)].count < 2 & link_room()
  ==>
  var m : Message;
  begin
    undefine m;
    m.queue := q;
    m.rank := pending[q];
    m.first := first;
    m.second := second;
    free[first] := false;
    free[second] := false;
    push(append_chan[bank_of(q)], m, 2);
    pending[q] := pending[q] + 1;
  end;
end;

-- transport engine

ruleset q : Queue do
  rule "credit return"
    held[q] > 0 & credit_chan[bank_of(q)].count < 1 & link_room()
  ==>
  var m : Message;
  begin
    undefine m;
    m.queue := q;
    push(credit_chan[bank_of(q)], m, 1);
    held[q] := held[q] - 1;
  end;
end;

-- context banks

ruleset b : Bank do
  -- the entry write is folded into this step. It lands one cycle after the
  -- loop, and the earliest grant reads the entry a cycle later.
  rule "bank append"
    append_chan[b].count > 0 & !links_to_bank(b)
  ==>
  var m : Message; q : Queue; index : Entry; reservation : Entry;
  begin
    m := append_chan[b].item[0];
    pop(append_chan[b]);
    q := m.queue;
    if free[m.first] | free[m.second] then
      error "append carries a free index";
    end;
    if ctx[q].list_valid then
      index := ctx[q].tail;
      reservation := m.first;
      free[m.second] := true;
    else
      index := m.first;
      reservation := m.second;
      ctx[q].list_valid := true;
      ctx[q].head := m.first;
    end;
    ctx[q].tail := reservation;

    if entry[index].state != ENTRY_IDLE then
      error "entry written twice";
    end;
    entry[index].state := ENTRY_WRITTEN;
    entry[index].queue := q;
    entry[index].rank := m.rank;
    entry[index].next := reservation;

    if !ctx[q].active & ctx[q].credits > 0 then
      activate(q);
    end;
  end;

  rule "bank credit"
    credit_chan[b].count > 0 & !links_to_bank(b)
  ==>
  var m : Message; q : Queue;
  begin
    m := credit_chan[b].item[0];
    pop(credit_chan[b]);
    q := m.queue;
    if ctx[q].credits = CMAX then
      error "credits saturate";
    end;
    ctx[q].credits := ctx[q].credits + 1;
    if !ctx[q].active & has_response(q) then
      activate(q);
    end;
  end;

  rule "bank link write"
    link_buffer.count > 0 & bank_of(link_buffer.item[0].queue) = b
  ==>
  var m : Message;
  begin
    m := link_buffer.item[0];
    pop(link_buffer);
    -- a link to a queue that has left is dropped, its next field is idle
    if ctx[m.queue].active then
      ctx[m.queue].next := m.successor;
    end;
    if in_flight[m.queue] = m.successor then
      in_flight[m.queue] := NONE;
    end;
  end;

  rule "bank visit"
    visit_chan[b].count > 0
  ==>
  var m : Message; g : Message; q : Queue; next : Link; outcome : Outcome;
  begin
    m := visit_chan[b].item[0];
    pop(visit_chan[b]);
    q := m.queue;
    if !ctx[q].active then
      error "visit of an inactive queue";
    end;
    if window[q] = SLOT_GRANTED then
      error "visit of a queue with a grant in flight";
    end;
    next := ctx[q].next;
    if has_response(q) & ctx[q].credits > 0 & ctx[q].deficit > 0 then
      outcome := GRANT;
      ctx[q].deficit := ctx[q].deficit - 1;
      ctx[q].credits := ctx[q].credits - 1;
      undefine g;
      g.queue := q;
      g.index := ctx[q].head;
      g.next := ctx[q].tail;
      g.more := responses(q) > 1;
      push(grant_chan, g, FCAP);
    elsif !has_response(q) | ctx[q].credits = 0 then
      outcome := LEAVE;
      ctx[q].active := false;
      ctx[q].deficit := 0;
      undefine ctx[q].next;
    else
      outcome := REQUEUE;
      ctx[q].deficit := ctx[q].quantum;
      ctx[q].next := NONE;
    end;
    if m.chase then
      take_chase_result(m.list, q, outcome, next);
    else
      take_visit_result(q, outcome);
    end;
  end;

  rule "bank head advance"
    advance_chan[b].count > 0 & !links_to_bank(b)
  ==>
  var m : Message; q : Queue;
  begin
    m := advance_chan[b].item[0];
    pop(advance_chan[b]);
    q := m.queue;
    if window[q] != SLOT_GRANTED then
      error "head advance with no grant in flight";
    end;
    if ctx[q].head != m.index then
      error "head advance for an entry not at the head";
    end;
    free[m.index] := true;
    undefine entry[m.index];
    entry[m.index].state := ENTRY_IDLE;
    if m.next = ctx[q].tail then
      free[m.next] := true;
      ctx[q].list_valid := false;
      undefine ctx[q].head;
      undefine ctx[q].tail;
    else
      ctx[q].head := m.next;
    end;
    window[q] := SLOT_READY;
  end;
end;

-- scheduler

ruleset q : Queue do
  rule "scheduler activation"
    activation[q]
  ==>
  begin
    activation[q] := false;
    append_to_list(q);
  end;
end;

rule "scheduler chase"
  list_valid[take_list] & !chasing[take_list] & window_use() < WIN
==>
var m : Message; q : Queue;
begin
  q := list_head[take_list];
  undefine m;
  m.queue := q;
  m.chase := true;
  m.list := take_list;
  push(visit_chan[bank_of(q)], m, FCAP);
  chasing[take_list] := true;
  take_list := 1 - take_list;
end;

ruleset q : Queue do
  rule "scheduler visit"
    window[q] = SLOT_READY & link_room()
  ==>
  var m : Message;
  begin
    undefine m;
    m.queue := q;
    m.chase := false;
    push(visit_chan[bank_of(q)], m, FCAP);
    window[q] := SLOT_VISITING;
  end;
end;

-- capsule builder

rule "capsule"
  grant_chan.count > 0
==>
var g : Message; a : Message; q : Queue; e : Entry;
begin
  g := grant_chan.item[0];
  pop(grant_chan);
  q := g.queue;
  e := g.index;
  if entry[e].state != ENTRY_WRITTEN then
    error "capsule reads an entry that holds no response";
  end;
  if entry[e].queue != q then
    error "capsule reads another queue's response";
  end;
  if entry[e].rank != 0 then
    error "responses of a queue sent out of order";
  end;
  if (entry[e].next != g.next) != g.more then
    error "more-pending bit wrong";
  end;
  entry[e].state := ENTRY_SENT;
  undefine entry[e].queue;
  undefine entry[e].rank;

  pending[q] := pending[q] - 1;
  held[q] := held[q] + 1;
  promote(q);

  undefine a;
  a.queue := q;
  a.index := e;
  a.next := entry[e].next;
  push(advance_chan[bank_of(q)], a, FCAP);
end;

invariant "every entry has exactly one owner"
  single_owners();

invariant "eligible queue is active"
  forall q : Queue do
    (ctx[q].credits > 0 & responses(q) > 0) -> ctx[q].active
  end;

invariant "active queue in exactly one place"
  forall q : Queue do
    places(q) = (ctx[q].active ? 1 : 0)
  end;

invariant "list tail has no successor"
  forall l : ListId do
    list_valid[l] -> queue_next(list_tail[l]) = NONE
  end;

invariant "two lists keep one order"
  untaken(take_list) - untaken(1 - take_list) = (append_list = take_list ? 0 : 1);

invariant "one grant in flight per queue"
  forall q : Queue do
    grants_of(q) = (window[q] = SLOT_GRANTED ? 1 : 0)
  end;

invariant "credits conserved"
  forall q : Queue do credits_held(q) = CMAX end;

invariant "deficit within quantum"
  forall q : Queue do
    ctx[q].deficit <= ctx[q].quantum & (!ctx[q].active -> ctx[q].deficit = 0)
  end;

liveness "every queue drains"
  forall q : Queue do pending[q] = 0 end;
