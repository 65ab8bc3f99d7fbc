-- Bank pipeline, credit return path, result stores, reorder window, prefetch
-- sets and head register, cycle by cycle
--
-- One rule is one clock edge. The issue stage chooses freely each cycle between
-- no group, any group its credits, the window and the result stores allow, and
-- the steps of a configuration packet, and the sequencer chooses freely whether
-- it takes the head register (its stalls on the output queue). A lookup's
-- result is the lookup itself (its group and lane), so the head register can
-- check that it read the right entry. Left out: everything before the lane
-- request registers, the hash and the SRAM contents (a hit or miss takes the
-- same cycles), the steps inside a needle write (it runs for any number of
-- cycles), the sequencer's records and output queue, the store's sub-banks
-- (a set's selects are its group's bank and entry for each lane, and every
-- entry can be read at once), and sizes: 2 lanes, 2 banks, 2 credits and queue
-- entries, 2 window slots, 2 prefetch sets and 2 store entries a bank. With two
-- entries a bank no lane holds more requests at a bank than its credits allow,
-- so a request never joins an older one of its lane in a bank's queue.
--
-- The sequence numbers are the model's own. They count from the oldest group
-- that has not reached the head register, since every head load renumbers
-- them down by one, so the group whose entries wait for their release is
-- SEQUENCES - 1. Counting from the oldest group rather than from reset divides
-- the states by SEQUENCES and changes no cycle.
--
-- The liveness properties are checked on this model with one window slot (see
-- pipeline_liveness.m), because Rumur proves them after the search on one
-- thread. Here the search alone takes 132 s for 2,696,688 states on two
-- threads, while the one-set model took 312 s for 1,622,560 states with both
-- properties, three quarters of it in the proof.
const
  LANES: 2;
  BANKS: 2;
  DEPTH: 2;
  SLOTS: 2;
  SETS: 2;
  ENTRIES: 2;
  -- groups in the window, the prefetch sets and the head register
  SEQUENCES: 5;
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
  set_t: 0..SETS-1;
  entry_t: 0..ENTRIES-1;
  sequence_t: 0..SEQUENCES-1;
  credit_t: 0..DEPTH;
  action_t: 0..ACTIONS-1;
  age_t: 0..7;

  -- one request or response as it moves through the registers; entry is the tag
  stage_t: record
    valid: boolean;
    write: boolean;
    lane: lane_t;
    entry: entry_t;
    sequence: sequence_t;
    waited: boolean;
    age: age_t;
  end;

  -- a window slot or a prefetch set: where each lane's result sits
  group_t: record
    valid: boolean;
    sequence: sequence_t;
    lookup: array [lane_t] of boolean;
    bank: array [lane_t] of bank_t;
    entry: array [lane_t] of entry_t;
  end;

  -- a result store entry; owned is the model's own record of the allocation
  store_entry_t: record
    full: boolean;
    sequence: sequence_t;
    lane: lane_t;
    owned: boolean;
    owner_sequence: sequence_t;
    owner_lane: lane_t;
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
  window: array [slot_t] of group_t;
  window_head: slot_t;
  count: 0..SLOTS;
  issue_sequence: sequence_t;
  mode: mode_t;

  -- result stores and their bookkeeping in the issue stage
  store: array [bank_t] of array [entry_t] of store_entry_t;
  allocate: array [bank_t] of entry_t;
  used: array [bank_t] of 0..ENTRIES;
  release: array [bank_t] of entry_t;
  release_count: array [bank_t] of 0..LANES;

  -- prefetch sets and head register; an emptied set keeps its group while it
  -- is the taken set, since its selects name the entries to release
  prefetch: array [set_t] of group_t;
  fill_set: set_t;
  head_set: set_t;
  head_valid: boolean;
  taken: boolean;
  taken_set: set_t;

  -- banks
  bank: array [bank_t] of bank_state_t;

-- Helpers

procedure empty_stage(var s: stage_t);
begin
  undefine s;
  s.valid := false;
end;

procedure empty_group(var g: group_t);
begin
  undefine g;
  g.valid := false;
end;

procedure empty_entry(var e: store_entry_t);
begin
  undefine e;
  e.full := false;
  e.owned := false;
end;

