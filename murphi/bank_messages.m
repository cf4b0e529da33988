-- Histogram bank messages

const
  BANKS: 2;
  BINS: 1;
  LOW_SIZE: 2;
  COUNT_LIMIT: 5;
  QUEUE_DEPTH: 2;
  LINK_DEPTH: 1;
  PENDING_DEPTH: 2;
  RESTARTS: 1;

type
  bank_t: scalarset(BANKS);
  bin_t: 0..BINS-1;
  low_t: 0..LOW_SIZE-1;
  count_t: 0..COUNT_LIMIT;
  upper_t: 0..COUNT_LIMIT / LOW_SIZE;
  known_upper_t: -1..COUNT_LIMIT / LOW_SIZE;
  result_t: 0..(COUNT_LIMIT / LOW_SIZE + 2) * LOW_SIZE;
  seq_t: 0..PENDING_DEPTH;
  op_t: enum { UPPER_CARRY, UPPER_READ, UPPER_CLEAR };

  -- bank queue entry, with the ghost count a READ must return
  entry_t: record
    op: op_t;
    bin: bin_t;
    low: low_t;
    flag: boolean;
    seq: seq_t;
    expect: count_t;
    checked: boolean;
  end;

  -- upper request as it crosses to the SDRAM domain
  request_t: record
    op: op_t;
    bank: bank_t;
    bin: bin_t;
  end;

  -- READ context kept by the array until its response
  pending_t: record
    low: low_t;
    flag: boolean;
    seq: seq_t;
    expect: count_t;
    checked: boolean;
  end;

  response_t: record
    upper: upper_t;
    lost: boolean;
  end;

  bin_state_t: record
    low: low_t;
    flag: boolean;
  end;

var
  bin_state: array [bank_t] of array [bin_t] of bin_state_t;
  true_count: array [bank_t] of array [bin_t] of count_t;

  queue: array [bank_t] of array [0..QUEUE_DEPTH-1] of entry_t;
  queue_count: array [bank_t] of 0..QUEUE_DEPTH;

  link: array [0..LINK_DEPTH-1] of request_t;
  link_count: 0..LINK_DEPTH;

  upper: array [bank_t] of array [bin_t] of upper_t;
  lost: array [bank_t] of array [bin_t] of boolean;

  responses: array [0..LINK_DEPTH-1] of response_t;
  response_count: 0..LINK_DEPTH;

  pending: array [0..PENDING_DEPTH-1] of pending_t;
  pending_count: 0..PENDING_DEPTH;

  outstanding: 0..PENDING_DEPTH;
  outstanding_bank: bank_t;
  issue_seq: seq_t;
  expect_seq: seq_t;

  clear_busy: array [bank_t] of boolean;
  clear_pointer: array [bank_t] of bin_t;
  restart_since_clear: boolean;
  upper_valid: boolean;
  restarts_left: 0..RESTARTS;

-- Effective upper count of a bin after every request still queued or crossing
function effective_upper(b: bank_t; x: bin_t): known_upper_t;
var value: known_upper_t;
begin
  if lost[b][x] then value := -1; else value := upper[b][x]; end;

  for i := 0 to LINK_DEPTH-1 do
    if i < link_count & link[i].bank = b & link[i].bin = x then
      if link[i].op = UPPER_CLEAR then value := 0;
      elsif link[i].op = UPPER_CARRY & value >= 0 then value := value + 1;
      end;
    end;
  end;

  for i := 0 to QUEUE_DEPTH-1 do
    if i < queue_count[b] & queue[b][i].bin = x then
      if queue[b][i].op = UPPER_CLEAR then value := 0;
      elsif queue[b][i].op = UPPER_CARRY & value >= 0 then value := value + 1;
      end;
    end;
  end;
  return value;
end;

procedure push_queue(b: bank_t; op: op_t; x: bin_t);
begin
  if queue_count[b] = QUEUE_DEPTH then error "bank queue overflow"; end;
  queue[b][queue_count[b]].op := op;
  queue[b][queue_count[b]].bin := x;
  queue_count[b] := queue_count[b] + 1;
end;

procedure pop_queue(b: bank_t);
begin
  for i := 0 to QUEUE_DEPTH-1 do
    if i + 1 < QUEUE_DEPTH then queue[b][i] := queue[b][i+1]; end;
  end;
  undefine queue[b][QUEUE_DEPTH-1];
  queue_count[b] := queue_count[b] - 1;
