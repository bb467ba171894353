const
  INGRESS: 2;
  MIDDLES: 2;
  EGRESSES: 2;
  QUEUE_DEPTH: 1;
  CREDITS: 1;
  FLITS: 3;

type
  ingress_t: 0..INGRESS-1;
  middle_t: 0..MIDDLES-1;
  egress_t: 0..EGRESSES-1;
  entry_t: 0..QUEUE_DEPTH-1;
  credit_t: 0..CREDITS;
  id_t: scalarset(FLITS);

  flit_t: record
    id: id_t;
    dest: egress_t;
    data: ingress_t;
  end;

  state_t: enum { free, waiting, sent };

  entry_rec: record
    state: state_t;
    flit: flit_t;
    pinned: boolean;
    pin: middle_t;
    holder: boolean;
  end;

  uplink_rec: record
    valid: boolean;
    flit: flit_t;
    entry: entry_t;
  end;

  arbiter_rec: record
    pointer: ingress_t;
    lost: array [ingress_t] of boolean;
    reserved: boolean;
    credit: credit_t;
  end;

  slot_rec: record
    valid: boolean;
    flit: flit_t;
  end;

  ghost_rec: record
    live: boolean;
    dest: egress_t;
    data: ingress_t;
  end;

var
  queue: array [ingress_t] of array [entry_t] of entry_rec;
  up: array [ingress_t] of array [middle_t] of uplink_rec;
  arbiter: array [middle_t] of array [egress_t] of arbiter_rec;
  mo: array [middle_t] of array [egress_t] of slot_rec;
  fifo: array [egress_t] of array [middle_t] of slot_rec;
  credit_return: array [egress_t] of array [middle_t] of boolean;
  slice_pointer: array [egress_t] of middle_t;
  ghost: array [id_t] of ghost_rec;

-- functions

procedure clear_entry(i: ingress_t; x: entry_t);
begin
  undefine queue[i][x];
  queue[i][x].state := free;
end;

procedure clear_up(i: ingress_t; m: middle_t);
begin
  undefine up[i][m];
  up[i][m].valid := false;
end;

procedure clear_mo(m: middle_t; e: egress_t);
begin
  undefine mo[m][e];
  mo[m][e].valid := false;
end;

procedure clear_fifo(e: egress_t; m: middle_t);
begin
  undefine fifo[e][m];
  fifo[e][m].valid := false;
end;

function lowest_free(i: ingress_t; x: entry_t): boolean;
begin
  if queue[i][x].state != free then
    return false;
  end;
  for y: entry_t do
    if y < x & queue[i][y].state = free then
      return false;
    end;
  end;
  return true;
end;

-- another entry of the ingress switch is the holder for m and e
function other_holder(i: ingress_t; x: entry_t; m: middle_t; e: egress_t): boolean;
begin
  for y: entry_t do
    if y != x & queue[i][y].state != free then
      if queue[i][y].holder then
        if queue[i][y].pin = m & queue[i][y].flit.dest = e then
          return true;
        end;
      end;
    end;
  end;
  return false;
end;

-- every middle switch can be requested under some availability, except a holder's
function may_request(i: ingress_t; x: entry_t; m: middle_t): boolean;
begin
  if queue[i][x].pinned & queue[i][x].pin != m then
    return false;
  end;
  return !other_holder(i, x, m, queue[i][x].flit.dest);
end;

function matches_ghost(f: flit_t): boolean;
begin
  return ghost[f.id].live & ghost[f.id].dest = f.dest & ghost[f.id].data = f.data;
end;

-- every live flit is owned by exactly one place (a waiting entry, a link stage, a mo
-- register or an egress FIFO) and holds its data there, and a dead flit by none
function ownership(): boolean;
var count: array [id_t] of 0..16;
begin
  for id: id_t do
    count[id] := 0;
  end;
  for i: ingress_t do
    for x: entry_t do
      if queue[i][x].state != free then
        if !matches_ghost(queue[i][x].flit) then
          return false;
        end;
        if queue[i][x].state = waiting then
          count[queue[i][x].flit.id] := count[queue[i][x].flit.id] + 1;
        end;
      end;
    end;
    for m: middle_t do
      if up[i][m].valid then
        if !matches_ghost(up[i][m].flit) then
          return false;
        end;
        count[up[i][m].flit.id] := count[up[i][m].flit.id] + 1;
      end;
    end;
  end;
  for m: middle_t do
    for e: egress_t do
      if mo[m][e].valid then
        if !matches_ghost(mo[m][e].flit) | mo[m][e].flit.dest != e then
          return false;
        end;
        count[mo[m][e].flit.id] := count[mo[m][e].flit.id] + 1;
      end;
      if fifo[e][m].valid then
        if !matches_ghost(fifo[e][m].flit) | fifo[e][m].flit.dest != e then
          return false;
        end;
        count[fifo[e][m].flit.id] := count[fifo[e][m].flit.id] + 1;
      end;
    end;
  end;
  for id: id_t do
    if count[id] != (ghost[id].live ? 1 : 0) then
      return false;
    end;
  end;
  return true;
