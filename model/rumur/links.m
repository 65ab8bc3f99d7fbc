-- Credit links, bank queues, responses, reorder window and configuration barrier
--
-- Every step is one message moving, in any order, so no timing is assumed.
-- Left out: the lane request and bank input registers (a request goes straight
-- into its queue, which keeps one lane's order), the bank pipeline's cycles (an
-- ordered list of two granted requests), the dictionary (a version bit a bank
-- stands for its content, flipped by each write), the tokenizer, sequencer and
-- output queue, and sizes: 2 lanes, 2 banks, 2 credits and queue entries, 2
-- window slots.

const
  LANES: 2;
  BANKS: 2;
  DEPTH: 2;
  SLOTS: 2;
  SEQUENCES: 4;
  PIPELINE: 2;

type
  lane_t: 0..LANES-1;
  bank_t: 0..BANKS-1;
  slot_t: 0..SLOTS-1;
  sequence_t: 0..SEQUENCES-1;
  credit_t: 0..DEPTH;
  version_t: 0..1;

  -- a token's target in a group: no lookup, or one bank
  target_t: 0..BANKS;

  request_t: record
    write: boolean;
    slot: slot_t;
    sequence: sequence_t;
  end;

  response_t: record
    lane: lane_t;
    write: boolean;
    slot: slot_t;
    sequence: sequence_t;
    version: version_t;
  end;

  lane_state_t: enum { NO_LOOKUP, WAITING, DONE };

  entry_t: record
    sequence: sequence_t;
    state: array [lane_t] of lane_state_t;
    bank: array [lane_t] of bank_t;
    version: array [lane_t] of version_t;
  end;

  mode_t: enum { LOOKUPS, DRAIN, CONFIG, WRITE_OUT };

var
  -- top: credits, window, barrier
  credit: array [lane_t] of array [bank_t] of credit_t;
  window: array [slot_t] of entry_t;
  head: slot_t;
  count: 0..SLOTS;
  issue_sequence: sequence_t;
  retire_sequence: sequence_t;
  mode: mode_t;
  expected_version: array [bank_t] of version_t;

  -- credits on the way back to the top
  returning: array [lane_t] of array [bank_t] of credit_t;

  -- bank: one queue a lane, round-robin pointer, pipeline of granted requests
  queue: array [bank_t] of array [lane_t] of record
    entries: array [0..DEPTH-1] of request_t;
    used: 0..DEPTH;
  end;
  pointer: array [bank_t] of lane_t;
  pipeline: array [bank_t] of record
    entries: array [0..PIPELINE-1] of response_t;
    used: 0..PIPELINE;
  end;
  bank_version: array [bank_t] of version_t;

-- Helpers

function next_sequence(s: sequence_t): sequence_t;
begin
  return (s + 1) % SEQUENCES;
end;

function tail(): slot_t;
begin
  return (head + count) % SLOTS;
end;

function lookups_in_flight(): boolean;
begin
  for l: lane_t do
    for b: bank_t do
      if queue[b][l].used > 0 then
        return true;
      end;
    end;
  end;
  for b: bank_t do
    if pipeline[b].used > 0 then
      return true;
    end;
  end;
  return false;
end;

procedure send(l: lane_t; b: bank_t; r: request_t);
begin
  if credit[l][b] = 0 then
    error "request sent without a credit";
  end;
  credit[l][b] := credit[l][b] - 1;
  if queue[b][l].used = DEPTH then
    error "bank queue overflow";
  end;
  queue[b][l].entries[queue[b][l].used] := r;
  queue[b][l].used := queue[b][l].used + 1;
end;

-- Top: issue a group of one token a lane, each to a bank or without a lookup.
-- The request goes straight into the bank's queue for its lane, because the
-- link and the bank input register keep the order of one lane's requests.

ruleset t0: target_t; t1: target_t do
  rule "issue group"
    mode = LOOKUPS & count < SLOTS
    & (t0 = BANKS | credit[0][t0] > 0)
    & (t1 = BANKS | credit[1][t1] > 0)
  ==>
  var
    targets: array [lane_t] of target_t;
    r: request_t;
    s: slot_t;
  begin
    targets[0] := t0;
    targets[1] := t1;
    s := tail();
    window[s].sequence := issue_sequence;
    for l: lane_t do
      if targets[l] = BANKS then
        window[s].state[l] := NO_LOOKUP;
        undefine window[s].bank[l];
        undefine window[s].version[l];
      else
        window[s].state[l] := WAITING;
        window[s].bank[l] := targets[l];
        window[s].version[l] := expected_version[targets[l]];
        r.write := false;
        r.slot := s;
        r.sequence := issue_sequence;
        send(l, targets[l], r);
      end;
    end;
    count := count + 1;
    issue_sequence := next_sequence(issue_sequence);
  end;
end;

-- Top: retire the head group once every looked-up token has its result

rule "retire group"
  count > 0
  & forall l: lane_t do window[head].state[l] != WAITING end
==>
begin
  if window[head].sequence != retire_sequence then
    error "groups retire out of order";
  end;
  retire_sequence := next_sequence(retire_sequence);
  undefine window[head];
  head := (head + 1) % SLOTS;
  count := count - 1;
end;

-- Top: configuration barrier, a packet of one or more writes on lane 0

rule "configuration packet arrives"
  mode = LOOKUPS
==>
begin
  mode := DRAIN;
end;

rule "barrier holds"
  mode = DRAIN & count = 0
==>
begin
  mode := CONFIG;
end;

ruleset b: bank_t do
  rule "send configuration write"
    mode = CONFIG & credit[0][b] > 0
  ==>
  var
    r: request_t;
  begin
    if count != 0 | lookups_in_flight() then
      error "configuration write issued with lookups in flight";
    end;
    r.write := true;
    undefine r.slot;
    undefine r.sequence;
    send(0, b, r);
    mode := WRITE_OUT;
  end;
end;

rule "configuration packet ends"
  mode = CONFIG
==>
begin
  mode := LOOKUPS;
end;

-- Bank: grant the next lane round robin; a write runs alone

function grant_lane(b: bank_t): lane_t;
begin
  for k: 1..LANES do
    if queue[b][(pointer[b] + k) % LANES].used > 0 then
      return (pointer[b] + k) % LANES;
    end;
  end;
  error "no request to grant";
end;

function write_in_pipeline(b: bank_t): boolean;
begin
  for i: 0..PIPELINE-1 do
    if i < pipeline[b].used then
      if pipeline[b].entries[i].write then
        return true;
      end;
    end;
  end;
  return false;
end;

ruleset b: bank_t do
  rule "bank grants"
    pipeline[b].used < PIPELINE
    & (exists l: lane_t do queue[b][l].used > 0 end)
    & !write_in_pipeline(b)
    & !(queue[b][grant_lane(b)].entries[0].write & pipeline[b].used > 0)
  ==>
  var
    lane: lane_t;
    r: request_t;
    p: response_t;
  begin
    lane := grant_lane(b);
    r := queue[b][lane].entries[0];

    if r.write then
      for k: lane_t do
        if k != lane & queue[b][k].used > 0 then
          error "write granted with lookups queued";
        end;
      end;
      bank_version[b] := 1 - bank_version[b];
    end;

    pointer[b] := lane;
    for i: 0..DEPTH-2 do
      queue[b][lane].entries[i] := queue[b][lane].entries[i + 1];
    end;
    undefine queue[b][lane].entries[DEPTH-1];
    queue[b][lane].used := queue[b][lane].used - 1;

    p.lane := lane;
    p.write := r.write;
    p.version := bank_version[b];
    if r.write then
      undefine p.slot;
      undefine p.sequence;
    else
      p.slot := r.slot;
      p.sequence := r.sequence;
    end;
    pipeline[b].entries[pipeline[b].used] := p;
    pipeline[b].used := pipeline[b].used + 1;

    if returning[lane][b] = DEPTH then
      error "credit return overflow";
    end;
    returning[lane][b] := returning[lane][b] + 1;
  end;
end;

-- Links: a credit comes back to the top

ruleset l: lane_t; b: bank_t do
  rule "credit returns"
    returning[l][b] > 0
  ==>
  begin
    returning[l][b] := returning[l][b] - 1;
    if credit[l][b] = DEPTH then
      error "credit counter overflow";
    end;
    credit[l][b] := credit[l][b] + 1;
  end;
end;

-- Bank to top: the oldest response of a bank reaches the window or the configuration logic

ruleset b: bank_t do
  rule "response arrives"
    pipeline[b].used > 0
  ==>
  var
    p: response_t;
    s: slot_t;
  begin
    p := pipeline[b].entries[0];
    for i: 0..PIPELINE-2 do
      pipeline[b].entries[i] := pipeline[b].entries[i + 1];
    end;
    undefine pipeline[b].entries[PIPELINE-1];
    pipeline[b].used := pipeline[b].used - 1;

    if p.write then
      if mode != WRITE_OUT | p.lane != 0 then
        error "configuration response not expected";
      end;
      expected_version[b] := 1 - expected_version[b];
      mode := CONFIG;
    else
      s := p.slot;
      if (s + SLOTS - head) % SLOTS >= count then
        error "response for a free window slot";
      end;
      if window[s].state[p.lane] != WAITING then
        error "response for a lane that expects none";
      end;
      if window[s].bank[p.lane] != b then
        error "response from the wrong bank";
      end;
      if window[s].sequence != p.sequence then
        error "response of another group";
      end;
      if window[s].version[p.lane] != p.version then
        error "lookup answered across a configuration write";
      end;
      window[s].state[p.lane] := DONE;
      undefine window[s].bank[p.lane];
      undefine window[s].version[p.lane];
    end;
  end;
end;

startstate
begin
  for l: lane_t do
    for b: bank_t do
      credit[l][b] := DEPTH;
      returning[l][b] := 0;
      queue[b][l].used := 0;
      undefine queue[b][l].entries;
    end;
  end;
  for b: bank_t do
    pointer[b] := LANES - 1;
    pipeline[b].used := 0;
    undefine pipeline[b].entries;
    bank_version[b] := 0;
    expected_version[b] := 0;
  end;
  undefine window;
  head := 0;
  count := 0;
  issue_sequence := 0;
  retire_sequence := 0;
  mode := LOOKUPS;
end;

-- Properties

invariant "credits are conserved"
  forall l: lane_t do forall b: bank_t do
    credit[l][b] + queue[b][l].used + returning[l][b] = DEPTH
  end end;

invariant "no lookup in flight while a configuration write is out"
  mode = WRITE_OUT -> count = 0;

invariant "the window holds the groups between retirement and issue"
  (retire_sequence + count) % SEQUENCES = issue_sequence;

liveness "the window drains"
  count = 0;

liveness "lookups resume after a configuration packet"
  mode = LOOKUPS;