end;

-- Check one readout result as the array returns it to the register unit
procedure deliver(entry: pending_t; value: result_t; faked: boolean);
begin
  if outstanding = 0 then error "readout result with no readout outstanding"; end;
  if entry.seq != expect_seq then error "readout result out of request order"; end;
  if entry.checked & upper_valid then
    if faked then error "invented readout result while upper counts valid"; end;
    if value != entry.expect then error "readout result differs from the true count"; end;
  end;

  expect_seq := (expect_seq + 1) % (PENDING_DEPTH + 1);
  outstanding := outstanding - 1;
  if outstanding = 0 then undefine outstanding_bank; end;
end;

startstate "cleared"
begin
  for b: bank_t do
    for x: bin_t do
      bin_state[b][x].low := 0;
      bin_state[b][x].flag := false;
      true_count[b][x] := 0;
      upper[b][x] := 0;
      lost[b][x] := false;
    end;
    undefine queue[b];
    queue_count[b] := 0;
    clear_busy[b] := false;
    undefine clear_pointer[b];
  end;
  undefine link;
  link_count := 0;
  undefine responses;
  response_count := 0;
  undefine pending;
  pending_count := 0;
  outstanding := 0;
  undefine outstanding_bank;
  issue_seq := 0;
  expect_seq := 0;
  restart_since_clear := false;
  upper_valid := true;
  restarts_left := RESTARTS;
end;

-- Bank slots
ruleset b: bank_t; x: bin_t do

  rule "increment"
    queue_count[b] < QUEUE_DEPTH & true_count[b][x] < COUNT_LIMIT
  ==>
  begin
    true_count[b][x] := true_count[b][x] + 1;
    if bin_state[b][x].low = LOW_SIZE - 1 then
      bin_state[b][x].low := 0;
      if bin_state[b][x].flag then
        push_queue(b, UPPER_CARRY, x);
      else
        bin_state[b][x].flag := true;
      end;
    else
      bin_state[b][x].low := bin_state[b][x].low + 1;
    end;
  end;

  rule "sweep"
    queue_count[b] < QUEUE_DEPTH & bin_state[b][x].flag
  ==>
  begin
    bin_state[b][x].flag := false;
    push_queue(b, UPPER_CARRY, x);
  end;

  -- The array takes a readout only while every outstanding one is in the
  -- same bank, because the arbiter may pass a younger READ of another bank
  -- ahead of an older one and results must leave in request order.
  rule "readout"
    queue_count[b] < QUEUE_DEPTH & !clear_busy[b] & outstanding < PENDING_DEPTH
    & (outstanding = 0 | outstanding_bank = b)
  ==>
  begin
    push_queue(b, UPPER_READ, x);
    queue[b][queue_count[b]-1].low := bin_state[b][x].low;
    queue[b][queue_count[b]-1].flag := bin_state[b][x].flag;
    queue[b][queue_count[b]-1].seq := issue_seq;
    queue[b][queue_count[b]-1].expect := true_count[b][x];
    queue[b][queue_count[b]-1].checked := upper_valid;
    issue_seq := (issue_seq + 1) % (PENDING_DEPTH + 1);
    outstanding := outstanding + 1;
    outstanding_bank := b;
  end;

end;

-- Clear sequencer
rule "clear start"
  outstanding = 0 & forall b: bank_t do !clear_busy[b] endforall
==>
begin
  for b: bank_t do
    clear_busy[b] := true;
    clear_pointer[b] := 0;
  end;
  restart_since_clear := false;
  upper_valid := false;
end;

ruleset b: bank_t do
  rule "clear slot"
    clear_busy[b] & queue_count[b] < QUEUE_DEPTH
  ==>
  var x: bin_t;
  begin
    x := clear_pointer[b];
    bin_state[b][x].low := 0;
    bin_state[b][x].flag := false;
    true_count[b][x] := 0;
    push_queue(b, UPPER_CLEAR, x);

    if x = BINS - 1 then
      clear_busy[b] := false;
      undefine clear_pointer[b];
      if forall c: bank_t do !clear_busy[c] endforall then
        upper_valid := !restart_since_clear;
      end;
    else
      clear_pointer[b] := x + 1;
    end;
  end;
