-- Load path messages

const
  ENGINES : 2;
  TAGS : 2;
  BANKS : 2;
  ROWS : 2;
  WORDS : 4;
  KINDS : 4;
  DEPTH : 2;
  FIFO_DEPTH : 2;
  HOLD : 2;
  WAIT_LIMIT : 7;
  STALL_LIMIT : 7;
  FAULT : 0;

-- Faults of the failing runs, 0 for none:
-- 1 no merge credit hold, 2 late entry ahead of the due one, 3 straddle complete on one half,
-- 4 queued loads served without a row compare, 5 one credit per bank and cycle,
-- 6 extra engine credit at issue, 7 bank 1 never serves its queue, 8 served load left queued

type
  engine_t : 0..ENGINES-1;
  tag_t : 0..TAGS-1;
  bank_t : 0..BANKS-1;
  row_t : 0..ROWS-1;
  word_t : 0..WORDS;
  kind_t : 1..KINDS;
  action_t : 0..KINDS;
  write_t : 0..ROWS;
  slot_t : 0..DEPTH-1;
  count_t : 0..DEPTH;
  fifo_count_t : 0..FIFO_DEPTH;
  cycle_t : 0..7;
  position_t : enum { Low, High };
  state_t : enum { Idle, Open, Complete };

  link_t : record
    credits : fifo_count_t;
    busy : array [tag_t] of boolean;
    kind : array [tag_t] of kind_t;
  end;

  fifo_t : record
    count : fifo_count_t;
    tag : array [0..FIFO_DEPTH-1] of tag_t;
  end;

  slot_tag_t : record
    valid : boolean;
    tag : tag_t;
  end;

  entry_t : record
    row : row_t;
    member : array [engine_t] of boolean;
    tag : array [engine_t] of tag_t;
  end;

  queue_t : record
    count : count_t;
    entry : array [slot_t] of entry_t;
  end;

  half_t : record
    valid : boolean;
    tag : tag_t;
    row : row_t;
  end;

  result_t : record
    state : state_t;
    data : array [position_t] of word_t;
    conflict : boolean;
    waited : 0..WAIT_LIMIT;
  end;

  actions_t : array [engine_t] of action_t;
  claims_t : array [row_t] of boolean;

var
  cycle : cycle_t;
  wrote : boolean;
  engine : array [engine_t] of link_t;
  fifo : array [engine_t] of fifo_t;
  owed : array [engine_t] of fifo_count_t;
  issue : array [engine_t] of slot_tag_t;
  credit : array [bank_t] of count_t;
  credit_return : array [bank_t] of count_t;
  queue : array [bank_t] of queue_t;
  returned : array [bank_t] of array [engine_t] of half_t;
  due : array [engine_t] of slot_tag_t;
  result : array [engine_t] of array [tag_t] of result_t;
  stalled : 0..STALL_LIMIT;

-- Load kinds: words 0, 1 and 2, and a straddle from word 3 to word 0 across the ring end
function first_word(k : kind_t) : word_t;
begin
  return (k - 1) % WORDS;
end;

function straddle(k : kind_t) : boolean;
begin
  return k = 4;
end;

function touches(k : kind_t; b : bank_t) : boolean;
begin
  return straddle(k) | first_word(k) % BANKS = b;
end;

function position(k : kind_t; b : bank_t) : position_t;
begin
  if first_word(k) % BANKS = b then
    return Low;
  end;
  return High;
end;

function word_in(k : kind_t; b : bank_t) : word_t;
begin
  if first_word(k) % BANKS = b then
    return first_word(k);
  end;
  return (first_word(k) + 1) % WORDS;
end;

function row_in(k : kind_t; b : bank_t) : row_t;
begin
  return word_in(k, b) / BANKS;
end;

-- A word's value is its address. A write only reaches a free slot, so no load in
-- flight can see one, and the data is right when each half comes from its own word.
function expected(k : kind_t; p : position_t) : word_t;
begin
  if p = Low then
    return first_word(k);
  elsif straddle(k) then
    return (first_word(k) + 1) % WORDS;
  end;
  return WORDS;
end;

function halves(k : kind_t) : 1..2;
begin
  if straddle(k) & FAULT != 3 then
    return 2;
  end;
  return 1;
end;

function kind_of(e : engine_t; t : tag_t) : kind_t;
begin
  return engine[e].kind[t];
end;