function other(s: set_t): set_t;
begin
  return (s + 1) % SETS;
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

-- lookups of a group at one bank
function at_bank(action: action_t; b: bank_t): 0..LANES;
var
  n: 0..LANES;
begin
  n := 0;
  for l: lane_t do
    if group_target(action, l) = b + 1 then
      n := n + 1;
    end;
  end;
  return n;
end;

function owned_entries(b: bank_t): 0..ENTRIES;
var
  n: 0..ENTRIES;
begin
  n := 0;
  for e: entry_t do
    if store[b][e].owned then
      n := n + 1;
    end;
  end;
  return n;
end;

function bank_empty(b: bank_t): boolean;
begin
  return !bank[b].writing & !bank[b].sram.valid & !bank[b].match.valid
         & !bank[b].meta.valid & !bank[b].response.valid;
end;

function window_empty(): boolean;
begin
  return count = 0 & !prefetch[0].valid & !prefetch[1].valid & !head_valid;
end;

-- the older set holds a group and every selected full bit is set
function complete(): boolean;
begin
  if !prefetch[head_set].valid then
    return false;
  end;
  for l: lane_t do
    if prefetch[head_set].lookup[l] then
      if !store[prefetch[head_set].bank[l]][prefetch[head_set].entry[l]].full then
        return false;
      end;
    end;
  end;
  return true;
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
    for e: entry_t do
      if store[b][e].full | store[b][e].owned then
        return false;
      end;
    end;
  end;
  return true;
end;

function allowed(action: action_t; finish: boolean; take: boolean): boolean;
var
  t: 0..TARGETS-1;
begin
  -- a write finishes only while one runs, and the sequencer takes only a valid head
  if finish & !(exists b: bank_t do bank[b].writing end) then
    return false;
  end;
  if take & !head_valid then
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
    for b: bank_t do
      if used[b] + at_bank(action, b) > ENTRIES then
        return false;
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

-- Sequence numbers count down by one at each head load

function earlier(s: sequence_t): sequence_t;
begin
  return (s + SEQUENCES - 1) % SEQUENCES;
end;

procedure renumber_stage(var s: stage_t);
begin
  if s.valid & !s.write then
    s.sequence := earlier(s.sequence);
  end;
end;

procedure renumber_group(var g: group_t);
begin
  if !isundefined(g.sequence) then
    g.sequence := earlier(g.sequence);
  end;
end;

procedure renumber();
begin
  issue_sequence := earlier(issue_sequence);
  for l: lane_t do
    renumber_stage(request[l]);
  end;
  for s: slot_t do
    renumber_group(window[s]);
  end;
  for s: set_t do
    renumber_group(prefetch[s]);
  end;
  for b: bank_t do
    renumber_stage(top_response[b]);
    for l: lane_t do
      renumber_stage(bank[b].input[l]);
      for i: 0..DEPTH-1 do
        renumber_stage(bank[b].queue[l].entries[i]);
      end;
    end;
    renumber_stage(bank[b].sram);
    renumber_stage(bank[b].match);
    renumber_stage(bank[b].meta);
    renumber_stage(bank[b].response);
    for e: entry_t do
      if store[b][e].full then
        store[b][e].sequence := earlier(store[b][e].sequence);
      end;
      if store[b][e].owned then
        store[b][e].owner_sequence := earlier(store[b][e].owner_sequence);
      end;
    end;
  end;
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

