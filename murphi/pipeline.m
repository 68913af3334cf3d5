-- Host pipeline C1..C4 of pme_top, one core cycle per firing of "cycle"

const
  LINES: 2;
  QUEUE_SIZE: 2;
  FIFO_DEPTH: 3;
  MAX_REQUESTS: 2;
  ORDER_SPAN: 4;

  -- missed sequencer slots in a row, and cycles from the last commit to the
  -- remap update in the stream run
  SLOT_LIMIT: 4;
  DELAY_LIMIT: 15;

  -- rule set under check
  --   0 chosen rules
  --   1 a released replay is invisible once it leaves the queue
  --   2 the entry is freed at the remap handshake
  --   3 engine commands may take FIFO slots reserved for accepted requests
  --   4 a released replay stays visible to C2 until it has passed C3
  --   5 the remap update rises with held requests still referring to the entry
  --   6 C3 decides on the bits selected in C2, without the same-cycle bypass
  --   7 the head of the replay queue is released without FIFO room for it
  RULES: 0;

  -- 1: the host offers a request to slow page line 0 in every cycle that
  -- host_req_ready is high. Tier back-pressure and commit timing are free
  -- until every line of the swap is committed, then both tiers and
  -- remap_ready run at full speed.
  STREAM: 0;

type
  line_t: 0..LINES-1;
  page_t: enum { SLOW, FAST };
  count_t: 0..LINES;
  order_t: 0..ORDER_SPAN-1;
  queue_index_t: 0..QUEUE_SIZE-1;
  queue_count_t: 0..QUEUE_SIZE;
  fifo_index_t: 0..FIFO_DEPTH-1;
  fifo_count_t: 0..FIFO_DEPTH;
  command_t: enum { NONE, HOST, JOB, READ };
  sequence_t: 0..LINES+1;
  entry_state_t: enum { FREE, LIVE, PENDING, RETIRING };
  offer_t: 0..4;

  request_t: record
    valid: boolean;
    page: page_t;
    line: line_t;
    replay: boolean;
    late: boolean;
    hit: boolean;
    generation: boolean;
    committed: boolean;
    transit: boolean;
    older: boolean;
    home: page_t;
    order: order_t;
  end;

var
  -- pipeline
  c1: request_t;
  c2: request_t;
  c3: request_t;
  c4: request_t;
  c4_target: page_t;
  c4_engine: array[page_t] of command_t;
  host_ready: boolean;

  -- replay queue
  queue: array[queue_index_t] of request_t;
  queue_count: queue_count_t;
  release: boolean;

  -- command FIFOs, core view
  fifo: array[page_t] of array[fifo_index_t] of command_t;
  fifo_count: array[page_t] of fifo_count_t;

  -- match entry and sequencers
  entry_state: entry_state_t;
  generation: boolean;
  committed: count_t;
  started: count_t;
  sequence: array[page_t] of sequence_t;
  reads_left: array[page_t] of count_t;
  starve: array[page_t] of 0..SLOT_LIMIT;

  -- ghost state for the checks
  host_swapped: array[line_t] of boolean;
  data_swapped: array[line_t] of boolean;
  accepted: array[page_t] of array[line_t] of order_t;
  written: array[page_t] of array[line_t] of order_t;
  remap_delay: 0..DELAY_LIMIT;

function other(page: page_t): page_t;
begin
  if page = SLOW then return FAST; else return SLOW; end;
end;

function flip(page: page_t; swapped: boolean): page_t;
begin
  if swapped then return other(page); else return page; end;
end;

procedure clear_request(var r: request_t);
begin
  undefine r;
  r.valid := false;
end;

function in_transit(line: line_t): boolean;
begin
  return entry_state != FREE & committed <= line & line < started;
end;

function is_committed(line: line_t): boolean;
begin
  return entry_state != FREE & line < committed;
end;

function pipe_count(): 0..3;
var n: 0..3;
begin
  n := 0;
  if c1.valid then n := n + 1; end;
  if c2.valid then n := n + 1; end;
  if c3.valid then n := n + 1; end;
  return n;
end;