function free_tag(e : engine_t) : tag_t;
begin
  for t : tag_t do
    if !engine[e].busy[t] then
      return t;
    end;
  end;
  error "no free tag";
end;

function has_free_tag(e : engine_t) : boolean;
begin
  return exists t : tag_t do !engine[e].busy[t] end;
end;

-- Ring slot of a row is free when no load of any engine uses it
function slot_free(r : row_t; a : actions_t) : boolean;
begin
  for e : engine_t do
    if a[e] != 0 then
      for b : bank_t do
        if touches(a[e], b) & row_in(a[e], b) = r then
          return false;
        end;
      end;
    end;
    for t : tag_t do
      if engine[e].busy[t] then
        for b : bank_t do
          if touches(kind_of(e, t), b) & row_in(kind_of(e, t), b) = r then
            return false;
          end;
        end;
      end;
    end;
  end;
  return true;
end;

function late(e : engine_t; t : tag_t) : boolean;
begin
  return result[e][t].state = Complete & !(due[e].valid & due[e].tag = t);
end;

function guard(a0 : action_t; a1 : action_t; w : write_t) : boolean;
var
  a : actions_t;
begin
  if ENGINES = 1 & a1 != 0 then
    return false;
  end;
  for e : engine_t do
    if e = 0 then
      a[e] := a0;
    else
      a[e] := a1;
    end;
    if a[e] != 0 & (engine[e].credits = 0 | !has_free_tag(e)) then
      return false;
    end;
  end;
  if w != 0 then
    return !wrote & slot_free(w - 1, a);
  end;
  return true;
end;

procedure clear_result(var r : result_t);
begin
  r.state := Idle;
  undefine r.data;
  undefine r.conflict;
  undefine r.waited;
end;

procedure clear_half(var h : half_t);
begin
  h.valid := false;
  undefine h.tag;
  undefine h.row;
end;

procedure clear_slot_tag(var s : slot_tag_t);
begin
  s.valid := false;
  undefine s.tag;
end;

-- Response to the engine: the tag must be in flight and the data must match
procedure respond(e : engine_t; t : tag_t);
var
  k : kind_t;
begin
  if !engine[e].busy[t] then
    error "response for a tag that is not in flight";
  end;
  k := kind_of(e, t);
  for p : position_t do
    if result[e][t].data[p] != expected(k, p) then
      error "response data differs from the memory at issue";
    end;
  end;
  engine[e].busy[t] := false;
  undefine engine[e].kind[t];
  clear_result(result[e][t]);
end;

-- Merge: take slice halves, complete entries, return the due one first
procedure merge(e : engine_t);
var
  was_complete : array [tag_t] of boolean;
  pick : tag_t;
  waiting : boolean;
  t : tag_t;
  k : kind_t;
  p : position_t;
  sent : boolean;
begin
  for x : tag_t do
    was_complete[x] := late(e, x);
  end;

  for b : bank_t do
    if returned[b][e].valid then
      t := returned[b][e].tag;
      if result[e][t].state != Open then
        error "slice half for a result entry that is not open";
      end;
      k := kind_of(e, t);
      p := position(k, b);
      if result[e][t].data[p] != WORDS then
        error "second slice half for one position";
      end;
      result[e][t].data[p] := returned[b][e].row * BANKS + b;
      if forall q : position_t do expected(k, q) = WORDS | result[e][t].data[q] != WORDS end
         | halves(k) = 1 then
        result[e][t].state := Complete;
        result[e][t].waited := 0;
      end;
    end;
  end;

  -- pick a late entry, scanning from a pointer that turns every cycle
  waiting := false;
  for i := 0 to TAGS - 1 do
    if !waiting & was_complete[(cycle + i) % TAGS] then
      waiting := true;
      pick := (cycle + i) % TAGS;
    end;
  end;

  sent := false;
  if FAULT = 2 & waiting then
    respond(e, pick);
    sent := true;
  end;
  if !sent & due[e].valid then
    if result[e][due[e].tag].state = Complete then
      respond(e, due[e].tag);
      sent := true;
    end;
  end;
  if !sent & waiting then
    respond(e, pick);
  end;
  if due[e].valid then
    if result[e][due[e].tag].state != Idle & !result[e][due[e].tag].conflict then
      error "conflict-free load not returned in its due cycle";
    end;
  end;

  for x : tag_t do
    if was_complete[x] & result[e][x].state = Complete then
      if result[e][x].waited + 1 >= WAIT_LIMIT then
        error "complete result entry not returned within WAIT_LIMIT cycles";
      end;
      result[e][x].waited := result[e][x].waited + 1;
    end;
  end;
