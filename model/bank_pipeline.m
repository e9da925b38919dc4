const
  NQ : 3;
  NB : 2;
  NE : 6;
  RMAX : 2;
  CMAX : 2;
  QMAX : 2;
  WIN : 2;
  LINKS : 2;
  GRANTS : 2;
  ADVANCES : 2;
  NONE : NQ;

type
  Queue : 0..NQ-1;
  Link : 0..NQ;
  Bank : 0..NB-1;
  ListId : 0..1;
  Credit : 0..CMAX;
  Deficit : 0..QMAX;
  Count : 0..NE;
  Responses : 0..RMAX+1;

  SlotState : enum { SLOT_EMPTY, SLOT_READY, SLOT_VISITING, SLOT_GRANTED };
  OpKind : enum { OP_NONE, OP_VISIT, OP_LINK, OP_ADVANCE, OP_APPEND, OP_CREDIT };
  Outcome : enum { GRANT, LEAVE, REQUEUE };

  -- context row. The response list is reduced to its length, and a queue
  -- with k responses holds k + 1 entries.
  Word : record
    credits : Credit;
    deficit : Deficit;
    active : boolean;
    next : Link;
    responses : Responses;
  end;

  Op : record
    kind : OpKind;
    queue : Queue;
    chase : boolean;
    list : ListId;
    successor : Queue;
  end;

  -- entry 0 is the oldest and drains first
  WriteBack : record
    count : 0..2;
    queue : array [0..1] of Queue;
    word : array [0..1] of Word;
  end;

  BankState : record
    loop : Op;
    buffer : WriteBack;
    advance_count : 0..ADVANCES;
    advance : array [0..ADVANCES-1] of Queue;
  end;

  LinkWrite : record
    queue : Queue;
    successor : Queue;
  end;

  Event : record
    kind : OpKind;
    queue : Queue;
    chase : boolean;
    list : ListId;
    outcome : Outcome;
    next : Link;
    successor : Queue;
  end;

  Requests : record
    chase : Op;
    visit : array [Bank] of Link;
    room : 0..LINKS;
  end;

  State : record
    -- context banks
    ram : array [Queue] of Word;
    bank : array [Bank] of BankState;

    -- free map, ingress and credit intake
    free : Count;
    append : Op;
    credit : Op;

    -- scheduler
    activation : array [Queue] of boolean;
    list_valid : array [ListId] of boolean;
    list_head : array [ListId] of Queue;
    list_tail : array [ListId] of Queue;
    append_list : ListId;
    take_list : ListId;
    window : array [Queue] of SlotState;
    in_flight : array [Queue] of Link;
    link_count : 0..LINKS;
    link : array [0..LINKS-1] of LinkWrite;

    -- capsule builder
    grant_count : 0..GRANTS;
    grant : array [0..GRANTS-1] of Queue;

    -- transport engine and back end
    held : array [Queue] of Credit;
    pending : array [Queue] of 0..RMAX;
  end;

var
  s : State;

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

-- forwarding: a pending write-back wins over the macro

function word_of(st : State; q : Queue) : Word;
var b : Bank;
begin
  b := bank_of(q);
  for i := 0 to 1 do
    if i < st.bank[b].buffer.count then
      if st.bank[b].buffer.queue[i] = q then return st.bank[b].buffer.word[i]; end;
    end;
  end;
  return st.ram[q];
end;

procedure write_back(var st : State; q : Queue; w : Word);
var b : Bank; done : boolean;
begin
  b := bank_of(q);
  done := false;
  for i := 0 to 1 do
    if !done & i < st.bank[b].buffer.count then
      if st.bank[b].buffer.queue[i] = q then
        st.bank[b].buffer.word[i] := w;
        done := true;
      end;
    end;
  end;
  if !done then
    if st.bank[b].buffer.count = 2 then
      error "write-back buffer overflow";
    end;
    st.bank[b].buffer.queue[st.bank[b].buffer.count] := q;
    st.bank[b].buffer.word[st.bank[b].buffer.count] := w;
    st.bank[b].buffer.count := st.bank[b].buffer.count + 1;
  end;
  -- the macro row is dead while a write-back is pending
  undefine st.ram[q];
