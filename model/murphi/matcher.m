const
  PORTS: 2;
  UPLINKS: 2;
  EGRESSES: 2;
  QUEUE_DEPTH: 2;
  PORT1_DEPTH: 1;
  INGRESS_INDEX: 0;
  CORE_RESET: true;

type
  port_t: 0..PORTS-1;
  uplink_t: 0..UPLINKS-1;
  egress_t: 0..EGRESSES-1;
  entry_t: 0..QUEUE_DEPTH-1;
  iteration_t: 1..2;
  count_t: 0..PORTS*QUEUE_DEPTH;
  state_t: enum { free, waiting, sent };

  request_t: array [uplink_t] of boolean;
  avail_t: array [uplink_t] of array [egress_t] of boolean;
  port_flags: array [port_t] of boolean;
  uplink_flags: array [uplink_t] of boolean;
  handshakes: array [port_t] of 0..EGRESSES;

  entry_rec: record
    state: state_t;
    dest: egress_t;
    fresh: boolean;
    pinned: boolean;
    pin: uplink_t;
    holder: boolean;
  end;

  choice_rec: record
    valid: boolean;
    uplink: uplink_t;
    entry: entry_t;
  end;
  choices: array [port_t] of choice_rec;

  slot_rec: record
    valid: boolean;
    port: port_t;
    entry: entry_t;
  end;
  slots: array [uplink_t] of slot_rec;

var
  queue: array [port_t] of array [entry_t] of entry_rec;
  older: array [port_t] of entry_t;
  grant_pointer: array [uplink_t] of port_t;
  accept_pointer: array [port_t] of uplink_t;
  first: choices;
  matched: slots;
  flight: slots;
  avail: avail_t;
  outstanding: count_t;

-- entries

procedure release(p: port_t; x: entry_t);
begin
  undefine queue[p][x];
  queue[p][x].state := free;
end;

procedure choose(p: port_t; x: entry_t);
begin
  assert queue[p][x].state = waiting "entry chosen twice";
  queue[p][x].state := sent;
  undefine queue[p][x].fresh;
end;

-- port 1 uses only its first PORT1_DEPTH entries, to keep the state space small
function usable(p: port_t; x: entry_t): boolean;
begin
  return p = 0 | x < PORT1_DEPTH;
end;

function has_free(p: port_t): boolean;
begin
  for x: entry_t do
    if queue[p][x].state = free & usable(p, x) then
      return true;
    end;
  end;
  return false;
end;

function occupied_in(p: port_t): count_t;
var count: count_t;
begin
  count := 0;
  for x: entry_t do
    if queue[p][x].state != free then
      count := count + 1;
    end;
  end;
  return count;
end;

-- another entry of the ingress switch is the holder for uplink j and egress e
function other_holder(p: port_t; x: entry_t; j: uplink_t; e: egress_t): boolean;
begin
  for q: port_t do
    for y: entry_t do
      if !(q = p & y = x) & queue[q][y].state != free then
        if queue[q][y].holder then
          if queue[q][y].pin = j & queue[q][y].dest = e then
            return true;
          end;
        end;
      end;
    end;
  end;
  return false;
end;

-- request bits

-- the request registers are written at every edge from the availability
-- registered at that edge and the entry state after it, so they are computed
-- here from both
function request(p: port_t; x: entry_t; iteration: iteration_t; j: uplink_t): boolean;
var e: egress_t;
    preferred: uplink_t;
    any: boolean;
    bit: boolean;
begin
  e := queue[p][x].dest;
  preferred := (INGRESS_INDEX + e) % UPLINKS;
  any := false;
  for u: uplink_t do
    any := any | avail[u][e];
  end;
  if queue[p][x].pinned then
    bit := j = queue[p][x].pin;
  elsif avail[preferred][e] then
    bit := (iteration = 1) ? (j = preferred) : avail[j][e];
  elsif any then
    bit := avail[j][e];
  else
    bit := j = preferred;
  end;
  return bit & !other_holder(p, x, j, e);
end;

function empty_request(p: port_t; x: entry_t): boolean;
begin
  for j: uplink_t do
    if request(p, x, 1, j) | request(p, x, 2, j) then
      return false;
    end;
  end;
  return true;
end;

-- availability of an egress switch that no waiting entry is destined for is
-- never read before it changes again, so it is held at its reset value
procedure normalize();
var used: boolean;
begin
  for e: egress_t do
    used := false;
    for p: port_t do
      for x: entry_t do
        if queue[p][x].state = waiting then
          used := used | (queue[p][x].dest = e);
        end;
      end;
    end;
    if !used then
      for u: uplink_t do
        avail[u][e] := true;
      end;
    end;
  end;
end;

-- matcher

-- an entry that became waiting at the last edge has not been through iteration 1 yet
function wants(p: port_t; x: entry_t; iteration: iteration_t; j: uplink_t): boolean;
begin
  if queue[p][x].state != waiting then
    return false;
  end;
  if iteration = 2 & queue[p][x].fresh then
    return false;
  end;
  return request(p, x, iteration, j);
