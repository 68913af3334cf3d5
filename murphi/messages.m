-- Messages between the match pipeline, the sequencers, the tier sides and the
-- two controllers of pme_top, one swap entry on a pair of two-line pages

const
  LINES: 2;
  MAX_REQUESTS: 2;
  QUEUE_SIZE: 2;
  FIFO_DEPTH: 2;
  CONTROLLER_DEPTH: 2;
  BUFFER_LINES: 1;
  ORDER_SPAN: 4;
  SWAPS: 1;

  -- 1: the host uses the lines of the slow page only, wherever they are
  HOST_PAGES: 2;

  -- rule set under check
  --   0 chosen rules
  --   1 a tier side writes a line as soon as it has landed
  --   2 held requests of an aborted swap go to their old location
  --   3 the entry is freed at the remap handshake
  --   4 a tier side acknowledges an abort without waiting for its FIFO
  --   5 a tier side keeps the read returns owed at an abort
  RULES: 0;

  -- 1: check the liveness properties, which takes far longer than the
  -- safety checks on the same configuration
  CHECK_LIVENESS: 0;

  -- resets that may occur, and how many in a run
  RESETS: 1;
  FAST_RESET: 1;
  SLOW_RESET: 1;
  CORE_RESET: 1;

type
  line_t: 0..LINES-1;
  page_t: enum { SLOW, FAST };
  count_t: 0..LINES;
  order_t: 0..ORDER_SPAN-1;
  value_t: 0..7;
  kind_t: enum { HOST_READ, HOST_WRITE, JOB, ENGINE_READ, ENGINE_WRITE };
  entry_state_t: enum { FREE, LIVE, PENDING, RETIRING };
  abort_phase_t: enum { IDLE, REQUEST };
  sequence_t: 0..LINES+1;

  request_t: record
    write: boolean;
    page: page_t;
    line: line_t;
    replay: boolean;
    late: boolean;
    hit: boolean;
    generation: boolean;
    value: value_t;
    home: page_t;
    order: order_t;
  end;

  command_t: record
    kind: kind_t;
    line: line_t;
    value: value_t;
    home: page_t;
    order: order_t;
    epoch: boolean;
    generation: boolean;
  end;

  slot_t: record
    line: line_t;
    value: value_t;
  end;

var
  -- core
  pipe: array[0..MAX_REQUESTS-1] of request_t;
  pipe_count: 0..MAX_REQUESTS;
  queue: array[0..QUEUE_SIZE-1] of request_t;
  queue_count: 0..QUEUE_SIZE;
  entry_state: entry_state_t;
  aborted: boolean;
  generation: boolean;
  committed: count_t;
  started: count_t;
  sequence: array[page_t] of sequence_t;
  written_seen: array[page_t] of count_t;
  epoch: boolean;
  abort_phase: abort_phase_t;
  swaps: 0..SWAPS;
  resets: 0..RESETS;

  -- command FIFOs
  fifo: array[page_t] of array[0..FIFO_DEPTH-1] of command_t;
  fifo_count: array[page_t] of 0..FIFO_DEPTH;

  -- tier sides
  tier_epoch: array[page_t] of boolean;
  job: array[page_t] of boolean;
  job_generation: array[page_t] of boolean;
  reads_left: array[page_t] of count_t;
  written: array[page_t] of count_t;
  incoming: array[page_t] of array[0..BUFFER_LINES-1] of slot_t;
  incoming_count: array[page_t] of 0..BUFFER_LINES;
  discard: array[page_t] of 0..CONTROLLER_DEPTH;
  abort_seen: array[page_t] of boolean;
  flush: array[page_t] of 0..FIFO_DEPTH;
  ack: array[page_t] of boolean;

  -- controllers
  controller: array[page_t] of array[0..CONTROLLER_DEPTH-1] of command_t;
  controller_count: array[page_t] of 0..CONTROLLER_DEPTH;
  memory: array[page_t] of array[line_t] of value_t;

  -- ghost state for the checks
  host_swapped: array[line_t] of boolean;
  data_swapped: array[line_t] of boolean;
  expected: array[page_t] of array[line_t] of value_t;
  accepted: array[page_t] of array[line_t] of order_t;
  delivered: array[page_t] of array[line_t] of order_t;
  read_done: array[page_t] of array[line_t] of boolean;