end;

procedure drain(var st : State; b : Bank);
begin
  st.ram[st.bank[b].buffer.queue[0]] := st.bank[b].buffer.word[0];
  if st.bank[b].buffer.count = 2 then
    st.bank[b].buffer.queue[0] := st.bank[b].buffer.queue[1];
    st.bank[b].buffer.word[0] := st.bank[b].buffer.word[1];
  end;
  st.bank[b].buffer.count := st.bank[b].buffer.count - 1;
  undefine st.bank[b].buffer.queue[st.bank[b].buffer.count];
  undefine st.bank[b].buffer.word[st.bank[b].buffer.count];
end;

-- entries and responses

function entries_of(w : Word) : 0..RMAX+2;
begin
  if w.responses = 0 then return 0; end;
  return w.responses + 1;
end;

function appends_of(q : Queue) : 0..2;
var n : 0..2;
begin
  n := 0;
  if s.append.kind = OP_APPEND & s.append.queue = q then n := n + 1; end;
  if s.bank[bank_of(q)].loop.kind = OP_APPEND & s.bank[bank_of(q)].loop.queue = q then
    n := n + 1;
  end;
  return n;
end;

function advances_of(q : Queue) : 0..ADVANCES+1;
var n : 0..ADVANCES+1; b : Bank;
begin
  b := bank_of(q);
  n := 0;
  for i := 0 to ADVANCES - 1 do
    if i < s.bank[b].advance_count then
      if s.bank[b].advance[i] = q then n := n + 1; end;
    end;
  end;
  if s.bank[b].loop.kind = OP_ADVANCE & s.bank[b].loop.queue = q then
    n := n + 1;
  end;
  return n;
end;

function grants_of(q : Queue) : 0..GRANTS;
var n : 0..GRANTS;
begin
  n := 0;
  for i := 0 to GRANTS - 1 do
    if i < s.grant_count then
      if s.grant[i] = q then n := n + 1; end;
    end;
  end;
  return n;
end;

function entries_conserved() : boolean;
var n : 0..4*NE;
begin
  n := s.free;
  for q : Queue do
    n := n + entries_of(word_of(s, q)) + 2 * appends_of(q);
  end;
  return n = NE;
end;

function responses_conserved(q : Queue) : boolean;
var w : Word;
begin
  w := word_of(s, q);
  return s.pending[q] + advances_of(q) = w.responses + appends_of(q);
end;

-- active lists

function queue_next(q : Queue) : Link;
var w : Word;
begin
  if s.in_flight[q] != NONE then return s.in_flight[q]; end;
  w := word_of(s, q);
  return w.next;
end;

function list_length(l : ListId) : 0..NQ;
var x : Queue; n : 0..NQ;
begin
  if !s.list_valid[l] then return 0; end;
  x := s.list_head[l];
  n := 1;
  while x != s.list_tail[l] do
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
  if !s.list_valid[l] then return 0; end;
  x := s.list_head[l];
  n := 0;
  while true do
    if x = q then n := n + 1; end;
    if x = s.list_tail[l] then return n; end;
    if queue_next(x) = NONE then
      error "active list ends before its tail";
    end;
    x := queue_next(x);
  end;
end;

function links_to_bank(b : Bank) : boolean;
begin
  for i := 0 to LINKS - 1 do
    if i < s.link_count then
      if bank_of(s.link[i].queue) = b then return true; end;
    end;
  end;
  return false;
end;

function chase_in_flight(l : ListId) : boolean;
begin
  for b : Bank do
    if s.bank[b].loop.kind = OP_VISIT & s.bank[b].loop.chase then
      if s.bank[b].loop.list = l then return true; end;
    end;
  end;
  return false;
