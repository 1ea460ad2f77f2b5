-- Bank slice pipeline

const
  ENGINES : 2;
  BANKS : 4;
  ROWS : 2;
  TARGETS : 6;
  LOADS : 2;
  DEPTH : 2;
  QUIET_LIMIT : 8;
  AGED : 0;
  AGE_LIMIT : 1;
  PAUSE : 0;
  FAULT : 0;

-- AGED 1 adds the replay-age rule, with entries aged after waiting over AGE_LIMIT
-- cycles (16 in the design). PAUSE 1 lets the ingress skip any beat.

-- Faults of the failing runs, 0 for none:
-- 1 turn (cycle + e) mod 4, 2 every queued load of an engine served by one read,
-- 3 credit per served load instead of per emptied entry, 4 queued load served beside
-- a new load of its engine, 5 served load left queued, 6 no pick, 7 new loads of
-- the picked engines not held, 8 only the picked engines' new halves lose, 9 pick
-- blind to the write, 10 new group served with the picked word whatever its engines

type
  engine_t : 0..ENGINES-1;
  bank_t : 0..BANKS-1;
  row_t : 0..ROWS-1;
  load_count_t : 0..LOADS;
  slot_t : 0..DEPTH-1;
  count_t : 0..DEPTH;
  cycle_t : 0..7;
  choice_t : 0..TARGETS;

  request_t : record
    valid : boolean;
    bank : bank_t;
    row : row_t;
  end;

  age_t : 0..AGE_LIMIT+2;

  entry_t : record
    row : row_t;
    member : array [engine_t] of boolean;
    age : age_t;
    picked : boolean;
    chosen : boolean;
    contested : boolean;
  end;

  queue_t : record
    count : count_t;
    entry : array [slot_t] of entry_t;
  end;

  requests_t : array [engine_t] of request_t;
  lanes_t : array [engine_t] of 0..BANKS;
  flags_t : array [engine_t] of boolean;
  choices_t : array [engine_t] of choice_t;

var
  cycle : cycle_t;
  write_pair : 0..2;
  last_pair : 0..1;
  pick_bank : 0..BANKS;
  pick_row : row_t;
  pick_engines : flags_t;
  hold : array [bank_t] of boolean;
  in_flight : array [engine_t] of load_count_t;
  issue : requests_t;
  stage0 : requests_t;
  queue : array [bank_t] of queue_t;
  credit : array [bank_t] of count_t;
  credit_return : array [bank_t] of count_t;
  waiting : array [engine_t] of 0..QUIET_LIMIT;

-- Ingress beat in S1: pair 0 is banks 0 and 1, pair 1 banks 2 and 3, 2 no beat
function written(k : bank_t) : boolean;
begin
  return write_pair != 2 & k / 2 = write_pair;
end;

function picking() : boolean;
begin
  return AGED = 1 & pick_bank != BANKS;
end;

-- Return turn of engine e in bank k
function turn(e : engine_t; k : bank_t) : boolean;
begin
  if FAULT = 1 then
    return k = (cycle + e) % 4;
  end;
  return k = (cycle / 2 + e) % 4;
end;

function eligible(e : engine_t; k : bank_t) : boolean;
begin
  if picking() then
    if pick_engines[e] then
      return false;
    end;
  end;
  return (!stage0[e].valid | FAULT = 4) & turn(e, k);
end;

-- Decode a load target: banks 0 and 2 hold two rows, banks 1 and 3 one row, or
-- every bank one row when TARGETS is 4
function choice_bank(c : choice_t) : bank_t;
begin
  if TARGETS = BANKS then
    return c - 1;
  end;
  if (c - 1) % 3 = 2 then
    return (c - 1) / 3 * 2 + 1;
  end;
  return (c - 1) / 3 * 2;
end;

function choice_row(c : choice_t) : row_t;
begin
  if TARGETS != BANKS & (c - 1) % 3 = 1 then
    return ROWS - 1;
  end;
  return 0;
end;

-- Count groups (distinct rows) of a request register in bank k
function groups(reg : requests_t; k : bank_t) : 0..ENGINES;
var
  n : 0..ENGINES;
begin
  n := 0;
  for r : row_t do
    if exists e : engine_t do reg[e].valid & reg[e].bank = k & reg[e].row = r end then
      n := n + 1;
    end;
  end;
  return n;
end;

-- Count groups that a set of choices opens in bank k
function choice_groups(a : choices_t; k : bank_t) : 0..ENGINES;
var
  n : 0..ENGINES;