function other(page: page_t): page_t;
begin
  if page = SLOW then return FAST; else return SLOW; end;
end;

function flip(page: page_t; swapped: boolean): page_t;
begin
  if swapped then return other(page); else return page; end;
end;

-- a line's initial value names its home page and line, bit 0 is the version
function initial(page: page_t; line: line_t): value_t;
begin
  return (page = SLOW ? 0 : 4) + line * 2;
end;

function in_transit(line: line_t): boolean;
begin
  return entry_state != FREE & committed <= line & line < started;
end;

function is_committed(line: line_t): boolean;
begin
  return entry_state != FREE & line < committed;
end;

function in_flight(): 0..20;
var n: 0..20;
begin
  n := pipe_count + queue_count;
  for t: page_t do
    for i: 0..FIFO_DEPTH-1 do
      if i < fifo_count[t] & (fifo[t][i].kind = HOST_READ | fifo[t][i].kind = HOST_WRITE) then n := n + 1; end;
    end;
    for i: 0..CONTROLLER_DEPTH-1 do
      if i < controller_count[t] & (controller[t][i].kind = HOST_READ | controller[t][i].kind = HOST_WRITE) then n := n + 1; end;
    end;
  end;
  return n;
end;

function held_refers(): boolean;
begin
  for i: 0..QUEUE_SIZE-1 do
    if i < queue_count & queue[i].hit & queue[i].generation = generation then return true; end;
  end;
  for i: 0..MAX_REQUESTS-1 do
    if i < pipe_count & pipe[i].replay & pipe[i].hit & pipe[i].generation = generation then return true; end;
  end;
  return false;
end;

-- a logical line whose data is lost: reads in flight to it are not checked
procedure forget(home: page_t; line: line_t);
begin
  undefine expected[home][line];
  for i: 0..MAX_REQUESTS-1 do
    if i < pipe_count & !pipe[i].write & pipe[i].home = home & pipe[i].line = line then
      undefine pipe[i].value;
    end;
  end;
  for i: 0..QUEUE_SIZE-1 do
    if i < queue_count & !queue[i].write & queue[i].home = home & queue[i].line = line then
      undefine queue[i].value;
    end;
  end;
  for t: page_t do
    for i: 0..FIFO_DEPTH-1 do
      if i < fifo_count[t] & fifo[t][i].kind = HOST_READ & fifo[t][i].home = home & fifo[t][i].line = line then
        undefine fifo[t][i].value;
      end;
    end;
    for i: 0..CONTROLLER_DEPTH-1 do
      if i < controller_count[t] & controller[t][i].kind = HOST_READ & controller[t][i].home = home & controller[t][i].line = line then
        undefine controller[t][i].value;
      end;
    end;
  end;
end;

procedure push_fifo(t: page_t; c: command_t);
begin
  assert fifo_count[t] < FIFO_DEPTH "command FIFO overflow";
  fifo[t][fifo_count[t]] := c;
  fifo_count[t] := fifo_count[t] + 1;
end;

procedure pop_fifo(t: page_t);
begin
  for i: 0..FIFO_DEPTH-1 do
    if i + 1 < fifo_count[t] then
      fifo[t][i] := fifo[t][i + 1];
    else
      undefine fifo[t][i];
    end;
  end;
  fifo_count[t] := fifo_count[t] - 1;
end;

procedure push_controller(t: page_t; c: command_t);
begin
  assert controller_count[t] < CONTROLLER_DEPTH "controller overflow";
  if c.kind = HOST_READ | c.kind = HOST_WRITE then
    if c.order != delivered[c.home][c.line] then
      error "host request reaches the controller out of acceptance order";
    end;
    delivered[c.home][c.line] := (c.order + 1) % ORDER_SPAN;
    if delivered[c.home][c.line] = accepted[c.home][c.line] then
      delivered[c.home][c.line] := 0;
      accepted[c.home][c.line] := 0;
    end;
  end;
  controller[t][controller_count[t]] := c;
  controller_count[t] := controller_count[t] + 1;
end;