end;

function untaken(l : ListId) : 0..NQ;
begin
  if chase_in_flight(l) then return list_length(l) - 1; end;
  return list_length(l);
end;

function window_use() : 0..WIN+2;
var n : 0..WIN+2;
begin
  n := 0;
  for q : Queue do
    if s.window[q] != SLOT_EMPTY then n := n + 1; end;
  end;
  for l : ListId do
    if chase_in_flight(l) then n := n + 1; end;
  end;
  return n;
end;

function eligible_active(q : Queue) : boolean;
var w : Word;
begin
  w := word_of(s, q);
  return (w.credits > 0 & w.responses > advances_of(q)) -> w.active;
end;

function placed_once(q : Queue) : boolean;
var w : Word; n : 0..8;
begin
  w := word_of(s, q);
  n := on_list(0, q) + on_list(1, q);
  if s.activation[q] then n := n + 1; end;
  if s.window[q] != SLOT_EMPTY then n := n + 1; end;
  return n = (w.active ? 1 : 0);
end;

function one_grant(q : Queue) : boolean;
begin
  return grants_of(q) + advances_of(q) = (s.window[q] = SLOT_GRANTED ? 1 : 0);
end;

function credits_conserved(q : Queue) : boolean;
var w : Word; n : 0..16;
begin
  w := word_of(s, q);
  n := w.credits + s.held[q] + grants_of(q);
  if s.credit.kind = OP_CREDIT & s.credit.queue = q then n := n + 1; end;
  if s.bank[bank_of(q)].loop.kind = OP_CREDIT & s.bank[bank_of(q)].loop.queue = q then
    n := n + 1;
  end;
  return n = CMAX;
end;

function deficit_ok(q : Queue) : boolean;
var w : Word;
begin
  w := word_of(s, q);
  return w.deficit <= quantum_of(q) & (!w.active -> w.deficit = 0);
end;

-- every operation that can still end in a list append holds a place in
-- the link buffer, so that an activation never waits
function link_reserve() : 0..16;
var n : 0..16;
begin
  n := s.link_count;
  if s.append.kind != OP_NONE then n := n + 1; end;
  if s.credit.kind != OP_NONE then n := n + 1; end;
  for q : Queue do
    if s.activation[q] then n := n + 1; end;
  end;
  for b : Bank do
    switch s.bank[b].loop.kind
    case OP_APPEND, OP_CREDIT:
      n := n + 1;
    case OP_VISIT:
      if !s.bank[b].loop.chase then n := n + 1; end;
    else
    end;
  end;
  return n;
end;

-- scheduler requests, decided from the registers at the start of a cycle.
-- A chase goes first, then the lowest ready queue of each bank.
function requests() : Requests;
var p : Requests; reserve : 0..16; l : ListId;
begin
  undefine p;
  p.chase.kind := OP_NONE;
  l := s.take_list;
  if s.list_valid[l] & !chase_in_flight(l) & window_use() < WIN then
    p.chase.kind := OP_VISIT;
    p.chase.queue := s.list_head[l];
    p.chase.chase := true;
    p.chase.list := l;
  end;

  reserve := link_reserve();
  for b : Bank do
    p.visit[b] := NONE;
    if s.bank[b].buffer.count < 2
       & !(p.chase.kind = OP_VISIT & bank_of(p.chase.queue) = b) then
      for q : Queue do
        if p.visit[b] = NONE & bank_of(q) = b & s.window[q] = SLOT_READY
           & reserve < LINKS then
          p.visit[b] := q;
          reserve := reserve + 1;
        end;
      end;
    end;
  end;
  if reserve > LINKS then
    error "link buffer overbooked";
  end;
  p.room := LINKS - reserve;
  return p;
end;

procedure push_link(var st : State; t : Queue; q : Queue);
begin
  if st.link_count = LINKS then
    error "link buffer full at an append";
  end;
  st.link[st.link_count].queue := t;
  st.link[st.link_count].successor := q;
  st.link_count := st.link_count + 1;