begin
  n := 0;
  for r : row_t do
    if exists e : engine_t do a[e] != 0 & choice_bank(a[e]) = k & choice_row(a[e]) = r end then
      n := n + 1;
    end;
  end;
  return n;
end;

-- Check tags and group credits of two requests; a shared group takes one credit
function allowed(a0 : choice_t; a1 : choice_t) : boolean;
begin
  if a0 != 0 & in_flight[0] = LOADS | a1 != 0 & in_flight[1] = LOADS then
    return false;
  end;
  if a0 != 0 & a1 != 0 & a0 != a1 & choice_bank(a0) = choice_bank(a1) then
    return credit[choice_bank(a0)] >= 2;
  end;
  return (a0 = 0 | credit[choice_bank(a0)] >= 1) & (a1 = 0 | credit[choice_bank(a1)] >= 1);
end;

procedure clear_request(var reg : request_t);
begin
  reg.valid := false;
  undefine reg.bank;
  undefine reg.row;
end;

-- Serve queued loads of one row, at most one per engine (its oldest)
function serve_queued(k : bank_t; row : row_t; var lanes : lanes_t;
                      var queued : flags_t) : 0..ENGINES*DEPTH;
var
  taken : 0..DEPTH;
  total : 0..ENGINES*DEPTH;
begin
  total := 0;
  for e : engine_t do
    if eligible(e, k) then
      taken := 0;
      for i : slot_t do
        if i < queue[k].count & (taken = 0 | FAULT = 2) then
          if queue[k].entry[i].row = row & queue[k].entry[i].member[e] then
            in_flight[e] := in_flight[e] - 1;
            queue[k].entry[i].member[e] := FAULT = 5;
            lanes[e] := lanes[e] + 1;
            queued[e] := true;
            taken := taken + 1;
          end;
        end;
      end;
      if taken > 1 then
        error "two queued loads of one engine served by one read";
      end;
      total := total + taken;
    end;
  end;
  return total;
end;

-- Drop emptied entries, keeping age order, and return their credits
function compact(k : bank_t) : count_t;
var
  kept : count_t;
  freed : count_t;
  old : queue_t;
begin
  old := queue[k];
  kept := 0;
  freed := 0;
  for i : slot_t do
    if i < old.count then
      if exists e : engine_t do old.entry[i].member[e] end then
        queue[k].entry[kept] := old.entry[i];
        kept := kept + 1;
      else
        freed := freed + 1;
      end;
    end;
  end;
  for i : slot_t do
    if i >= kept then
      undefine queue[k].entry[i];
    end;
  end;
  queue[k].count := kept;
  return freed;
end;

function has_new(k : bank_t; row : row_t) : boolean;
begin
  return exists e : engine_t do stage0[e].valid & stage0[e].bank = k & stage0[e].row = row end;
end;

-- Tell whether a held bank may serve its new group to a row with the queued loads that it
-- reads, which it may not when the group holds a picked engine
function joins_read(k : bank_t; row : row_t) : boolean;
begin
  if !has_new(k, row) then
    return false;
  end;
  return FAULT = 10 | !exists x : engine_t do
    pick_engines[x] & stage0[x].valid & stage0[x].bank = k & stage0[x].row = row end;
end;

procedure serve_new(k : bank_t; row : row_t; var lanes : lanes_t);
begin
  for x : engine_t do
    if stage0[x].valid & stage0[x].bank = k & stage0[x].row = row then
      in_flight[x] := in_flight[x] - 1;
      lanes[x] := lanes[x] + 1;
    end;
  end;
end;

-- Put one losing group into the queue, or only its members in the mask
procedure enqueue_members(k : bank_t; row : row_t; mask : flags_t);
var
  n : count_t;
begin
  if queue[k].count = DEPTH then
    error "replay queue overflow";
  end;
  n := queue[k].count;
  queue[k].entry[n].row := row;
  for e : engine_t do
    queue[k].entry[n].member[e] := mask[e] & stage0[e].valid & stage0[e].bank = k & stage0[e].row = row;
  end;
  queue[k].entry[n].age := 0;
  queue[k].entry[n].picked := false;
  queue[k].entry[n].chosen := false;
  queue[k].entry[n].contested := false;
  queue[k].count := n + 1;
end;

procedure enqueue(k : bank_t; row : row_t);
var
  all : flags_t;
begin
  for e : engine_t do
    all[e] := true;
  end;
  enqueue_members(k, row, all);