end;

function oldest(p: port_t; iteration: iteration_t; j: uplink_t): entry_t;
var found: boolean;
    best: entry_t;
begin
  found := false;
  for x: entry_t do
    if wants(p, x, iteration, j) then
      if !found then
        best := x;
        found := true;
      elsif older[p] = x then
        best := x;
      end;
    end;
  end;
  assert found "accepted uplink without a requesting entry";
  return best;
end;

procedure iterate(iteration: iteration_t; port_busy: port_flags; uplink_busy: uplink_flags;
                  var result: choices);
var requests: array [port_t] of request_t;
    grants: array [port_t] of request_t;
    found: boolean;
    k: port_t;
    j: uplink_t;
begin
  for p: port_t do
    undefine result[p];
    result[p].valid := false;
    for u: uplink_t do
      requests[p][u] := false;
      grants[p][u] := false;
      if !port_busy[p] & !uplink_busy[u] then
        for x: entry_t do
          requests[p][u] := requests[p][u] | wants(p, x, iteration, u);
        end;
      end;
    end;
  end;

  -- grant
  for u: uplink_t do
    found := false;
    for step := 0 to PORTS - 1 do
      k := (grant_pointer[u] + step) % PORTS;
      if !found & requests[k][u] then
        grants[k][u] := true;
        found := true;
      end;
    end;
  end;

  -- accept and entry
  for p: port_t do
    found := false;
    for step := 0 to UPLINKS - 1 do
      j := (accept_pointer[p] + step) % UPLINKS;
      if !found & grants[p][j] then
        found := true;
        result[p].valid := true;
        result[p].uplink := j;
        result[p].entry := oldest(p, iteration, j);
      end;
    end;
  end;
end;

-- one rising edge of clk

procedure edge(handshake: handshakes; win: uplink_flags);
var free_entry: array [port_t] of 0..QUEUE_DEPTH;
    old_match: slots;
    old_flight: slots;
    busy_port: port_flags;
    busy_uplink: uplink_flags;
    no_port: port_flags;
    no_uplink: uplink_flags;
    second: choices;
    next: choices;
    written: array [port_t] of array [entry_t] of boolean;
    p: port_t;
    x: entry_t;
    e: egress_t;
begin
  -- lowest free entries before the edge
  for q: port_t do
    free_entry[q] := QUEUE_DEPTH;
    for y: entry_t do
      if queue[q][y].state = free & usable(q, y) & free_entry[q] = QUEUE_DEPTH then
        free_entry[q] := y;
      end;
    end;
  end;
  old_match := matched;
  old_flight := flight;

  -- iteration 2 of the allocation in flight
  for q: port_t do
    busy_port[q] := first[q].valid;
    no_port[q] := false;
  end;
  for u: uplink_t do
    busy_uplink[u] := false;
    no_uplink[u] := false;
  end;
  for q: port_t do
    if first[q].valid then
      busy_uplink[first[q].uplink] := true;
    end;
  end;
  iterate(2, busy_port, busy_uplink, second);

  -- iteration 1 of the next allocation
  iterate(1, no_port, no_uplink, next);

  -- pointers move past every accepted iteration 1 match, dropped or not
  for q: port_t do
    if next[q].valid then
      grant_pointer[next[q].uplink] := (q + 1) % PORTS;
      accept_pointer[q] := (next[q].uplink + 1) % UPLINKS;
    end;
  end;

  -- same entry chosen twice: the newer allocation gives way
  for q: port_t do
    if next[q].valid & second[q].valid then
      if next[q].entry = second[q].entry then
        undefine next[q];
        next[q].valid := false;
      end;
    end;
  end;

  -- match register
  for u: uplink_t do
    undefine matched[u];
    matched[u].valid := false;
  end;
  for q: port_t do
    if first[q].valid then
      matched[first[q].uplink].valid := true;
      matched[first[q].uplink].port := q;
      matched[first[q].uplink].entry := first[q].entry;
    end;
  end;
  for q: port_t do
    if second[q].valid then
      assert !matched[second[q].uplink].valid "uplink matched twice";
      matched[second[q].uplink].valid := true;
      matched[second[q].uplink].port := q;
      matched[second[q].uplink].entry := second[q].entry;
      choose(q, second[q].entry);
    end;
  end;

  -- iteration 1 register
  for q: port_t do
    if next[q].valid then
      choose(q, next[q].entry);
    end;
  end;
  first := next;
  flight := old_match;

  for q: port_t do
    for y: entry_t do
      if queue[q][y].state = waiting then
        queue[q][y].fresh := false;
      end;
    end;
  end;

  -- win or loss at E4
  for u: uplink_t do
    if old_flight[u].valid then
      p := old_flight[u].port;
      x := old_flight[u].entry;
      assert queue[p][x].state = sent "win or loss for an entry that is not sent";
      if win[u] then
        release(p, x);
        outstanding := outstanding - 1;
      else
        e := queue[p][x].dest;
        queue[p][x].state := waiting;
        queue[p][x].fresh := true;
        queue[p][x].holder := queue[p][x].holder | !other_holder(p, x, u, e);
        queue[p][x].pinned := true;
        queue[p][x].pin := u;
      end;
    end;
  end;

  -- handshakes
  for q: port_t do
    for y: entry_t do
      written[q][y] := false;
    end;
    if handshake[q] != 0 & free_entry[q] != QUEUE_DEPTH then
      x := free_entry[q];
      assert queue[q][x].state = free "handshake into an occupied entry";
      release(q, x);
      queue[q][x].state := waiting;
      queue[q][x].dest := handshake[q] - 1;
      queue[q][x].fresh := true;
      queue[q][x].pinned := false;
      queue[q][x].holder := false;
      outstanding := outstanding + 1;
      written[q][x] := true;
    end;
  end;

  -- age, kept while both entries of a port are occupied
  for q: port_t do
    if occupied_in(q) = 2 then
      for y: entry_t do
        if written[q][y] then
          older[q] := 1 - y;
        end;
      end;
    else
      undefine older[q];
    end;
  end;