end;

-- a sent entry is named by exactly one link stage, which holds its flit
function sent_entries(): boolean;
var count: array [entry_t] of 0..8;
begin
  for i: ingress_t do
    for x: entry_t do
      count[x] := 0;
    end;
    for m: middle_t do
      if up[i][m].valid then
        if queue[i][up[i][m].entry].state != sent then
          return false;
        end;
        if queue[i][up[i][m].entry].flit != up[i][m].flit then
          return false;
        end;
        count[up[i][m].entry] := count[up[i][m].entry] + 1;
      end;
    end;
    for x: entry_t do
      if count[x] != (queue[i][x].state = sent ? 1 : 0) then
        return false;
      end;
    end;
  end;
  return true;
end;

-- cluster handshake

-- the data word carries the source ingress switch, because a free data bit would only
-- multiply the states
ruleset i: ingress_t; x: entry_t; id: id_t; e: egress_t do
  rule "handshake"
    lowest_free(i, x) & !ghost[id].live
  ==>
  begin
    clear_entry(i, x);
    queue[i][x].state := waiting;
    queue[i][x].flit.id := id;
    queue[i][x].flit.dest := e;
    queue[i][x].flit.data := i;
    queue[i][x].pinned := false;
    queue[i][x].holder := false;
    ghost[id].live := true;
    ghost[id].dest := e;
    ghost[id].data := i;
  end;
end;

-- matcher and ingress crossbar

ruleset i: ingress_t; x: entry_t; m: middle_t do
  rule "send"
    queue[i][x].state = waiting & !up[i][m].valid & may_request(i, x, m)
  ==>
  begin
    queue[i][x].state := sent;
    up[i][m].valid := true;
    up[i][m].flit := queue[i][x].flit;
    up[i][m].entry := x;
  end;
end;

-- the win returns unregistered and is taken by the ingress switch at the same edge
procedure win_or_loss(i: ingress_t; m: middle_t; win: boolean);
var x: entry_t;
    e: egress_t;
begin
  x := up[i][m].entry;
  if queue[i][x].state != sent then
    error "win or loss for an entry that is not sent";
  end;
  if queue[i][x].flit.id != up[i][m].flit.id then
    error "win or loss for another flit";
  end;
  if win then
    clear_entry(i, x);
  else
    e := queue[i][x].flit.dest;
    queue[i][x].state := waiting;
    queue[i][x].holder := queue[i][x].holder | !other_holder(i, x, m, e);
    queue[i][x].pinned := true;
    queue[i][x].pin := m;
  end;
end;

-- middle switch egress link arbitration

ruleset m: middle_t; e: egress_t do
  rule "arbitrate"
    exists k: ingress_t do
      up[k][m].valid & up[k][m].flit.dest = e
    endexists
  ==>
  var requests: array [ingress_t] of boolean;
      chosen: ingress_t;
      found: boolean;
      won: boolean;
      turn_kept: boolean;
      next_found: boolean;
      k: ingress_t;
  begin
    for j: ingress_t do
      requests[j] := false;
      if up[j][m].valid then
        requests[j] := up[j][m].flit.dest = e;
      end;
    end;

    -- choice
    found := false;
    if !(arbiter[m][e].reserved & !requests[arbiter[m][e].pointer]) then
      for step := 0 to INGRESS - 1 do
        k := (arbiter[m][e].pointer + step) % INGRESS;
        if !found & requests[k] then
          found := true;
          chosen := k;
        end;
      end;
    end;
    won := found & arbiter[m][e].credit > 0;
    turn_kept := won & chosen != arbiter[m][e].pointer & arbiter[m][e].lost[arbiter[m][e].pointer];

    -- lost flags
    for j: ingress_t do
      if requests[j] then
        if !(found & j = chosen) then
          arbiter[m][e].lost[j] := true;
        end;
      end;
    end;

    if found & !won then
      arbiter[m][e].pointer := chosen;
      arbiter[m][e].reserved := true;
    end;

    if won then
      if mo[m][e].valid then
        error "mo register written while full";
      end;
      mo[m][e].valid := true;
      mo[m][e].flit := up[chosen][m].flit;
      arbiter[m][e].credit := arbiter[m][e].credit - 1;
      arbiter[m][e].lost[chosen] := false;
      if !turn_kept then
        next_found := false;
        for step := 1 to INGRESS do
          k := (chosen + step) % INGRESS;
          if !next_found & arbiter[m][e].lost[k] then
            next_found := true;
            arbiter[m][e].pointer := k;
          end;
        end;
        if !next_found then
          arbiter[m][e].pointer := (chosen + 1) % INGRESS;
        end;
        arbiter[m][e].reserved := false;
      end;
    end;

    for j: ingress_t do
      if requests[j] then
        win_or_loss(j, m, won & j = chosen);
        clear_up(j, m);
      end;
    end;
  end;