end;

-- Queue every new group of a held bank but the one served with its read
procedure hold_new(k : bank_t; joined : boolean; row : row_t);
begin
  for r : row_t do
    if has_new(k, r) & !(joined & r = row) then
      enqueue(k, r);
    end;
  end;
end;

-- One bank in S1: write, new groups, then queued entries
function arbitrate(k : bank_t; var lanes : lanes_t; var queued : flags_t;
                   var pick_joined : boolean; var pick_queued : boolean) : 0..DEPTH+ENGINES;
var
  returned : 0..DEPTH+ENGINES;
  served : 0..ENGINES*DEPTH;
  freed : count_t;
  win : row_t;
  found : boolean;
  fresh : boolean;
  held : boolean;
  joined : boolean;
  e : engine_t;
begin
  returned := 0;
  held := false;
  served := 0;
  found := false;

  -- let the ingress write take the bank
  if written(k) then
    for r : row_t do
      if has_new(k, r) then
        enqueue(k, r);
      end;
    end;
    return 0;
  end;

  -- serve the picked entry whatever the turns, and with its word the new group that holds no
  -- picked engine and the eligible queued loads
  if picking() & k = pick_bank then
    for i : slot_t do
      if i < queue[k].count then
        if queue[k].entry[i].picked then
          for x : engine_t do
            if queue[k].entry[i].member[x] then
              in_flight[x] := in_flight[x] - 1;
              queue[k].entry[i].member[x] := FAULT = 5;
              lanes[x] := lanes[x] + 1;
              queued[x] := true;
              served := served + 1;
            end;
          end;
        end;
      end;
    end;
    joined := joins_read(k, pick_row);
    if joined then
      serve_new(k, pick_row, lanes);
      returned := 1;
    end;
    pick_joined := joined;
    served := serve_queued(k, pick_row, lanes, queued);
    pick_queued := served > 0;
    freed := compact(k);
    hold_new(k, joined, pick_row);
    return returned + freed;
  end;

  -- hold the new loads of a bank with an aged entry or a load of a picked engine
  held := false;
  if picking() then
    held := hold[k];
    if FAULT != 7 & FAULT != 8 then
      held := held | exists x : engine_t do pick_engines[x] & stage0[x].valid & stage0[x].bank = k end;
    end;
  end;
  cover "bank held beside the pick" AGED = 0 | held & !hold[k];
  cover "bank held by its own aged entry" AGED = 0 | held & hold[k];

  -- pick the new group by rotating engine priority
  if !held then
    for i := 0 to ENGINES - 1 do
      e := (cycle + i) % ENGINES;
      if !found & stage0[e].valid & stage0[e].bank = k then
        if FAULT != 8 | !picking() | !pick_engines[e] then
          found := true;
          win := stage0[e].row;
        end;
      end;
    end;
  end;
  fresh := found;

  -- else pick the oldest entry with an eligible load
  for i : slot_t do
    if !found & i < queue[k].count then
      if exists x : engine_t do queue[k].entry[i].member[x] & eligible(x, k) end then
        found := true;
        win := queue[k].entry[i].row;
      end;
    end;
  end;

  if !found then
    if held then
      hold_new(k, false, 0);
    end;
    return 0;
  end;

  -- serve the winning row, new loads and queued ones together, and in a held bank the new
  -- group to the row of its queued loads unless it holds a picked engine
  joined := false;
  if held then
    joined := joins_read(k, win);
    if joined then
      serve_new(k, win, lanes);
      returned := 1;
    end;
  end;
  if fresh then
    for x : engine_t do
      if stage0[x].valid & stage0[x].bank = k & stage0[x].row = win & !(FAULT = 8 & picking() & pick_engines[x]) then
        in_flight[x] := in_flight[x] - 1;
        lanes[x] := lanes[x] + 1;
      end;
    end;
    returned := 1;
  end;
  served := serve_queued(k, win, lanes, queued);
  cover "one read serves a new load and a queued load" fresh & served > 0;
  freed := compact(k);
  if FAULT = 3 then
    returned := returned + served;
  else
    returned := returned + freed;
  end;

  -- queue the losing new groups
  if fresh then
    for r : row_t do
      if r != win & has_new(k, r) then
        enqueue(k, r);
      end;
    end;
    if FAULT = 8 & picking() then
      if exists x : engine_t do pick_engines[x] & stage0[x].valid & stage0[x].bank = k & stage0[x].row = win end then
        enqueue_members(k, win, pick_engines);
      end;
    end;
  elsif held then
    hold_new(k, joined, win);
  end;
  return returned;