end;

procedure reset();
begin
  for p: port_t do
    for x: entry_t do
      release(p, x);
    end;
    undefine older[p];
    accept_pointer[p] := 0;
    undefine first[p];
    first[p].valid := false;
  end;
  for u: uplink_t do
    grant_pointer[u] := 0;
    undefine matched[u];
    matched[u].valid := false;
    undefine flight[u];
    flight[u].valid := false;
  end;
  for u: uplink_t do
    for e: egress_t do
      avail[u][e] := true;
    end;
  end;
  outstanding := 0;
end;

-- a handshake is offered only to a port with a free entry, and a win only to a flit in flight
ruleset h0: 0..EGRESSES; h1: 0..EGRESSES; w0: boolean; w1: boolean do
  rule "edge"
    (h0 != 0 -> has_free(0)) & (h1 != 0 -> has_free(1)) &
    (w0 -> flight[0].valid) & (w1 -> flight[1].valid)
  ==>
  var handshake: handshakes;
      win: uplink_flags;
  begin
    handshake[0] := h0;
    handshake[1] := h1;
    win[0] := w0;
    win[1] := w1;
    edge(handshake, win);
    normalize();
  end;
end;

-- the availability that the next edge registers may be anything, all-zero included
ruleset u: uplink_t; e: egress_t do
  rule "availability"
    true
  ==>
  begin
    avail[u][e] := !avail[u][e];
    normalize();
  end;
end;

rule "core reset"
  CORE_RESET
==>
begin
  reset();
end;

startstate
begin
  reset();
end;

-- allocation registers

function occupied(): count_t;
var count: count_t;
begin
  count := 0;
  for p: port_t do
    count := count + occupied_in(p);
  end;
  return count;
end;

function references(p: port_t; x: entry_t): 0..8;
var count: 0..8;
begin
  count := 0;
  for q: port_t do
    if first[q].valid & q = p then
      if first[q].entry = x then
        count := count + 1;
      end;
    end;
  end;
  for u: uplink_t do
    if matched[u].valid then
      if matched[u].port = p & matched[u].entry = x then
        count := count + 1;
      end;
    end;
    if flight[u].valid then
      if flight[u].port = p & flight[u].entry = x then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

invariant "a sent entry is in exactly one allocation register, and no other entry is"
  forall p: port_t do
    forall x: entry_t do
      references(p, x) = (queue[p][x].state = sent ? 1 : 0)
    endforall
  endforall;

invariant "an uplink carries one flit of one allocation"
  forall p: port_t do
    forall q: port_t do
      (p != q & first[p].valid & first[q].valid) -> first[p].uplink != first[q].uplink
    endforall
  endforall;

-- flits

invariant "no flit is lost or duplicated"
  outstanding = occupied();

-- holders and empty requests

invariant "a holder is pinned and alone for its middle switch and egress switch"
  forall p: port_t do
    forall x: entry_t do
      (queue[p][x].state != free & queue[p][x].holder) ->
        (queue[p][x].pinned & !other_holder(p, x, queue[p][x].pin, queue[p][x].dest))
    endforall
  endforall;

invariant "an entry waits with an empty request only behind a holder"
  forall p: port_t do
    forall x: entry_t do
      (queue[p][x].state = waiting & empty_request(p, x)) ->
        exists j: uplink_t do other_holder(p, x, j, queue[p][x].dest) endexists
    endforall
  endforall;

-- a reset empties the queue, so this holds trivially with CORE_RESET and is checked
-- in a run without it, where it also rules out an entry that keeps an empty request
liveness "the queue can drain"
  CORE_RESET | outstanding = 0;