procedure remove_request(i: 0..MAX_REQUESTS-1);
begin
  for j: 0..MAX_REQUESTS-1 do
    if j >= i then
      if j + 1 < pipe_count then
        pipe[j] := pipe[j + 1];
      else
        undefine pipe[j];
      end;
    end;
  end;
  pipe_count := pipe_count - 1;
end;

procedure clear_tier(t: page_t);
begin
  job[t] := false;
  undefine job_generation[t];
  undefine reads_left[t];
  written[t] := 0;
  for i: 0..BUFFER_LINES-1 do undefine incoming[t][i]; end;
  incoming_count[t] := 0;
end;

procedure clear_entry();
begin
  entry_state := FREE;
  aborted := false;
  undefine committed;
  undefine started;
  for t: page_t do
    sequence[t] := LINES + 1;
    written_seen[t] := 0;
  end;
end;

-- every reset aborts the live swap
procedure abort_swap();
begin
  if entry_state = LIVE & !aborted & committed < LINES then
    for l: line_t do
      if committed <= l & l < started then
        forget(SLOW, l);
        forget(FAST, l);
      end;
    end;
    aborted := true;
    started := committed;
    for t: page_t do sequence[t] := LINES + 1; end;
  end;
  epoch := !epoch;
  abort_phase := REQUEST;
end;

-- the tier side takes the abort request
procedure see_abort(t: page_t);
var owed: 0..CONTROLLER_DEPTH;
begin
  abort_seen[t] := true;
  tier_epoch[t] := epoch;
  flush[t] := fifo_count[t];
  owed := 0;
  for i: 0..CONTROLLER_DEPTH-1 do
    if i < controller_count[t] & controller[t][i].kind = ENGINE_READ then owed := owed + 1; end;
  end;
  if RULES != 5 then
    discard[t] := owed;
  end;
  clear_tier(t);
  for i: 0..BUFFER_LINES-1 do undefine incoming[other(t)][i]; end;
  incoming_count[other(t)] := 0;
end;

startstate
begin
  for i: 0..MAX_REQUESTS-1 do undefine pipe[i]; end;
  pipe_count := 0;
  for i: 0..QUEUE_SIZE-1 do undefine queue[i]; end;
  queue_count := 0;
  clear_entry();
  generation := false;
  swaps := 0;
  resets := 0;
  epoch := false;
  abort_phase := IDLE;
  for t: page_t do
    for i: 0..FIFO_DEPTH-1 do undefine fifo[t][i]; end;
    fifo_count[t] := 0;
    tier_epoch[t] := false;
    clear_tier(t);
    discard[t] := 0;
    abort_seen[t] := false;
    flush[t] := 0;
    ack[t] := false;
    for i: 0..CONTROLLER_DEPTH-1 do undefine controller[t][i]; end;
    controller_count[t] := 0;
    for l: line_t do
      memory[t][l] := initial(t, l);
      expected[t][l] := initial(t, l);
      accepted[t][l] := 0;
      delivered[t][l] := 0;
      read_done[t][l] := false;
    end;
  end;
  for l: line_t do
    host_swapped[l] := false;
    data_swapped[l] := false;
  end;
end;

-- host request handshake
ruleset home: page_t; line: line_t; write: boolean do
rule "host request"
  (HOST_PAGES = 2 | home = SLOW) & in_flight() < MAX_REQUESTS
==>
var r: request_t;
begin
  undefine r;
  r.write := write;
  r.page := flip(home, host_swapped[line]);
  r.line := line;
  r.replay := false;
  r.late := entry_state = RETIRING;
  r.home := home;
  r.order := accepted[r.home][line];
  accepted[r.home][line] := (r.order + 1) % ORDER_SPAN;
  if write then
    if isundefined(expected[r.home][line]) then
      r.value := initial(r.home, line);
    else
      r.value := initial(r.home, line) + (expected[r.home][line] % 2 = 0 ? 1 : 0);
    end;
    expected[r.home][line] := r.value;
  elsif !isundefined(expected[r.home][line]) then
    r.value := expected[r.home][line];
  end;
  pipe[pipe_count] := r;
  pipe_count := pipe_count + 1;
end;
end;