end;

function merge_hold(e : engine_t) : boolean;
begin
  if FAULT = 1 then
    return false;
  end;
  return exists t : tag_t do result[e][t].state = Complete & result[e][t].waited >= HOLD end;
end;

function new_in(e : engine_t; b : bank_t) : boolean;
begin
  return issue[e].valid & touches(kind_of(e, issue[e].tag), b);
end;

function new_row(e : engine_t; b : bank_t) : row_t;
begin
  return row_in(kind_of(e, issue[e].tag), b);
end;

-- One bank per slice in this model, so each bank is bank 0 of its slice
function eligible(e : engine_t; b : bank_t) : boolean;
begin
  return !new_in(e, b) & (cycle / 2 + e) % 4 = 0 & (FAULT != 7 | b = 0);
end;

procedure send_half(b : bank_t; e : engine_t; t : tag_t; r : row_t);
begin
  if returned[b][e].valid then
    error "second load half for one engine return lane";
  end;
  returned[b][e].valid := true;
  returned[b][e].tag := t;
  returned[b][e].row := r;
end;

procedure enqueue(b : bank_t; r : row_t);
var
  n : count_t;
begin
  if queue[b].count = DEPTH then
    error "replay queue overflow";
  end;
  n := queue[b].count;
  queue[b].entry[n].row := r;
  for e : engine_t do
    if new_in(e, b) & new_row(e, b) = r then
      queue[b].entry[n].member[e] := true;
      queue[b].entry[n].tag[e] := issue[e].tag;
      result[e][issue[e].tag].conflict := true;
    else
      queue[b].entry[n].member[e] := false;
      undefine queue[b].entry[n].tag[e];
    end;
  end;
  queue[b].count := n + 1;
end;

function has_new(b : bank_t; r : row_t) : boolean;
begin
  return exists e : engine_t do new_in(e, b) & new_row(e, b) = r end;
end;

-- Serve eligible queued loads of one row, one per engine (its oldest)
procedure serve_queued(b : bank_t; r : row_t);
var
  done : boolean;
begin
  for e : engine_t do
    if eligible(e, b) then
      done := false;
      for i : slot_t do
        if !done & i < queue[b].count then
          if (queue[b].entry[i].row = r | FAULT = 4) & queue[b].entry[i].member[e] then
            send_half(b, e, queue[b].entry[i].tag[e], r);
            if FAULT != 8 then
              queue[b].entry[i].member[e] := false;
              undefine queue[b].entry[i].tag[e];
            end;
            done := true;
          end;
        end;
      end;
    end;
  end;
end;

function compact(b : bank_t) : count_t;
var
  kept : count_t;
  freed : count_t;
  old : queue_t;
begin
  old := queue[b];
  kept := 0;
  freed := 0;
  for i : slot_t do
    if i < old.count then
      if exists e : engine_t do old.entry[i].member[e] end then
        queue[b].entry[kept] := old.entry[i];
        kept := kept + 1;
      else
        freed := freed + 1;
      end;
    end;
  end;
  for i : slot_t do
    if i >= kept then
      undefine queue[b].entry[i];
    end;
  end;
  queue[b].count := kept;
  return freed;
end;

-- Bank in S1: an ingress write wins, then new groups, then queued entries
function arbitrate(b : bank_t; w : write_t) : 0..DEPTH+1;
var
  win : row_t;
  found : boolean;
  fresh : boolean;
  e : engine_t;
  back : 0..DEPTH+1;
begin
  if w != 0 then
    for r : row_t do
      if has_new(b, r) then
        enqueue(b, r);
      end;
    end;
    return 0;
  end;

  found := false;
  for i := 0 to ENGINES - 1 do
    e := (cycle + i) % ENGINES;
    if !found & new_in(e, b) then
      found := true;
      win := new_row(e, b);
    end;
  end;
  fresh := found;

  for i : slot_t do
    if !found & i < queue[b].count then
      if exists x : engine_t do queue[b].entry[i].member[x] & eligible(x, b) end then
        found := true;
        win := queue[b].entry[i].row;
      end;
    end;
  end;
  if !found then
    return 0;
  end;

  back := 0;
  if fresh then
    for x : engine_t do
      if new_in(x, b) & new_row(x, b) = win then
        send_half(b, x, issue[x].tag, win);
      end;
    end;
    back := 1;
  end;
  serve_queued(b, win);
  back := back + compact(b);
  if fresh then
    for r : row_t do
      if r != win & has_new(b, r) then
        enqueue(b, r);
      end;
    end;
  end;
  return back;