ruleset action: action_t; finish: boolean; take: boolean do
  rule "clock"
    allowed(action, finish, take)
  ==>
  var
    next_bank: array [bank_t] of bank_state_t;
    next_request: array [lane_t] of stage_t;
    next_request_bank: array [lane_t] of bank_t;
    next_window: array [slot_t] of group_t;
    next_window_head: slot_t;
    next_count: 0..SLOTS;
    next_store: array [bank_t] of array [entry_t] of store_entry_t;
    next_used: array [bank_t] of 0..ENTRIES;
    next_release_count: array [bank_t] of 0..LANES;
    next_prefetch: array [set_t] of group_t;
    next_fill_set: set_t;
    next_head_set: set_t;
    next_head_valid: boolean;
    next_taken: boolean;
    next_taken_set: set_t;
    load_head: boolean;
    t: 0..TARGETS-1;
    s: slot_t;
    b: bank_t;
    e: entry_t;
    k: 0..LANES;
    r: stage_t;
  begin
    next_window := window;
    next_window_head := window_head;
    next_count := count;
    next_store := store;
    next_used := used;
    next_prefetch := prefetch;
    next_fill_set := fill_set;
    next_head_set := head_set;
    next_head_valid := head_valid;

    -- store entries written from the top response registers (lookup cycle 7)
    for rb: bank_t do
      r := top_response[rb];
      if r.valid then
        if r.write then
          if mode != WRITE_OUT | r.lane != 0 then
            error "configuration response not expected";
          end;
          mode := CONFIG;
        else
          if !r.waited & r.age != 6 then
            error "uncontended lookup not written into its store in cycle 7";
          end;
          e := r.entry;
          if !store[rb][e].owned then
            error "result written into a free store entry";
          end;
          if store[rb][e].owner_sequence != r.sequence | store[rb][e].owner_lane != r.lane then
            error "result written into another lookup's store entry";
          end;
          if store[rb][e].full then
            error "second result for one store entry";
          end;
          next_store[rb][e].full := true;
          next_store[rb][e].sequence := r.sequence;
          next_store[rb][e].lane := r.lane;
        end;
      end;
    end;

    -- head register loads the older set's group once every selected full bit is set
    load_head := complete() & (!head_valid | take);
    next_taken := load_head;
    undefine next_taken_set;
    if load_head then
      cover "the head register loads on consecutive edges from alternating sets"
        taken & taken_set != head_set;
      alias group: prefetch[head_set] do
        if group.sequence != 0 then
          error "groups leave the window out of order";
        end;
        for l: lane_t do
          if group.lookup[l] then
            alias result: store[group.bank[l]][group.entry[l]] do
              if result.sequence != group.sequence | result.lane != l then
                error "head register takes another lookup's result";
              end;
            end;
          end;
        end;
      end;
      next_prefetch[head_set].valid := false;
      next_head_set := other(head_set);
      next_taken_set := head_set;
      next_head_valid := true;
    elsif take then
      next_head_valid := false;
    end;

    -- full bits fall one edge after the head load, from the taken set's selects
    for rb: bank_t do
      next_release_count[rb] := 0;
    end;
    if taken then
      alias group: prefetch[taken_set] do
        for l: lane_t do
          if group.lookup[l] then
            b := group.bank[l];
            e := group.entry[l];
            if !store[b][e].full then
              error "released entry is not full";
            end;
            if store[b][e].sequence != SEQUENCES - 1 | store[b][e].lane != l then
              error "released entry holds another lookup's result";
            end;
            if e != release[b] then
              error "store entries freed out of order";
            end;
            release[b] := (e + 1) % ENTRIES;
            empty_entry(next_store[b][e]);
            next_release_count[b] := next_release_count[b] + 1;
          end;
        end;
      end;
    end;

    -- the issue stage counts the entries free one further edge later
    for rb: bank_t do
      next_used[rb] := used[rb] - release_count[rb];
    end;

    -- the set to fill takes the oldest slot once it is empty, which frees the slot
    if count > 0 & !prefetch[fill_set].valid then
      cover "a set is refilled one edge after its group was taken"
        taken & taken_set = fill_set;
      next_prefetch[fill_set] := window[window_head];
      undefine next_window[window_head];
      next_window[window_head].valid := false;
      next_window_head := (window_head + 1) % SLOTS;
      next_count := next_count - 1;
      next_fill_set := other(fill_set);
    end;
    for p: set_t do
      if !next_prefetch[p].valid & !(next_taken & next_taken_set = p) then
        empty_group(next_prefetch[p]);
      end;
    end;

    -- credit counters take the registered returns
    for rb: bank_t do
      for l: lane_t do
        if top_credit[rb][l] then
          if credit[l][rb] = DEPTH then
            error "credit counter overflow";
          end;
          credit[l][rb] := credit[l][rb] + 1;
        end;
      end;
    end;

    -- banks
    for rb: bank_t do
      bank_cycle(rb, finish, next_bank[rb]);
    end;

    -- top response and credit registers
    for rb: bank_t do
      top_response[rb] := older(bank[rb].response);
      for l: lane_t do
        top_credit[rb][l] := bank[rb].credit[l];
      end;
    end;

    -- issue: lane request registers, credits, window slot and store entries
    for l: lane_t do
      empty_stage(next_request[l]);
      undefine next_request_bank[l];
    end;
    if is_group(action) then
      s := (window_head + count) % SLOTS;
      empty_group(next_window[s]);
      next_window[s].valid := true;
      next_window[s].sequence := issue_sequence;
      for l: lane_t do
        t := group_target(action, l);
        next_window[s].lookup[l] := t > 0;
        if t > 0 then
          -- lane l takes the entry after those of the lower lanes at its bank
          k := 0;
          for m: lane_t do
            if m < l & group_target(action, m) = t then
              k := k + 1;
            end;
          end;
          e := (allocate[t - 1] + k) % ENTRIES;
          if next_store[t - 1][e].owned then
            error "store entry allocated twice";
          end;
          next_store[t - 1][e].owned := true;
          next_store[t - 1][e].owner_sequence := issue_sequence;
          next_store[t - 1][e].owner_lane := l;
          next_window[s].bank[l] := t - 1;
          next_window[s].entry[l] := e;

          credit[l][t - 1] := credit[l][t - 1] - 1;
          next_request[l].valid := true;
          next_request[l].write := false;
          next_request[l].lane := l;
          next_request[l].entry := e;
          next_request[l].sequence := issue_sequence;
          next_request[l].waited := false;
          next_request[l].age := 0;
          next_request_bank[l] := t - 1;
        end;
      end;
      for rb: bank_t do
        allocate[rb] := (allocate[rb] + at_bank(action, rb)) % ENTRIES;
        next_used[rb] := next_used[rb] + at_bank(action, rb);
      end;
      next_count := next_count + 1;
      issue_sequence := next_sequence(issue_sequence);
    end;

    -- configuration barrier
    if action = PACKET_ARRIVES then
      mode := DRAIN;
    end;
    if mode = DRAIN & window_empty() then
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
    window_head := next_window_head;
    count := next_count;
    store := next_store;
    used := next_used;
    release_count := next_release_count;
    prefetch := next_prefetch;
    fill_set := next_fill_set;
    head_set := next_head_set;
    head_valid := next_head_valid;
    taken := next_taken;
    if next_taken then
      taken_set := next_taken_set;
    else
      undefine taken_set;
    end;
    if load_head then
      renumber();
    end;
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

    for e: entry_t do
      empty_entry(store[b][e]);
    end;
    allocate[b] := 0;
    used[b] := 0;
    release[b] := 0;
    release_count[b] := 0;
  end;
  for s: slot_t do
    empty_group(window[s]);
  end;
  window_head := 0;
  count := 0;
  for p: set_t do
    empty_group(prefetch[p]);
  end;
  fill_set := 0;
  head_set := 0;
  head_valid := false;
  taken := false;
  undefine taken_set;
  issue_sequence := 0;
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
  mode = WRITE_OUT -> window_empty();

invariant "the issue stage counts every store entry in use"
  forall b: bank_t do used[b] = owned_entries(b) + release_count[b] end;

invariant "a full store entry is owned"
  forall b: bank_t do forall e: entry_t do store[b][e].full -> store[b][e].owned end end;

invariant "the younger set holds a group only behind the older one"
  prefetch[other(head_set)].valid -> prefetch[head_set].valid;

cover "a request waits in a queue"
  exists b: bank_t do exists l: lane_t do bank[b].queue[l].used > 0 end end;

cover "two banks answer one lane in one cycle"
  top_response[0].valid & top_response[1].valid & !top_response[0].write & !top_response[1].write
  & top_response[0].lane = top_response[1].lane;

cover "the window is full"
  count = SLOTS;

cover "both prefetch sets hold a group"
  prefetch[0].valid & prefetch[1].valid;

cover "every entry of a store is counted in use"
  exists b: bank_t do used[b] = ENTRIES end;

cover "an entry is allocated while another is counted free"
  exists b: bank_t do release_count[b] > 0 & owned_entries(b) > 0 end;

cover "a complete group waits behind the head register"
  head_valid & complete();