-- C3 decision on the oldest request in the pipeline
rule "decide"
  pipe_count > 0
==>
var
  r: request_t;
  hit_committed: boolean;
  hit_transit: boolean;
  older: boolean;
  target: page_t;
  c: command_t;
begin
  r := pipe[0];
  if !r.replay then
    r.hit := entry_state != FREE & !r.late;
    if r.hit then r.generation := generation; else undefine r.generation; end;
  end;
  hit_committed := false;
  hit_transit := false;
  if r.hit then
    if entry_state = FREE | r.generation != generation then
      error "request routed by a freed entry";
    end;
    hit_committed := is_committed(r.line);
    hit_transit := in_transit(r.line);
    if RULES = 2 & r.replay & aborted then
      hit_committed := false;
    end;
  end;
  older := false;
  if !r.replay then
    for i: 0..QUEUE_SIZE-1 do
      if i < queue_count & queue[i].page = r.page & queue[i].line = r.line then older := true; end;
    end;
    for i: 0..MAX_REQUESTS-1 do
      if i > 0 & i < pipe_count & pipe[i].replay & pipe[i].page = r.page & pipe[i].line = r.line then older := true; end;
    end;
  end;
  if hit_transit | older then
    assert queue_count < QUEUE_SIZE "replay queue overflow";
    r.replay := true;
    queue[queue_count] := r;
    queue_count := queue_count + 1;
    remove_request(0);
  else
    target := flip(r.page, r.hit & hit_committed);
    if fifo_count[target] < FIFO_DEPTH then
      if in_transit(r.line) then
        error "host command routed to a line in transit";
      end;
      if target != flip(r.home, data_swapped[r.line]) then
        error "host command routed to the wrong location";
      end;
      undefine c;
      c.kind := (r.write ? HOST_WRITE : HOST_READ);
      c.line := r.line;
      if !isundefined(r.value) then c.value := r.value; end;
      c.home := r.home;
      c.order := r.order;
      push_fifo(target, c);
      remove_request(0);
    end;
  end;
end;

-- replay release, oldest first
rule "release"
  queue_count > 0 & pipe_count < MAX_REQUESTS &
  !(queue[0].hit & queue[0].generation = generation & in_transit(queue[0].line))
==>
begin
  pipe[pipe_count] := queue[0];
  pipe_count := pipe_count + 1;
  for i: 0..QUEUE_SIZE-1 do
    if i + 1 < queue_count then
      queue[i] := queue[i + 1];
    else
      undefine queue[i];
    end;
  end;
  queue_count := queue_count - 1;
end;

-- sequencers
ruleset t: page_t do
rule "sequencer"
  entry_state = LIVE & !aborted & abort_phase = IDLE & sequence[t] <= LINES &
  fifo_count[t] < FIFO_DEPTH &
  (sequence[t] = 0 | sequence[t] - 1 < written_seen[other(t)] + BUFFER_LINES)
==>
var c: command_t;
begin
  undefine c;
  c.epoch := epoch;
  c.generation := generation;
  if sequence[t] = 0 then
    c.kind := JOB;
  else
    c.kind := ENGINE_READ;
    c.line := sequence[t] - 1;
    if started < sequence[t] then started := sequence[t]; end;
  end;
  push_fifo(t, c);
  sequence[t] := sequence[t] + 1;
end;
end;

-- written counts reach core
ruleset t: page_t do
rule "written count"
  entry_state != FREE & !aborted & abort_phase = IDLE & job[t] &
  job_generation[t] = generation & written_seen[t] < written[t]
==>
var n: count_t;
begin
  written_seen[t] := written_seen[t] + 1;
  n := (written_seen[SLOW] < written_seen[FAST] ? written_seen[SLOW] : written_seen[FAST]);
  while committed < n do
    data_swapped[committed] := !data_swapped[committed];
    committed := committed + 1;
  end;
end;
end;

-- remap update
rule "remap update rises"
  entry_state = LIVE & (aborted | committed = LINES) & !held_refers()
==>
begin
  entry_state := PENDING;
end;

rule "remap handshake"
  entry_state = PENDING
==>
begin
  for l: line_t do host_swapped[l] := data_swapped[l]; end;
  if RULES = 3 then
    clear_entry();
  else
    entry_state := RETIRING;
  end;