end;

-- A load joins a group already claimed this cycle in its bank and row
function joins(claimed : claims_t; r : row_t) : boolean;
begin
  if FAULT = 5 then
    return exists x : row_t do claimed[x] end;
  end;
  return claimed[r];
end;

function groups(b : bank_t) : 0..ENGINES;
var
  n : 0..ENGINES;
begin
  n := 0;
  for r : row_t do
    if has_new(b, r) then
      n := n + 1;
    end;
  end;
  return n;
end;

-- Every half of a load in flight is in exactly one place
function half_places(e : engine_t; t : tag_t; b : bank_t) : 0..DEPTH+3;
var
  n : 0..DEPTH+3;
begin
  n := 0;
  if issue[e].valid & issue[e].tag = t & touches(kind_of(e, t), b) then
    n := n + 1;
  end;
  for i : slot_t do
    if i < queue[b].count & queue[b].entry[i].member[e] & queue[b].entry[i].tag[e] = t then
      n := n + 1;
    end;
  end;
  if returned[b][e].valid & returned[b][e].tag = t then
    n := n + 1;
  end;
  if result[e][t].state != Idle & result[e][t].data[position(kind_of(e, t), b)] != WORDS then
    n := n + 1;
  end;
  return n;
end;

function in_fifo(e : engine_t; t : tag_t) : 0..FIFO_DEPTH;
var
  n : 0..FIFO_DEPTH;
begin
  n := 0;
  for i := 0 to FIFO_DEPTH - 1 do
    if i < fifo[e].count & fifo[e].tag[i] = t then
      n := n + 1;
    end;
  end;
  return n;
end;

function owned(e : engine_t; t : tag_t) : boolean;
begin
  if !engine[e].busy[t] then
    return in_fifo(e, t) = 0 & result[e][t].state = Idle;
  end;
  if in_fifo(e, t) = 1 then
    return result[e][t].state = Idle;
  end;
  if in_fifo(e, t) != 0 | result[e][t].state = Idle then
    return false;
  end;
  return forall b : bank_t do
    half_places(e, t, b) = (touches(kind_of(e, t), b) ? 1 : 0)
  end;
end;

startstate "reset"
begin
  cycle := 0;
  wrote := false;
  stalled := 0;
  for e : engine_t do
    engine[e].credits := 0;
    for t : tag_t do
      engine[e].busy[t] := false;
      clear_result(result[e][t]);
    end;
    undefine engine[e].kind;
    fifo[e].count := 0;
    undefine fifo[e].tag;
    owed[e] := FIFO_DEPTH;
    clear_slot_tag(issue[e]);
    clear_slot_tag(due[e]);
    for b : bank_t do
      clear_half(returned[b][e]);
    end;
  end;
  for b : bank_t do
    credit[b] := 0;
    credit_return[b] := DEPTH;
    queue[b].count := 0;
    undefine queue[b].entry;
  end;
end;