function in_flight(): 0..QUEUE_SIZE+4;
var n: 0..QUEUE_SIZE+4;
begin
  n := pipe_count() + queue_count;
  if c4.valid then n := n + 1; end;
  return n;
end;

function refers(r: request_t): boolean;
begin
  return r.valid & r.hit & r.generation = generation;
end;

function held_refers(): boolean;
begin
  for i: queue_index_t do
    if i < queue_count & refers(queue[i]) then return true; end;
  end;
  return (c1.valid & c1.replay & refers(c1)) | (c2.valid & c2.replay & refers(c2)) | (c3.valid & c3.replay & refers(c3));
end;

function same_address(a: request_t; b: request_t): boolean;
begin
  return a.valid & b.valid & a.page = b.page & a.line = b.line;
end;

-- C2 compare against held requests that are older than the one in C2
function older_held(r: request_t): boolean;
begin
  if r.replay then
    return RULES = 4 & c3.valid & c3.replay & same_address(c3, r);
  end;
  for i: queue_index_t do
    if i < queue_count & same_address(queue[i], r) then return true; end;
  end;
  if RULES = 1 then
    return false;
  end;
  if RULES = 4 then
    return (c1.valid & c1.replay & same_address(c1, r)) | (c3.valid & c3.replay & same_address(c3, r));
  end;
  return c1.valid & c1.replay & same_address(c1, r);
end;

startstate
begin
  clear_request(c1);
  clear_request(c2);
  clear_request(c3);
  clear_request(c4);
  undefine c4_target;
  for t: page_t do
    c4_engine[t] := NONE;
    for i: fifo_index_t do undefine fifo[t][i]; end;
    fifo_count[t] := 0;
    sequence[t] := LINES + 1;
    undefine reads_left[t];
    starve[t] := 0;
  end;
  host_ready := true;
  for i: queue_index_t do clear_request(queue[i]); end;
  queue_count := 0;
  release := false;
  entry_state := FREE;
  generation := false;
  remap_delay := 0;
  undefine committed;
  undefine started;
  for l: line_t do
    host_swapped[l] := false;
    data_swapped[l] := false;
    for p: page_t do
      accepted[p][l] := 0;
      written[p][l] := 0;
    end;
  end;
end;

ruleset offer: offer_t; pop_fast: boolean; pop_slow: boolean;
        remap_ready: boolean; commit: boolean; start: boolean do
rule "cycle"
  (offer = 0 | (host_ready & in_flight() < MAX_REQUESTS)) &
  (STREAM = 0 |
   (offer = (host_ready & in_flight() < MAX_REQUESTS ? 1 : 0) &
    (entry_state = LIVE & committed < LINES |
     (pop_fast = (fifo_count[FAST] > 0) & pop_slow = (fifo_count[SLOW] > 0) &
      remap_ready = (entry_state = PENDING))))) &
  (!pop_fast | fifo_count[FAST] > 0) &
  (!pop_slow | fifo_count[SLOW] > 0) &
  (!remap_ready | entry_state = PENDING) &
  (!commit | (entry_state = LIVE & committed < reads_left[FAST] & committed < reads_left[SLOW])) &
  (!start | entry_state = FREE)
==>
var
  r: request_t;
  n1: request_t;
  n2: request_t;
  n3: request_t;
  n4: request_t;
  n4_target: page_t;
  n4_engine: array[page_t] of command_t;
  held: boolean;
  route_committed: boolean;
  route_transit: boolean;
  target: page_t;
  host_target: array[page_t] of boolean;
  reserved: 0..4;
  accept: boolean;
  command: command_t;
  new_started: count_t;
  handshake: boolean;
  used: 0..FIFO_DEPTH+8;
  pipe: 0..3;
  ok: boolean;
  room: boolean;