end;

procedure append_to_list(var st : State; q : Queue);
var l : ListId; t : Queue;
begin
  l := st.append_list;
  if st.list_valid[l] then
    t := st.list_tail[l];
    if st.in_flight[t] != NONE then
      error "tail already has a link in flight";
    end;
    push_link(st, t, q);
    st.in_flight[t] := q;
    st.list_tail[l] := q;
  else
    st.list_valid[l] := true;
    st.list_head[l] := q;
    st.list_tail[l] := q;
  end;
  st.append_list := 1 - l;
end;

procedure activate(var w : Word; var n : State; q : Queue);
begin
  if n.activation[q] then
    error "second activation of a queue";
  end;
  w.active := true;
  w.deficit := quantum_of(q);
  w.next := NONE;
  n.activation[q] := true;
end;

-- the read-modify-write loop of bank b, on the op read last cycle
procedure run_loop(var n : State; b : Bank; var ev : Event);
var op : Op; q : Queue; w : Word;
begin
  op := s.bank[b].loop;
  undefine ev;
  ev.kind := op.kind;
  if op.kind = OP_NONE then return; end;
  q := op.queue;
  ev.queue := q;
  w := word_of(s, q);

  switch op.kind
  case OP_VISIT:
    if !w.active then
      error "visit of an inactive queue";
    end;
    if s.window[q] = SLOT_GRANTED then
      error "visit of a queue with a grant in flight";
    end;
    ev.chase := op.chase;
    if op.chase then
      ev.list := op.list;
    end;
    ev.next := w.next;
    if w.responses > 0 & w.credits > 0 & w.deficit > 0 then
      ev.outcome := GRANT;
      w.deficit := w.deficit - 1;
      w.credits := w.credits - 1;
      if n.grant_count = GRANTS then
        error "capsule builder queue overflow";
      end;
      n.grant[n.grant_count] := q;
      n.grant_count := n.grant_count + 1;
    elsif w.responses = 0 | w.credits = 0 then
      ev.outcome := LEAVE;
      w.active := false;
      w.deficit := 0;
      undefine w.next;
    else
      ev.outcome := REQUEUE;
      w.deficit := quantum_of(q);
      w.next := NONE;
    end;

  case OP_LINK:
    ev.successor := op.successor;
    -- a link to a queue that has left is dropped, its next field is idle
    if w.active then
      w.next := op.successor;
    end;

  case OP_ADVANCE:
    if s.window[q] != SLOT_GRANTED then
      error "head advance with no grant in flight";
    end;
    if w.responses = 0 then
      error "head advance on an empty list";
    end;
    w.responses := w.responses - 1;
    -- the last pop frees the reservation as well
    if w.responses = 0 then
      n.free := n.free + 2;
    else
      n.free := n.free + 1;
    end;

  case OP_APPEND:
    -- a queue with a reservation gives back one of the two indices
    if w.responses > 0 then
      n.free := n.free + 1;
    end;
    w.responses := w.responses + 1;
    if !w.active & w.credits > 0 then
      activate(w, n, q);
    end;

  case OP_CREDIT:
    if w.credits = CMAX then
      error "credits saturate";
    end;
    w.credits := w.credits + 1;
    if !w.active & w.responses > 0 then
      activate(w, n, q);
    end;
  end;

  write_back(n, q, w);
end;

startstate
begin
  undefine s;
  for q : Queue do
    s.ram[q].credits := 0;
    s.ram[q].deficit := 0;
    s.ram[q].active := false;
    s.ram[q].responses := 0;
    s.activation[q] := false;
    s.window[q] := SLOT_EMPTY;
    s.in_flight[q] := NONE;
    s.held[q] := CMAX;
    s.pending[q] := 0;
  end;
  for b : Bank do
    s.bank[b].loop.kind := OP_NONE;
    s.bank[b].buffer.count := 0;
    s.bank[b].advance_count := 0;
  end;
  s.free := NE;
  s.append.kind := OP_NONE;
  s.credit.kind := OP_NONE;
  for l : ListId do
    s.list_valid[l] := false;
  end;
  s.append_list := 0;
  s.take_list := 0;
  s.link_count := 0;
  s.grant_count := 0;