end;

-- egress switch

ruleset m: middle_t; e: egress_t do
  rule "link FIFO write"
    mo[m][e].valid
  ==>
  begin
    if fifo[e][m].valid then
      error "egress FIFO overflow";
    end;
    fifo[e][m].valid := true;
    fifo[e][m].flit := mo[m][e].flit;
    clear_mo(m, e);
  end;
end;

ruleset e: egress_t do
  rule "slice port"
    exists m: middle_t do fifo[e][m].valid endexists
  ==>
  var found: boolean;
      k: middle_t;
      winner: middle_t;
      f: flit_t;
  begin
    found := false;
    for step := 0 to MIDDLES - 1 do
      k := (slice_pointer[e] + step) % MIDDLES;
      if !found & fifo[e][k].valid then
        found := true;
        winner := k;
      end;
    end;
    f := fifo[e][winner].flit;
    if !ghost[f.id].live then
      error "flit delivered twice";
    end;
    if f.dest != e then
      error "flit delivered at the wrong slice";
    end;
    if ghost[f.id].data != f.data then
      error "flit data changed";
    end;
    undefine ghost[f.id];
    ghost[f.id].live := false;
    clear_fifo(e, winner);
    slice_pointer[e] := (winner + 1) % MIDDLES;
    if credit_return[e][winner] then
      error "credit returned while one is pending";
    end;
    credit_return[e][winner] := true;
  end;
end;

ruleset e: egress_t; m: middle_t do
  rule "credit"
    credit_return[e][m]
  ==>
  begin
    if arbiter[m][e].credit = CREDITS then
      error "credit beyond the egress FIFO depth";
    end;
    arbiter[m][e].credit := arbiter[m][e].credit + 1;
    credit_return[e][m] := false;
  end;
end;

startstate
begin
  for i: ingress_t do
    for x: entry_t do
      clear_entry(i, x);
    end;
    for m: middle_t do
      clear_up(i, m);
    end;
  end;
  for m: middle_t do
    for e: egress_t do
      arbiter[m][e].pointer := 0;
      for k: ingress_t do
        arbiter[m][e].lost[k] := false;
      end;
      arbiter[m][e].reserved := false;
      arbiter[m][e].credit := CREDITS;
      clear_mo(m, e);
      clear_fifo(e, m);
      credit_return[e][m] := false;
    end;
  end;
  for e: egress_t do
    slice_pointer[e] := 0;
  end;
  for id: id_t do
    undefine ghost[id];
    ghost[id].live := false;
  end;
end;

-- ownership and data

invariant "every live flit has exactly one owner and its own data"
  ownership();

invariant "every sent entry is named by exactly one link stage"
  sent_entries();

-- credits

invariant "credits are conserved on every egress link"
  forall m: middle_t do
    forall e: egress_t do
      arbiter[m][e].credit + (mo[m][e].valid ? 1 : 0) + (fifo[e][m].valid ? 1 : 0)
        + (credit_return[e][m] ? 1 : 0) = CREDITS
    endforall
  endforall;

-- holders

invariant "at most one holder for each middle switch and egress switch"
  forall i: ingress_t do
    forall x: entry_t do
      (queue[i][x].state != free & queue[i][x].holder) ->
        (queue[i][x].pinned & !other_holder(i, x, queue[i][x].pin, queue[i][x].flit.dest))
    endforall
  endforall;

liveness "the network can always drain"
  forall id: id_t do !ghost[id].live endforall;