end;

-- Arbiter into the SDRAM crossing
ruleset b: bank_t do
  rule "arbiter"
    queue_count[b] > 0 & link_count < LINK_DEPTH
  ==>
  begin
    alias head: queue[b][0] do
      if head.op = UPPER_READ then
        if pending_count = PENDING_DEPTH then error "pending readout overflow"; end;
        pending[pending_count].low := head.low;
        pending[pending_count].flag := head.flag;
        pending[pending_count].seq := head.seq;
        pending[pending_count].expect := head.expect;
        pending[pending_count].checked := head.checked;
        pending_count := pending_count + 1;
      end;
      link[link_count].op := head.op;
      link[link_count].bank := b;
      link[link_count].bin := head.bin;
      link_count := link_count + 1;
    end;
    pop_queue(b);
  end;
end;

-- SDRAM side, one request at a time in order
rule "sdram serve"
  link_count > 0 & (link[0].op != UPPER_READ | response_count < LINK_DEPTH)
==>
begin
  alias request: link[0]; word: upper[request.bank][request.bin];
        gone: lost[request.bank][request.bin] do
    switch request.op
    case UPPER_CARRY:
      if !gone then
        if word = COUNT_LIMIT / LOW_SIZE then error "upper count beyond any true count"; end;
        word := word + 1;
      end;
    case UPPER_CLEAR:
      word := 0;
      gone := false;
    case UPPER_READ:
      if gone then
        responses[response_count].upper := 0;
      else
        responses[response_count].upper := word;
      end;
      responses[response_count].lost := gone;
      response_count := response_count + 1;
    end;
  end;

  for i := 0 to LINK_DEPTH-1 do if i + 1 < LINK_DEPTH then link[i] := link[i+1]; end; end;
  undefine link[LINK_DEPTH-1];
  link_count := link_count - 1;
end;

-- Readout result in the array
rule "response"
  response_count > 0
==>
var value: result_t;
begin
  if pending_count = 0 then error "upper response with no READ pending"; end;

  alias entry: pending[0]; answer: responses[0] do
    value := (answer.upper + (entry.flag ? 1 : 0)) * LOW_SIZE + entry.low;
    if answer.lost & entry.checked & upper_valid then
      error "readout of a lost upper count while upper counts valid";
    end;
    deliver(entry, value, false);
  end;

  for i := 0 to PENDING_DEPTH-1 do if i + 1 < PENDING_DEPTH then pending[i] := pending[i+1]; end; end;
  undefine pending[PENDING_DEPTH-1];
  pending_count := pending_count - 1;
  for i := 0 to LINK_DEPTH-1 do if i + 1 < LINK_DEPTH then responses[i] := responses[i+1]; end; end;
  undefine responses[LINK_DEPTH-1];
  response_count := response_count - 1;
end;

-- SDRAM domain reset alone
-- Every READ already past the arbiter loses its response, so the array
-- answers each one at once with a zero upper count and drops upper_valid.
rule "sdram restart"
  restarts_left > 0
==>
begin
  restarts_left := restarts_left - 1;
  upper_valid := false;
  restart_since_clear := true;
  for b: bank_t do
    for x: bin_t do
      lost[b][x] := true;
      upper[b][x] := 0;
    end;
  end;
  undefine link;
  link_count := 0;
  undefine responses;
  response_count := 0;

  for i := 0 to PENDING_DEPTH-1 do
    if i < pending_count then
      deliver(pending[i], (pending[i].flag ? 1 : 0) * LOW_SIZE + pending[i].low, true);
    end;
  end;
  undefine pending;
  pending_count := 0;
end;

invariant "every increment counted exactly once"
  forall b: bank_t do forall x: bin_t do
    effective_upper(b, x) < 0 |
    true_count[b][x] = (effective_upper(b, x) + (bin_state[b][x].flag ? 1 : 0)) * LOW_SIZE
                       + bin_state[b][x].low
  endforall endforall;

invariant "upper counts valid only when known"
  upper_valid ->
    forall b: bank_t do forall x: bin_t do effective_upper(b, x) >= 0 endforall endforall;

invariant "readouts tracked"
  pending_count <= outstanding;

liveness "requests drain"
  link_count = 0 & response_count = 0 & pending_count = 0 &
  forall b: bank_t do queue_count[b] = 0 endforall;
