-- Bank pipeline, credit return path and reorder window, cycle by cycle
--
-- One rule is one clock edge. The issue stage chooses freely each cycle between
-- no group, any group its credits and the window allow, and the steps of a
-- configuration packet. Left out: everything before the lane request
-- registers, the hash and the SRAM contents (a hit or miss takes the same
-- cycles), the steps inside a needle write (it runs for any number of cycles),
-- the sequencer's records and output queue (a group retires in the cycle after
-- its last result), and sizes: 2 lanes, 2 banks, 2 credits and queue entries,
-- 3 window slots.

const
  LANES: 2;
  BANKS: 2;
  DEPTH: 2;
  SLOTS: 3;
  SEQUENCES: 6;
  TARGETS: 3;
  GROUP_ACTIONS: 9;

  -- actions of the issue stage in one cycle
  IDLE: 0;
  PACKET_ARRIVES: 10;
  WRITE_FIRST: 11;
  PACKET_ENDS: 13;
  ACTIONS: 14;

type
  lane_t: 0..LANES-1;
  bank_t: 0..BANKS-1;
  slot_t: 0..SLOTS-1;
  sequence_t: 0..SEQUENCES-1;
  credit_t: 0..DEPTH;
  action_t: 0..ACTIONS-1;
  age_t: 0..7;

  -- one request or response as it moves through the registers
  stage_t: record
    valid: boolean;
    write: boolean;
    lane: lane_t;
    slot: slot_t;
    sequence: sequence_t;
    waited: boolean;
    age: age_t;
  end;

  lane_state_t: enum { NO_LOOKUP, WAITING, DONE };

  entry_t: record
    sequence: sequence_t;
    state: array [lane_t] of lane_state_t;
  end;

  mode_t: enum { LOOKUPS, DRAIN, CONFIG, WRITE_OUT };

  bank_state_t: record
    input: array [lane_t] of stage_t;
    queue: array [lane_t] of record
      entries: array [0..DEPTH-1] of stage_t;
      used: 0..DEPTH;
    end;
    pointer: lane_t;
    writing: boolean;
    write_request: stage_t;
    sram: stage_t;
    match: stage_t;
    meta: stage_t;
    response: stage_t;
    credit: array [lane_t] of boolean;
  end;

var
  -- top
  request: array [lane_t] of stage_t;
  request_bank: array [lane_t] of bank_t;
  credit: array [lane_t] of array [bank_t] of credit_t;
  top_response: array [bank_t] of stage_t;
  top_credit: array [bank_t] of array [lane_t] of boolean;
  window: array [slot_t] of entry_t;
  head: slot_t;
  count: 0..SLOTS;
  issue_sequence: sequence_t;
  retire_sequence: sequence_t;
  mode: mode_t;

  -- banks
  bank: array [bank_t] of bank_state_t;

-- Helpers

procedure empty_stage(var s: stage_t);
begin
  undefine s;
  s.valid := false;
end;

function next_sequence(s: sequence_t): sequence_t;
begin
  return (s + 1) % SEQUENCES;
end;

function older(s: stage_t): stage_t;
var
  r: stage_t;
begin
  r := s;
  if s.valid & !s.waited then
    r.age := s.age + 1;
  end;
  return r;
end;

function group_target(action: action_t; l: lane_t): 0..TARGETS-1;
begin
  if l = 0 then
    return (action - 1) % TARGETS;
  else
    return (action - 1) / TARGETS;
  end;
end;

function is_group(action: action_t): boolean;
begin
  return action >= 1 & action <= GROUP_ACTIONS;
end;

function bank_empty(b: bank_t): boolean;
begin
  return !bank[b].writing & !bank[b].sram.valid & !bank[b].match.valid
         & !bank[b].meta.valid & !bank[b].response.valid;
end;

function nothing_in_flight(): boolean;
begin
  for l: lane_t do
    if request[l].valid then
      return false;
    end;
  end;
  for b: bank_t do
    if !bank_empty(b) | top_response[b].valid then
      return false;
    end;
    for l: lane_t do
      if bank[b].input[l].valid | bank[b].queue[l].used > 0 then
        return false;
      end;
    end;
  end;
  return true;
end;

function allowed(action: action_t; finish: boolean): boolean;
var
  t: 0..TARGETS-1;
begin
  -- a write finishes only while one runs
  if finish & !(exists b: bank_t do bank[b].writing end) then
    return false;
  end;
  if is_group(action) then
    if mode != LOOKUPS | count = SLOTS then
      return false;
    end;
    for l: lane_t do
      t := group_target(action, l);
      if t > 0 then
        if credit[l][t - 1] = 0 then
          return false;
        end;
      end;
    end;
    return true;
  end;
  if action = PACKET_ARRIVES then
    return mode = LOOKUPS;
  end;
  if action >= WRITE_FIRST & action < WRITE_FIRST + BANKS then
    return mode = CONFIG & credit[0][action - WRITE_FIRST] > 0;
  end;
  if action = PACKET_ENDS then
    return mode = CONFIG;
  end;
  return action = IDLE;
end;