ruleset a0 : action_t; a1 : action_t; w : write_t do
  rule "cycle"
    guard(a0, a1, w)
  ==>
  var
    a : actions_t;
    request_tag : array [engine_t] of tag_t;
    back : array [bank_t] of 0..DEPTH+1;
    taken : array [bank_t] of 0..ENGINES;
    claimed : array [bank_t] of claims_t;
    ok : boolean;
    quiet : boolean;
    progress : boolean;
    was_busy : array [engine_t] of array [tag_t] of boolean;
    e : engine_t;
    t : tag_t;
    k : kind_t;
  begin
    for x : engine_t do
      if x = 0 then
        a[x] := a0;
      else
        a[x] := a1;
      end;
      if a[x] != 0 then
        request_tag[x] := free_tag(x);
      else
        undefine request_tag[x];
      end;
    end;

    for x : engine_t do
      for y : tag_t do
        was_busy[x][y] := engine[x].busy[y];
      end;
    end;
    quiet := w = 0 & forall x : engine_t do a[x] = 0 end;
    quiet := quiet & exists x : engine_t do exists y : tag_t do engine[x].busy[y] end end;
    progress := exists b : bank_t do exists x : engine_t do returned[b][x].valid end end;

    -- M1: merge and respond
    for x : engine_t do
      merge(x);
    end;
    progress := progress | exists x : engine_t do exists y : tag_t do
      was_busy[x][y] & !engine[x].busy[y] end end;

    -- S1: banks, with the ingress write in every modelled bank
    for b : bank_t do
      for x : engine_t do
        clear_half(returned[b][x]);
      end;
    end;
    for b : bank_t do
      back[b] := arbitrate(b, w);
    end;
    due := issue;
    progress := progress | exists b : bank_t do exists x : engine_t do returned[b][x].valid end end;

    -- F2: issue from the FIFO heads with group credits
    for b : bank_t do
      taken[b] := 0;
      for r : row_t do
        claimed[b][r] := false;
      end;
    end;
    for i := 0 to ENGINES - 1 do
      e := (cycle + i) % ENGINES;
      clear_slot_tag(issue[e]);
      if fifo[e].count > 0 then
        t := fifo[e].tag[0];
        k := kind_of(e, t);
        ok := true;
        for b : bank_t do
          if touches(k, b) & !joins(claimed[b], row_in(k, b)) & credit[b] = taken[b] then
            ok := false;
          end;
        end;
        if ok then
          for b : bank_t do
            if touches(k, b) & !joins(claimed[b], row_in(k, b)) then
              claimed[b][row_in(k, b)] := true;
              taken[b] := taken[b] + 1;
            end;
          end;
          if result[e][t].state != Idle then
            error "result entry opened while in use";
          end;
          result[e][t].state := Open;
          for p : position_t do
            result[e][t].data[p] := WORDS;
          end;
          result[e][t].conflict := false;
          issue[e].valid := true;
          issue[e].tag := t;
          for i2 := 1 to FIFO_DEPTH - 1 do
            if i2 < fifo[e].count then
              fifo[e].tag[i2 - 1] := fifo[e].tag[i2];
            end;
          end;
          fifo[e].count := fifo[e].count - 1;
          undefine fifo[e].tag[fifo[e].count];
          owed[e] := owed[e] + 1;
          if FAULT = 6 then
            engine[e].credits := engine[e].credits + 1;
          end;
        end;
      end;
    end;

    -- check that loads in flight move while the engines and the ingress are idle
    progress := progress | exists x : engine_t do issue[x].valid end;
    if quiet & !progress then
      if stalled + 1 >= STALL_LIMIT then
        error "loads in flight made no progress within STALL_LIMIT idle cycles";
      end;
      stalled := stalled + 1;
    else
      stalled := 0;
    end;

    -- count bank credits
    for b : bank_t do
      if credit[b] - taken[b] + credit_return[b] > DEPTH then
        error "bank credit counter above REPLAY_DEPTH";
      end;
      credit[b] := credit[b] - taken[b] + credit_return[b];
      if back[b] > DEPTH then
        error "bank returned more credits than REPLAY_DEPTH";
      end;
      credit_return[b] := back[b];
    end;

    -- engine link: one credit pulse a cycle unless held, then new requests
    for x : engine_t do
      if !merge_hold(x) & owed[x] > 0 then
        owed[x] := owed[x] - 1;
        if engine[x].credits = FIFO_DEPTH then
          error "engine credit above the request FIFO depth";
        end;
        engine[x].credits := engine[x].credits + 1;
      end;
      if a[x] != 0 then
        if fifo[x].count = FIFO_DEPTH then
          error "request FIFO overflow";
        end;
        engine[x].credits := engine[x].credits - 1;
        engine[x].busy[request_tag[x]] := true;
        engine[x].kind[request_tag[x]] := a[x];
        fifo[x].tag[fifo[x].count] := request_tag[x];
        fifo[x].count := fifo[x].count + 1;
      end;
    end;

    wrote := w != 0;
    cycle := (cycle + 1) % 8;
  end;
end;

invariant "engine credits conserved"
  forall e : engine_t do
    engine[e].credits + fifo[e].count + owed[e] = FIFO_DEPTH
  end;

invariant "bank credits conserved"
  forall b : bank_t do
    credit[b] + credit_return[b] + groups(b) + queue[b].count = DEPTH
  end;

invariant "each tag owned by exactly one place"
  forall e : engine_t do forall t : tag_t do owned(e, t) end end;

cover "replay queue full"
  exists b : bank_t do queue[b].count = DEPTH end;

cover "late entry waits while a due load is returned"
  exists e : engine_t do
    due[e].valid & exists t : tag_t do late(e, t) end
  end;