end;

function queued_in_slice(e : engine_t) : boolean;
begin
  return exists k : bank_t do exists i : slot_t do
    i < queue[k].count & queue[k].entry[i].member[e] end end;
end;

function places(e : engine_t) : 0..2+BANKS*DEPTH;
var
  n : 0..2+BANKS*DEPTH;
begin
  n := 0;
  if issue[e].valid then
    n := n + 1;
  end;
  if stage0[e].valid then
    n := n + 1;
  end;
  for k : bank_t do
    for i : slot_t do
      if i < queue[k].count & queue[k].entry[i].member[e] then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

-- Pick for the next arbitration, from the queues as they stand before this one
procedure choose(next_pair : 0..2; var next_bank : 0..BANKS; var next_row : row_t;
                 var next_engines : flags_t; var next_hold : array [bank_t] of boolean);
var
  candidate : array [bank_t] of boolean;
  aged_total : 0..BANKS*DEPTH;
  first : 0..BANKS;
  k : bank_t;
begin
  aged_total := 0;
  for b : bank_t do
    candidate[b] := false;
    for i : slot_t do
      if i < queue[b].count then
        if queue[b].entry[i].age + 1 > AGE_LIMIT then
          aged_total := aged_total + 1;
          if !candidate[b] & !queue[b].entry[i].picked then
            candidate[b] := true;
            queue[b].entry[i].chosen := true;
          end;
        end;
      end;
    end;
  end;

  -- mark the aged entries that share the pick with another
  for b : bank_t do
    for i : slot_t do
      if i < queue[b].count then
        if queue[b].entry[i].age + 1 > AGE_LIMIT & aged_total > 1 then
          queue[b].entry[i].contested := true;
        end;
      end;
    end;
  end;

  -- take the first bank in turn order that no beat writes
  first := BANKS;
  for j := 0 to BANKS - 1 do
    k := ((cycle + 1) % 8 / 2 + j) % BANKS;
    if first = BANKS & candidate[k] & (next_pair = 2 | k / 2 != next_pair | FAULT = 9) then
      first := k;
    end;
  end;
  if FAULT = 6 then
    first := BANKS;
  end;

  -- keep only the chosen entry of the picked bank
  for b : bank_t do
    next_hold[b] := candidate[b];
    for i : slot_t do
      if i < queue[b].count then
        if queue[b].entry[i].chosen & b != first then
          queue[b].entry[i].chosen := false;
        end;
      end;
    end;
  end;
  next_bank := first;
  undefine next_row;
  for e : engine_t do
    next_engines[e] := false;
  end;
  if first != BANKS then
    for i : slot_t do
      if i < queue[first].count then
        if queue[first].entry[i].chosen then
          next_row := queue[first].entry[i].row;
          for e : engine_t do
            next_engines[e] := queue[first].entry[i].member[e];
          end;
        end;
      end;
    end;
  end;
end;

ruleset p : 0..1 do
  startstate "reset"
  begin
    cycle := 0;
    write_pair := p;
    last_pair := p;
    pick_bank := BANKS;
    undefine pick_row;
    for e : engine_t do
      in_flight[e] := 0;
      clear_request(issue[e]);
      clear_request(stage0[e]);
      waiting[e] := 0;
      pick_engines[e] := false;
    end;
    for k : bank_t do
      queue[k].count := 0;
      undefine queue[k].entry;
      credit[k] := 0;
      credit_return[k] := DEPTH;
      hold[k] := false;
    end;
  end;
end;