-- Bank: grant, queue, pipeline registers and credit return register, one clock edge

procedure bank_cycle(b: bank_t; finish: boolean; var next: bank_state_t);
var
  candidate: array [lane_t] of boolean;
  from_queue: array [lane_t] of boolean;
  winner: stage_t;
  lane: lane_t;
  found: boolean;
  blocked: boolean;
  q: 0..DEPTH;
begin
  next := bank[b];

  -- requests at the arbiter: the queue head, or the input register of an empty queue
  for l: lane_t do
    from_queue[l] := bank[b].queue[l].used > 0;
    candidate[l] := from_queue[l] | bank[b].input[l].valid;
  end;

  -- round-robin grant; a write waits for an empty pipeline, and nothing is granted
  -- while it runs or while its response is in the bank response register
  blocked := bank[b].writing;
  if bank[b].response.valid then
    blocked := blocked | bank[b].response.write;
  end;
  found := false;
  if !blocked then
    for k: 1..LANES do
      if !found & candidate[(bank[b].pointer + k) % LANES] then
        lane := (bank[b].pointer + k) % LANES;
        found := true;
      end;
    end;
  end;
  if found then
    if from_queue[lane] then
      winner := bank[b].queue[lane].entries[0];
    else
      winner := bank[b].input[lane];
    end;
    if winner.write & !bank_empty(b) then
      found := false;
    end;
  end;

  -- pipeline registers; the key SRAMs capture the granted request's row at this edge
  empty_stage(next.sram);
  next.match := older(bank[b].sram);
  next.meta := older(bank[b].match);
  next.response := older(bank[b].meta);
  if bank[b].writing & finish then
    if next.response.valid then
      error "write response meets a lookup";
    end;
    next.writing := false;
    next.response := bank[b].write_request;
    empty_stage(next.write_request);
  end;

  for l: lane_t do
    next.credit[l] := false;
  end;

  if found then
    next.pointer := lane;
    next.credit[lane] := true;
    if from_queue[lane] then
      for i: 0..DEPTH-2 do
        next.queue[lane].entries[i] := bank[b].queue[lane].entries[i + 1];
      end;
      empty_stage(next.queue[lane].entries[DEPTH-1]);
      next.queue[lane].used := bank[b].queue[lane].used - 1;
    end;
    if winner.write then
      next.writing := true;
      next.write_request := winner;
    else
      next.sram := older(winner);
    end;
  end;

  -- input registers that were not granted join their queues; one that met no
  -- other request, no older request of its lane and no write must have been granted
  for l: lane_t do
    if bank[b].input[l].valid & !(found & lane = l & !from_queue[l]) then
      if !blocked & !from_queue[l] & !bank[b].input[l].write
         & !(exists k: lane_t do k != l & candidate[k] end) then
        error "uncontended lookup not granted in its first cycle";
      end;
      q := next.queue[l].used;
      if q = DEPTH then
        error "bank queue overflow";
      end;
      next.queue[l].entries[q] := bank[b].input[l];
      next.queue[l].entries[q].waited := true;
      undefine next.queue[l].entries[q].age;
      next.queue[l].used := q + 1;
    end;
  end;

  -- input registers load from the lane request registers
  for l: lane_t do
    if request[l].valid & request_bank[l] = b then
      next.input[l] := older(request[l]);
    else
      empty_stage(next.input[l]);
    end;
  end;
end;

-- One clock edge of the whole design