end;

function intake_ok(cpl : Link; crd : Link) : boolean;
var claims : 0..2; p : Requests;
begin
  claims := 0;
  if cpl != NONE then
    if s.append.kind != OP_NONE | s.free < 2 | s.pending[cpl] = RMAX then
      return false;
    end;
    claims := claims + 1;
  end;
  if crd != NONE then
    if s.credit.kind != OP_NONE | s.held[crd] = 0 then return false; end;
    claims := claims + 1;
  end;
  if claims = 0 then return true; end;
  p := requests();
  return claims <= p.room;
end;

-- one rule is one core clock cycle. cpl and crd name the queue whose
-- completion and credit return are accepted in it, NONE for neither.
ruleset cpl : Link; crd : Link do
  rule "cycle"
    intake_ok(cpl, crd)
  ==>
  var
    n : State;
    p : Requests;
    op : Op;
    ev : array [Bank] of Event;
    q : Queue;
    successor : Link;
  begin
    n := s;
    p := requests();

    -- ports: full write-back buffer, scheduler read, link write, head
    -- advance, append, credit return, idle write-back. A bank takes no head
    -- advance, append or credit return while a link write for it waits,
    -- even behind a link write for another bank.
    for b : Bank do
      undefine op;
      op.kind := OP_NONE;
      if s.bank[b].buffer.count = 2 then
        drain(n, b);
      elsif p.chase.kind = OP_VISIT & bank_of(p.chase.queue) = b then
        op := p.chase;
        n.take_list := 1 - s.take_list;
      elsif p.visit[b] != NONE then
        op.kind := OP_VISIT;
        op.queue := p.visit[b];
        op.chase := false;
        n.window[p.visit[b]] := SLOT_VISITING;
      elsif s.link_count > 0 & bank_of(s.link[0].queue) = b then
        op.kind := OP_LINK;
        op.queue := s.link[0].queue;
        op.successor := s.link[0].successor;
        if s.link_count = 2 then
          n.link[0] := s.link[1];
        end;
        n.link_count := s.link_count - 1;
        undefine n.link[n.link_count];
      elsif s.bank[b].advance_count > 0 & !links_to_bank(b) then
        op.kind := OP_ADVANCE;
        op.queue := s.bank[b].advance[0];
        if s.bank[b].advance_count = 2 then
          n.bank[b].advance[0] := s.bank[b].advance[1];
        end;
        n.bank[b].advance_count := s.bank[b].advance_count - 1;
        undefine n.bank[b].advance[n.bank[b].advance_count];
      elsif s.append.kind = OP_APPEND & bank_of(s.append.queue) = b
            & !links_to_bank(b) then
        op := s.append;
        undefine n.append;
        n.append.kind := OP_NONE;
      elsif s.credit.kind = OP_CREDIT & bank_of(s.credit.queue) = b
            & !links_to_bank(b) then
        op := s.credit;
        undefine n.credit;
        n.credit.kind := OP_NONE;
      elsif s.bank[b].buffer.count > 0 then
        drain(n, b);
      end;
      n.bank[b].loop := op;
    end;

    -- capsule builder: descriptor out, head advance back to the bank
    if s.grant_count > 0 then
      q := s.grant[0];
      n.held[q] := n.held[q] + 1;
      n.pending[q] := n.pending[q] - 1;
      if n.bank[bank_of(q)].advance_count = ADVANCES then
        error "head advance queue overflow";
      end;
      n.bank[bank_of(q)].advance[n.bank[bank_of(q)].advance_count] := q;
      n.bank[bank_of(q)].advance_count := n.bank[bank_of(q)].advance_count + 1;
      if s.grant_count = 2 then
        n.grant[0] := s.grant[1];
      end;
      n.grant_count := s.grant_count - 1;
      undefine n.grant[n.grant_count];
    end;

    -- bank loops
    for b : Bank do
      run_loop(n, b, ev[b]);
    end;

    -- scheduler: appends from last cycle's activations and this cycle's requeues
    for x : Queue do
      if s.activation[x] then
        n.activation[x] := false;
        append_to_list(n, x);
      end;
    end;
    for b : Bank do
      if ev[b].kind = OP_VISIT & !ev[b].chase & ev[b].outcome = REQUEUE then
        append_to_list(n, ev[b].queue);
      end;
    end;

    -- scheduler: chase results. The next head is taken from the link table
    -- after this cycle's appends, so that a link written in the same cycle
    -- as the read returns is not lost.
    for b : Bank do
      if ev[b].kind = OP_VISIT & ev[b].chase then
        successor := ev[b].next;
        if n.in_flight[ev[b].queue] != NONE then
          successor := n.in_flight[ev[b].queue];
        end;
        if successor = NONE then
          if n.list_tail[ev[b].list] != ev[b].queue then
            error "chase found no successor while the list holds another queue";
          end;
          n.list_valid[ev[b].list] := false;
          undefine n.list_head[ev[b].list];
          undefine n.list_tail[ev[b].list];
        else
          n.list_head[ev[b].list] := successor;
        end;
        switch ev[b].outcome
        case GRANT:
          if s.window[ev[b].queue] != SLOT_EMPTY then
            error "queue taken into the window twice";
          end;
          n.window[ev[b].queue] := SLOT_GRANTED;
        case LEAVE:
        case REQUEUE:
          error "requeue at a chase";
        end;
      end;
    end;

    -- scheduler: window visits, head advances and landed links
    for b : Bank do
      switch ev[b].kind
      case OP_VISIT:
        if !ev[b].chase then
          if ev[b].outcome = GRANT then
            n.window[ev[b].queue] := SLOT_GRANTED;
          else
            n.window[ev[b].queue] := SLOT_EMPTY;
          end;
        end;
      case OP_ADVANCE:
        n.window[ev[b].queue] := SLOT_READY;
      case OP_LINK:
        if n.in_flight[ev[b].queue] = ev[b].successor then
          n.in_flight[ev[b].queue] := NONE;
        end;
      else
      end;
    end;

    -- intake, each completion takes two free indices
    if cpl != NONE then
      undefine op;
      op.kind := OP_APPEND;
      op.queue := cpl;
      n.append := op;
      n.free := n.free - 2;
      n.pending[cpl] := n.pending[cpl] + 1;
    end;
    if crd != NONE then
      undefine op;
      op.kind := OP_CREDIT;
      op.queue := crd;
      n.credit := op;
      n.held[crd] := n.held[crd] - 1;
    end;

    s := n;
  end;
end;

invariant "every entry is free or held once"
  entries_conserved();

invariant "no response lost or sent twice"
  forall q : Queue do responses_conserved(q) end;

invariant "eligible queue is active"
  forall q : Queue do eligible_active(q) end;

invariant "active queue in exactly one place"
  forall q : Queue do placed_once(q) end;

invariant "list tail has no successor"
  forall l : ListId do
    s.list_valid[l] -> queue_next(s.list_tail[l]) = NONE
  end;

invariant "two lists keep one order"
  untaken(s.take_list) - untaken(1 - s.take_list)
  = (s.append_list = s.take_list ? 0 : 1);

invariant "one grant in flight per queue"
  forall q : Queue do one_grant(q) end;

invariant "credits conserved"
  forall q : Queue do credits_conserved(q) end;

invariant "deficit within quantum"
  forall q : Queue do deficit_ok(q) end;

liveness "every queue drains"
  forall q : Queue do s.pending[q] = 0 end;