ruleset a0 : choice_t; a1 : choice_t; w : 0..1 do
  rule "cycle"
    allowed(a0, a1) & (w = 1 | PAUSE = 1 & AGED = 1)
  ==>
  var
    a : choices_t;
    lanes : lanes_t;
    queued : flags_t;
    had_queued : flags_t;
    returned : array [bank_t] of 0..DEPTH+ENGINES;
    quiet : boolean;
    next_pair : 0..2;
    next_bank : 0..BANKS;
    next_row : row_t;
    next_engines : flags_t;
    next_hold : array [bank_t] of boolean;
    picked_left : boolean;
    pick_joined : boolean;
    pick_queued : boolean;
  begin
    a[0] := a0;
    a[1] := a1;
    for e : engine_t do
      lanes[e] := 0;
      queued[e] := false;
      had_queued[e] := queued_in_slice(e);
    end;
    quiet := forall e : engine_t do !stage0[e].valid end;

    -- choose the next beat, which alternates bank pairs
    if write_pair != 2 then
      last_pair := write_pair;
    end;
    if w = 1 then
      next_pair := 1 - last_pair;
    else
      next_pair := 2;
    end;

    -- pick one cycle ahead, from the queues before this arbitration
    if AGED = 1 then
      choose(next_pair, next_bank, next_row, next_engines, next_hold);
    end;

    -- S1 in every bank
    picked_left := false;
    if picking() then
      picked_left := exists i : slot_t do
        i < queue[pick_bank].count & queue[pick_bank].entry[i].picked end;
    end;
    cover "picked entry served" AGED = 0 | picked_left;
    cover "picked entry emptied a cycle earlier" AGED = 0 | PAUSE = 0 | picking() & !picked_left;
    pick_joined := false;
    pick_queued := false;
    for k : bank_t do
      returned[k] := arbitrate(k, lanes, queued, pick_joined, pick_queued);
    end;
    cover "new group served with the picked entry" AGED = 0 | pick_joined;
    cover "queued load served with the picked entry" AGED = 0 | pick_queued;
    for e : engine_t do
      if lanes[e] > 1 then
        error "two load halves of one engine returned by the slice in one cycle";
      end;
    end;

    -- age the entries, and check the wait of each
    if AGED = 1 then
      for k : bank_t do
        for i : slot_t do
          if i < queue[k].count then
            if queue[k].entry[i].age = AGE_LIMIT + 2 & !queue[k].entry[i].contested then
              error "aged entry alone in its slice not served within two cycles";
            end;
            if queue[k].entry[i].age < AGE_LIMIT + 2 then
              queue[k].entry[i].age := queue[k].entry[i].age + 1;
            end;
            queue[k].entry[i].picked := queue[k].entry[i].chosen;
            queue[k].entry[i].chosen := false;
          end;
        end;
      end;
    end;

    -- check progress of queued loads in cycles without new loads
    for e : engine_t do
      if had_queued[e] & quiet & !queued[e] then
        if waiting[e] + 1 >= QUIET_LIMIT then
          error "queued load not served within QUIET_LIMIT cycles without new loads";
        end;
        waiting[e] := waiting[e] + 1;
      else
        waiting[e] := 0;
      end;
    end;

    -- S0 takes the issue register
    stage0 := issue;

    -- issue with group credits
    for k : bank_t do
      credit[k] := credit[k] - choice_groups(a, k);
    end;
    for e : engine_t do
      if a[e] != 0 then
        issue[e].valid := true;
        issue[e].bank := choice_bank(a[e]);
        issue[e].row := choice_row(a[e]);
        in_flight[e] := in_flight[e] + 1;
      else
        clear_request(issue[e]);
      end;
    end;

    -- count returned credits into the front end
    for k : bank_t do
      if credit[k] + credit_return[k] > DEPTH then
        error "bank credit counter above REPLAY_DEPTH";
      end;
      credit[k] := credit[k] + credit_return[k];
      if returned[k] > DEPTH then
        error "bank returned more credits than REPLAY_DEPTH";
      end;
      credit_return[k] := returned[k];
    end;

    -- register the pick
    if AGED = 1 then
      pick_bank := next_bank;
      if next_bank != BANKS then
        pick_row := next_row;
      else
        undefine pick_row;
      end;
      pick_engines := next_engines;
      hold := next_hold;
    end;

    write_pair := next_pair;
    cycle := (cycle + 1) % 8;
  end;
end;

invariant "credits conserved"
  forall k : bank_t do
    credit[k] + credit_return[k] + groups(issue, k) + groups(stage0, k) + queue[k].count = DEPTH
  end;

invariant "each load in flight has exactly one place"
  forall e : engine_t do
    places(e) = in_flight[e]
  end;

cover "replay queue full"
  exists k : bank_t do queue[k].count = DEPTH end;

cover "two queued loads of one engine to one word"
  exists k : bank_t do exists e : engine_t do
    queue[k].count = 2 & queue[k].entry[0].member[e] & queue[k].entry[1].member[e]
    & queue[k].entry[0].row = queue[k].entry[1].row
  end end;

cover "one entry holds loads of both engines"
  exists k : bank_t do exists i : slot_t do
    i < queue[k].count & forall e : engine_t do queue[k].entry[i].member[e] end
  end end;