ruleset action: action_t; finish: boolean do
  rule "clock"
    allowed(action, finish)
  ==>
  var
    next_bank: array [bank_t] of bank_state_t;
    next_request: array [lane_t] of stage_t;
    next_request_bank: array [lane_t] of bank_t;
    next_window: array [slot_t] of entry_t;
    next_head: slot_t;
    next_count: 0..SLOTS;
    t: 0..TARGETS-1;
    s: slot_t;
    r: stage_t;
    retire: boolean;
  begin
    next_window := window;
    next_head := head;
    next_count := count;

    -- window entries written from the top response registers (lookup cycle 7)
    for b: bank_t do
      r := top_response[b];
      if r.valid then
        if r.write then
          if mode != WRITE_OUT | r.lane != 0 then
            error "configuration response not expected";
          end;
          mode := CONFIG;
        else
          if !r.waited & r.age != 6 then
            error "uncontended lookup not written into the window in cycle 7";
          end;
          s := r.slot;
          if (s + SLOTS - head) % SLOTS >= count then
            error "response for a free window slot";
          end;
          if window[s].sequence != r.sequence then
            error "response of another group";
          end;
          if next_window[s].state[r.lane] != WAITING then
            error "second response for one token";
          end;
          next_window[s].state[r.lane] := DONE;
        end;
      end;
    end;

    -- sequencer retires the head group once its results are registered
    retire := count > 0 & forall l: lane_t do window[head].state[l] != WAITING end;
    if retire then
      if window[head].sequence != retire_sequence then
        error "groups retire out of order";
      end;
      retire_sequence := next_sequence(retire_sequence);
      undefine next_window[head];
      next_head := (head + 1) % SLOTS;
      next_count := next_count - 1;
    end;

    -- credit counters take the registered returns
    for b: bank_t do
      for l: lane_t do
        if top_credit[b][l] then
          if credit[l][b] = DEPTH then
            error "credit counter overflow";
          end;
          credit[l][b] := credit[l][b] + 1;
        end;
      end;
    end;

    -- banks
    for b: bank_t do
      bank_cycle(b, finish, next_bank[b]);
    end;

    -- top response and credit registers
    for b: bank_t do
      top_response[b] := older(bank[b].response);
      for l: lane_t do
        top_credit[b][l] := bank[b].credit[l];
      end;
    end;

    -- issue: lane request registers, credits and window allocation
    for l: lane_t do
      empty_stage(next_request[l]);
      undefine next_request_bank[l];
    end;
    if is_group(action) then
      s := (head + count) % SLOTS;
      next_window[s].sequence := issue_sequence;
      for l: lane_t do
        t := group_target(action, l);
        if t = 0 then
          next_window[s].state[l] := NO_LOOKUP;
        else
          next_window[s].state[l] := WAITING;
          credit[l][t - 1] := credit[l][t - 1] - 1;
          next_request[l].valid := true;
          next_request[l].write := false;
          next_request[l].lane := l;
          next_request[l].slot := s;
          next_request[l].sequence := issue_sequence;
          next_request[l].waited := false;
          next_request[l].age := 0;
          next_request_bank[l] := t - 1;
        end;
      end;
      next_count := next_count + 1;
      issue_sequence := next_sequence(issue_sequence);
    end;

    -- configuration barrier
    if action = PACKET_ARRIVES then
      mode := DRAIN;
    end;
    if mode = DRAIN & count = 0 then
      if !nothing_in_flight() then
        error "window empty with a lookup in flight";
      end;
      mode := CONFIG;
    end;
    if action >= WRITE_FIRST & action < WRITE_FIRST + BANKS then
      credit[0][action - WRITE_FIRST] := credit[0][action - WRITE_FIRST] - 1;
      next_request[0].valid := true;
      next_request[0].write := true;
      next_request[0].lane := 0;
      next_request[0].waited := true;
      next_request_bank[0] := action - WRITE_FIRST;
      mode := WRITE_OUT;
    end;
    if action = PACKET_ENDS then
      mode := LOOKUPS;
    end;

    bank := next_bank;
    request := next_request;
    request_bank := next_request_bank;
    window := next_window;
    head := next_head;
    count := next_count;
  end;
end;

startstate
begin
  for l: lane_t do
    empty_stage(request[l]);
    undefine request_bank[l];
    for b: bank_t do
      credit[l][b] := DEPTH;
    end;
  end;
  for b: bank_t do
    empty_stage(top_response[b]);
    for l: lane_t do
      top_credit[b][l] := false;
      empty_stage(bank[b].input[l]);
      bank[b].queue[l].used := 0;
      for i: 0..DEPTH-1 do
        empty_stage(bank[b].queue[l].entries[i]);
      end;
      bank[b].credit[l] := false;
    end;
    bank[b].pointer := LANES - 1;
    bank[b].writing := false;
    empty_stage(bank[b].write_request);
    empty_stage(bank[b].sram);
    empty_stage(bank[b].match);
    empty_stage(bank[b].meta);
    empty_stage(bank[b].response);
  end;
  undefine window;
  head := 0;
  count := 0;
  issue_sequence := 0;
  retire_sequence := 0;
  mode := LOOKUPS;
end;

-- Properties

function in_flight(l: lane_t; b: bank_t): 0..DEPTH + 4;
var
  n: 0..DEPTH + 4;
begin
  n := bank[b].queue[l].used;
  if request[l].valid & request_bank[l] = b then
    n := n + 1;
  end;
  if bank[b].input[l].valid then
    n := n + 1;
  end;
  if bank[b].credit[l] then
    n := n + 1;
  end;
  if top_credit[b][l] then
    n := n + 1;
  end;
  return n;
end;

invariant "credits are conserved"
  forall l: lane_t do forall b: bank_t do credit[l][b] + in_flight(l, b) = DEPTH end end;

invariant "a write runs alone in its bank"
  forall b: bank_t do
    bank[b].writing -> !bank[b].sram.valid & !bank[b].match.valid & !bank[b].meta.valid
  end;

invariant "no lookup in flight while a configuration write is out"
  mode = WRITE_OUT -> count = 0;

cover "a request waits in a queue"
  exists b: bank_t do exists l: lane_t do bank[b].queue[l].used > 0 end end;

cover "a request joins a waiting one"
  exists b: bank_t do exists l: lane_t do bank[b].queue[l].used > 0 & bank[b].input[l].valid end end;

cover "two banks answer one lane in one cycle"
  top_response[0].valid & top_response[1].valid & !top_response[0].write & !top_response[1].write
  & top_response[0].lane = top_response[1].lane;

cover "the window is full"
  count = SLOTS;

liveness "the window drains"
  count = 0;

liveness "lookups resume after a configuration packet"
  mode = LOOKUPS;