begin
  accept := offer != 0;
  handshake := remap_ready;
  if entry_state != FREE then
    new_started := started;
  else
    new_started := 0;
  end;
  for t: page_t do
    n4_engine[t] := NONE;
    host_target[t] := false;
  end;
  clear_request(n4);
  undefine n4_target;

  -- C3 decision
  if c3.valid then
    r := c3;
    if r.hit then
      if entry_state = FREE | r.generation != generation then
        error "request routed by a freed entry";
      end;
      if RULES = 6 & !r.replay then
        route_committed := r.committed;
        route_transit := r.transit;
      else
        route_committed := is_committed(r.line);
        route_transit := in_transit(r.line);
      end;
    else
      route_committed := false;
      route_transit := false;
    end;
    held := route_transit | r.older;
    if held then
      if queue_count = QUEUE_SIZE then
        error "replay queue overflow";
      end;
      r.replay := true;
      r.older := false;
      undefine r.committed;
      undefine r.transit;
      queue[queue_count] := r;
      queue_count := queue_count + 1;
    else
      target := flip(r.page, r.hit & route_committed);
      if in_transit(r.line) then
        error "host command routed to a line in transit";
      end;
      if target != flip(r.home, data_swapped[r.line]) then
        error "host command routed to the wrong location";
      end;
      n4 := r;
      n4.replay := false;
      undefine n4.hit;
      undefine n4.generation;
      undefine n4.committed;
      undefine n4.transit;
      undefine n4.older;
      undefine n4.late;
      n4_target := target;
      host_target[target] := true;
    end;
  end;

  -- sequencer slots in C3
  pipe := 0;
  if c1.valid then pipe := pipe + 1; end;
  if c2.valid then pipe := pipe + 1; end;
  reserved := pipe;
  if accept then reserved := reserved + 1; end;
  if release then reserved := reserved + 1; end;
  for t: page_t do
    if entry_state != FREE & sequence[t] <= LINES then
      used := fifo_count[t];
      if c4.valid & c4_target = t then used := used + 1; end;
      if c4_engine[t] != NONE then used := used + 1; end;
      if RULES = 3 then
        ok := used + 1 <= FIFO_DEPTH;
      else
        ok := used + reserved + 1 <= FIFO_DEPTH;
      end;
      if !host_target[t] & ok then
        if sequence[t] = 0 then
          command := JOB;
        else
          command := READ;
          if sequence[t] > new_started then new_started := sequence[t]; end;
        end;
        n4_engine[t] := command;
        sequence[t] := sequence[t] + 1;
        starve[t] := 0;
      elsif used + 1 <= FIFO_DEPTH then
        if starve[t] = SLOT_LIMIT then
          error "sequencer starved of command slots";
        end;
        starve[t] := starve[t] + 1;
      end;
    else
      starve[t] := 0;
    end;
  end;

  -- C2 compare, into C3
  if c2.valid then
    n3 := c2;
    if !n3.replay then
      n3.hit := entry_state != FREE & !n3.late;
      if n3.hit then
        n3.generation := generation;
      else
        undefine n3.generation;
      end;
    end;
    if n3.hit then
      n3.committed := is_committed(n3.line);
      n3.transit := in_transit(n3.line);
    else
      undefine n3.committed;
      undefine n3.transit;
    end;
    n3.older := older_held(n3);
  else
    clear_request(n3);
  end;

  n2 := c1;

  -- C1 capture: a released replay goes ahead of new requests
  if release then
    n1 := queue[0];
    for i: queue_index_t do
      if i < QUEUE_SIZE - 1 then queue[i] := queue[i + 1]; end;
    end;
    clear_request(queue[QUEUE_SIZE - 1]);
    queue_count := queue_count - 1;
  elsif accept then
    clear_request(n1);
    n1.valid := true;
    n1.page := (offer <= 2 ? SLOW : FAST);
    n1.line := (offer % 2 = 1 ? 0 : 1);
    n1.replay := false;
    n1.late := entry_state = RETIRING;
    n1.home := flip(n1.page, host_swapped[n1.line]);
    n1.order := accepted[n1.home][n1.line];
    accepted[n1.home][n1.line] := (n1.order + 1) % ORDER_SPAN;
  else
    clear_request(n1);
  end;
  if release & accept then
    error "replay and new request both enter C1";
  end;

  -- tier side drains
  if pop_fast | pop_slow then
    for t: page_t do
      if (t = FAST & pop_fast) | (t = SLOW & pop_slow) then
        if fifo[t][0] = READ then reads_left[t] := reads_left[t] + 1; end;
        for i: fifo_index_t do
          if i + 1 < fifo_count[t] then
            fifo[t][i] := fifo[t][i + 1];
          else
            undefine fifo[t][i];
          end;
        end;
        fifo_count[t] := fifo_count[t] - 1;
      end;
    end;
  end;

  -- C4 writes into the FIFOs
  for t: page_t do
    command := NONE;
    if c4.valid & c4_target = t then
      command := HOST;
      if c4.order != written[c4.home][c4.line] then
        error "request reaches its FIFO out of acceptance order";
      end;
      written[c4.home][c4.line] := (c4.order + 1) % ORDER_SPAN;
      if written[c4.home][c4.line] = accepted[c4.home][c4.line] then
        written[c4.home][c4.line] := 0;
        accepted[c4.home][c4.line] := 0;
      end;
    end;
    if c4_engine[t] != NONE then
      if command != NONE then
        error "host and engine command in C4 for one tier";
      end;
      command := c4_engine[t];
    end;
    if command != NONE then
      if fifo_count[t] = FIFO_DEPTH then
        error "command waits at C4 (host path bound)";
      end;
      fifo[t][fifo_count[t]] := command;
      fifo_count[t] := fifo_count[t] + 1;
    end;
  end;

  c1 := n1;
  c2 := n2;
  c3 := n3;
  c4 := n4;
  if n4.valid then
    c4_target := n4_target;
  else
    undefine c4_target;
  end;
  c4_engine := n4_engine;

  -- match entry
  if entry_state != FREE then
    started := new_started;
  end;
  if commit then
    data_swapped[committed] := !data_swapped[committed];
    committed := committed + 1;
  end;
  if entry_state = PENDING & handshake then
    for l: line_t do host_swapped[l] := !host_swapped[l]; end;
    if RULES = 2 then
      entry_state := FREE;
    else
      entry_state := RETIRING;
    end;
  elsif entry_state = LIVE & committed = LINES & sequence[FAST] > LINES & sequence[SLOW] > LINES & (RULES = 5 | !held_refers()) then
    entry_state := PENDING;
  elsif entry_state = RETIRING then
    if !held_refers() & !((c1.valid & !c1.late) | (c2.valid & !c2.late) | (c3.valid & !c3.late)) then
      entry_state := FREE;
    end;
  end;
  if entry_state = FREE then
    undefine committed;
    undefine started;
    for t: page_t do
      sequence[t] := LINES + 1;
      undefine reads_left[t];
    end;
  end;
  if start then
    entry_state := LIVE;
    generation := !generation;
    committed := 0;
    started := 0;
    for t: page_t do
      sequence[t] := 0;
      reads_left[t] := 0;
    end;
  end;

  -- cycles from the last commit to the remap update
  if STREAM != 0 & entry_state = LIVE & committed = LINES then
    if remap_delay = DELAY_LIMIT then
      error "remap update delayed past the limit";
    end;
    remap_delay := remap_delay + 1;
  else
    remap_delay := 0;
  end;

  -- replay release and host_req_ready for the next cycle
  pipe := pipe_count();
  room := true;
  for t: page_t do
    used := fifo_count[t] + pipe + 1;
    if c4.valid & c4_target = t then used := used + 1; end;
    if c4_engine[t] != NONE then used := used + 1; end;
    if used > FIFO_DEPTH then room := false; end;
  end;
  release := queue_count > 0 & (room | RULES = 7);
  if release & queue[0].hit then
    if queue[0].generation = generation & in_transit(queue[0].line) then
      release := false;
    end;
  end;
  host_ready := room & !release & queue_count + pipe + 1 <= QUEUE_SIZE;
  for t: page_t do
    if starve[t] > 0 then host_ready := false; end;
  end;
end;
end;

liveness "swap finishes and entry frees" STREAM != 0 | entry_state = FREE;
liveness "every request leaves the pipeline" STREAM != 0 | in_flight() = 0 & fifo_count[FAST] = 0 & fifo_count[SLOW] = 0;
liveness "remap update rises" entry_state != LIVE;