end;

rule "entry freed"
  entry_state = RETIRING & !held_refers() &
  !(exists i: 0..MAX_REQUESTS-1 do i < pipe_count & !pipe[i].late end)
==>
begin
  clear_entry();
end;

-- A request accepted after the last handshake passes C3 before the next swap
-- of the entry marks a line in transit. The pipeline model checks that timing.
rule "swap starts"
  entry_state = FREE & abort_phase = IDLE & swaps < SWAPS &
  !(exists i: 0..MAX_REQUESTS-1 do i < pipe_count & pipe[i].late end)
==>
begin
  swaps := swaps + 1;
  entry_state := LIVE;
  aborted := false;
  generation := !generation;
  committed := 0;
  started := 0;
  for t: page_t do
    sequence[t] := 0;
    written_seen[t] := 0;
  end;
end;

-- abort handshake, core side
-- The return to zero of the four-phase handshake carries no information, so
-- it is taken as one step.
rule "abort complete"
  abort_phase = REQUEST & ack[SLOW] & ack[FAST]
==>
begin
  abort_phase := IDLE;
  for t: page_t do
    written_seen[t] := 0;
    ack[t] := false;
    abort_seen[t] := false;
    flush[t] := 0;
  end;
end;

-- tier sides
ruleset t: page_t do

rule "tier issues FIFO head"
  fifo_count[t] > 0 & controller_count[t] < CONTROLLER_DEPTH
==>
var c: command_t;
begin
  c := fifo[t][0];
  pop_fifo(t);
  if flush[t] > 0 then flush[t] := flush[t] - 1; end;
  if c.kind = JOB then
    if c.epoch = tier_epoch[t] then
      job[t] := true;
      job_generation[t] := c.generation;
      reads_left[t] := 0;
      written[t] := 0;
    end;
  elsif c.kind = ENGINE_READ then
    if c.epoch = tier_epoch[t] then
      push_controller(t, c);
      if job[t] & job_generation[t] = c.generation then
        reads_left[t] := reads_left[t] + 1;
      end;
    end;
  else
    push_controller(t, c);
  end;
end;

rule "tier writes a landed line"
  job[t] & incoming_count[t] > 0 & controller_count[t] < CONTROLLER_DEPTH &
  written[t] < LINES & incoming[t][0].line = written[t] &
  (RULES = 1 | reads_left[t] > written[t])
==>
var c: command_t;
begin
  undefine c;
  c.kind := ENGINE_WRITE;
  c.line := incoming[t][0].line;
  if !isundefined(incoming[t][0].value) then
    c.value := incoming[t][0].value;
  end;
  c.generation := job_generation[t];
  push_controller(t, c);
  written[t] := written[t] + 1;
  for i: 0..BUFFER_LINES-1 do
    if i + 1 < incoming_count[t] then
      incoming[t][i] := incoming[t][i + 1];
    else
      undefine incoming[t][i];
    end;
  end;
  incoming_count[t] := incoming_count[t] - 1;
end;

rule "tier sees abort request"
  abort_phase = REQUEST & !abort_seen[t]
==>
begin
  see_abort(t);
end;

rule "tier acknowledges abort"
  abort_phase = REQUEST & abort_seen[t] & !ack[t] & (flush[t] = 0 | RULES = 4)
==>
begin
  ack[t] := true;
end;

-- controller, in order for any one line; engine reads return in order
ruleset i: 0..CONTROLLER_DEPTH-1 do
rule "controller executes"
  i < controller_count[t] &
  !(exists j: 0..CONTROLLER_DEPTH-1 do
      j < i & (controller[t][j].line = controller[t][i].line |
               (controller[t][j].kind = ENGINE_READ & controller[t][i].kind = ENGINE_READ)) end)
==>
var
  c: command_t;
  u: page_t;
begin
  c := controller[t][i];
  for j: 0..CONTROLLER_DEPTH-1 do
    if j >= i then
      if j + 1 < controller_count[t] then
        controller[t][j] := controller[t][j + 1];
      else
        undefine controller[t][j];
      end;
    end;
  end;
  controller_count[t] := controller_count[t] - 1;
  switch c.kind
  case HOST_READ:
    if !isundefined(c.value) then
      if isundefined(memory[t][c.line]) then
        error "host read returns an undefined line";
      elsif memory[t][c.line] != c.value then
        error "host read returns the wrong data";
      end;
    end;
  case HOST_WRITE:
    memory[t][c.line] := c.value;
  case ENGINE_WRITE:
    if !read_done[t][c.line] then
      error "engine writes a line before its own read of it";
    end;
    read_done[t][c.line] := false;
    if isundefined(c.value) then
      undefine memory[t][c.line];
    else
      memory[t][c.line] := c.value;
    end;
  case ENGINE_READ:
    read_done[t][c.line] := true;
    u := other(t);
    if discard[t] > 0 then
      discard[t] := discard[t] - 1;
    else
      assert incoming_count[u] < BUFFER_LINES "staging buffer overflow";
      incoming[u][incoming_count[u]].line := c.line;
      if isundefined(memory[t][c.line]) then
        undefine incoming[u][incoming_count[u]].value;
      else
        incoming[u][incoming_count[u]].value := memory[t][c.line];
      end;
      incoming_count[u] := incoming_count[u] + 1;
    end;
  end;
end;
end;

-- reset of one tier, taken as the reset of its controller
rule "tier reset"
  resets < RESETS & abort_phase = IDLE & ((t = FAST & FAST_RESET = 1) | (t = SLOW & SLOW_RESET = 1))
==>
begin
  resets := resets + 1;
  for l: line_t do
    undefine memory[t][l];
    read_done[t][l] := false;
    for home: page_t do
      if flip(home, data_swapped[l]) = t then forget(home, l); end;
    end;
  end;
  for j: 0..CONTROLLER_DEPTH-1 do undefine controller[t][j]; end;
  controller_count[t] := 0;
  discard[t] := 0;
  clear_tier(t);
  for j: 0..BUFFER_LINES-1 do undefine incoming[other(t)][j]; end;
  incoming_count[other(t)] := 0;
  abort_swap();
  see_abort(t);
end;

end;

rule "core reset"
  resets < RESETS & CORE_RESET = 1
==>
var lost: boolean;
begin
  resets := resets + 1;
  lost := entry_state != FREE;
  for l: line_t do
    for home: page_t do
      if lost then forget(home, l); end;
      for i: 0..MAX_REQUESTS-1 do
        if i < pipe_count & pipe[i].write & pipe[i].home = home & pipe[i].line = l then forget(home, l); end;
      end;
      for i: 0..QUEUE_SIZE-1 do
        if i < queue_count & queue[i].write & queue[i].home = home & queue[i].line = l then forget(home, l); end;
      end;
      for t: page_t do
        for i: 0..FIFO_DEPTH-1 do
          if i < fifo_count[t] & fifo[t][i].kind = HOST_WRITE & fifo[t][i].home = home & fifo[t][i].line = l then forget(home, l); end;
        end;
      end;
      accepted[home][l] := 0;
      delivered[home][l] := 0;
    end;
    data_swapped[l] := host_swapped[l];
  end;
  for i: 0..MAX_REQUESTS-1 do undefine pipe[i]; end;
  pipe_count := 0;
  for i: 0..QUEUE_SIZE-1 do undefine queue[i]; end;
  queue_count := 0;
  clear_entry();
  epoch := false;
  abort_phase := IDLE;
  for t: page_t do
    for i: 0..FIFO_DEPTH-1 do undefine fifo[t][i]; end;
    fifo_count[t] := 0;
    tier_epoch[t] := false;
    clear_tier(t);
    discard[t] := 0;
    for i: 0..CONTROLLER_DEPTH-1 do
      if i < controller_count[t] & controller[t][i].kind = ENGINE_READ then discard[t] := discard[t] + 1; end;
    end;
    abort_seen[t] := false;
    flush[t] := 0;
    ack[t] := false;
  end;
end;

liveness "swap finishes and entry frees" CHECK_LIVENESS = 0 | entry_state = FREE & abort_phase = IDLE;
liveness "every request completes" CHECK_LIVENESS = 0 | in_flight() = 0;
