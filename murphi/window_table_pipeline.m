-- the loader is left out. it only takes slot 3 ahead of the register port and
-- never touches a record row, so it adds nothing but delay to a register write.
-- link row reads are kept because they go ahead of decisions in a port's slot.
-- core reset is left out, and decisions use the time-triggered compare only,
-- since the slots, the age order, the bypass and the stalls do not depend on it.
-- frames are not modelled. a port raises a link row read or a decision request
-- in any cycle within the budgets below, so the order checked is request order,
-- which is end order only while every request rises two cycles after its last
-- word. a frame that ends while its port's previous decision is in flight
-- raises its request later. the run has one link row read in all, which holds
-- one slot against a decision. reads on two or three ports at once are left
-- out, since a second read took the run past five minutes. the response bound
-- is checked for the oldest waiting decision only. at most two older decisions
-- wait ahead of a request, so it is issued within three such bounds of it.

const
  PORTS: 3;
  ROWS: 2;
  DECISIONS: 4;
  LINK_READS: 1;
  REGISTER_WRITES: 1;
  DEPTH: 5;

  STALE: 0;
  HOST_VALUE: 3;

  -- the oldest waiting decision is issued in the first slot 0 to 2 that no
  -- write-back and no link row read of the slot's port holds. no other decision
  -- issues while it waits, so only the two in flight can still write back, and
  -- every read holds one slot. with the one read of the budget that is the
  -- fourth port slot, 6 cycles after it became the oldest if the next slot is 3.
  -- one read on each port gives the sixth, 8 cycles.
  OLDEST_WAIT_LIMIT: 6;
  REGISTER_WAIT_LIMIT: 8;

type
  port_t: 0..PORTS - 1;
  slot_t: 0..3;
  row_t: 0..ROWS - 1;
  key_t: 1..2;
  value_t: STALE..HOST_VALUE;
  depth_t: 0..DEPTH;
  queue_t: 0..PORTS;

  access_t: enum { IDLE, DECISION_READ };
  phase_t: enum { FREE, WAITING, IN_FLIGHT };

  entry_t: record
    access: access_t;
    port: port_t;
    slot: slot_t;
    row: row_t;
    key: key_t;
    data: value_t;
    epoch: 0..REGISTER_WRITES;
    expected_valid: boolean;
    expected_record: value_t;
    expected_accept: boolean;
    accepted: boolean;
  end;

  requester_t: record
    link_pending: boolean;
    phase: phase_t;
    decision_row: row_t;
    decision_key: key_t;
  end;

var
  slot: slot_t;
  history: array [depth_t] of entry_t;
  sram: array [row_t] of value_t;
  record_valid: array [row_t] of boolean;
  port: array [port_t] of requester_t;
  register_pending: boolean;
  register_row: row_t;
  register_wait: 0..REGISTER_WAIT_LIMIT;
  register_writes_left: 0..REGISTER_WRITES;
  decisions_left: 0..DECISIONS;
  link_reads_left: 0..LINK_READS;
  window_key: array [row_t] of key_t;

  -- age bits as in the arbiter
  a_before_b: boolean;
  a_before_c: boolean;
  b_before_c: boolean;

  -- arrival order, ties in channel order
  arrival: array [0..PORTS - 1] of port_t;
  arrivals: queue_t;
  oldest_wait: 0..OLDEST_WAIT_LIMIT - 1;

  -- sequential reference, updated in issue order
  sequential_record: array [row_t] of value_t;
  sequential_valid: array [row_t] of boolean;
  epoch: array [row_t] of 0..REGISTER_WRITES;
  key_accepted: array [row_t] of array [key_t] of boolean;

function decision_in_flight(row: row_t): boolean;
begin
  return exists d: depth_t do
           d >= 1 & d <= 4
           & history[d].access = DECISION_READ
           & (d <= 2 | history[d].accepted)
           & history[d].row = row
         endexists;
end;

-- issue, read and decide stages, before the rejected one in its done stage is cleared
function register_conflict(row: row_t): boolean;
begin
  return exists d: depth_t do
           d >= 1 & d <= 3
           & history[d].access = DECISION_READ
           & history[d].row = row
         endexists;
end;

function row_quiet(row: row_t): boolean;
begin
  return !decision_in_flight(row)
       & forall p: port_t do
           port[p].phase != WAITING | port[p].decision_row != row
         endforall;
end;

function pipeline_empty(): boolean;
begin
  return forall d: depth_t do history[d].access = IDLE endforall;
end;

function waiting(p: port_t): boolean;
begin
  return port[p].phase = WAITING;
end;

function blocked(p: port_t): boolean;
begin
  switch p
  case 0:
    return (waiting(1) & !a_before_b) | (waiting(2) & !a_before_c);
  case 1:
    return (waiting(0) & a_before_b) | (waiting(2) & !b_before_c);
  else
    return (waiting(0) & a_before_c) | (waiting(1) & b_before_c);
  endswitch;
end;

procedure clear_entry(var entry: entry_t);
begin
  undefine entry;
  entry.access := IDLE;
end;

-- decision in t + 2

procedure decide(var entry: entry_t);
var
  record_value: value_t;
  bypassed: boolean;
begin
  bypassed := false;
  undefine record_value;
  for d := DEPTH to 3 by -1 do
    if history[d].access = DECISION_READ & history[d].accepted
       & history[d].row = entry.row then
      record_value := history[d].key;
      bypassed := true;
    endif;
  endfor;
  if !bypassed then
    record_value := entry.data;
  endif;

  assert record_valid[entry.row] = entry.expected_valid
    "valid bit differs from the sequential model";
  assert !record_valid[entry.row] | record_value = entry.expected_record
    "record differs from the sequential model";

  entry.accepted := !record_valid[entry.row] | record_value != entry.key;
  assert entry.accepted = entry.expected_accept
    "decision differs from one-at-a-time processing in arrival order";

  undefine entry.data;
  undefine entry.expected_valid;
  undefine entry.expected_record;
  undefine entry.expected_accept;

  if entry.accepted then
    assert !key_accepted[entry.row][entry.key] "two accepts of one key";
    key_accepted[entry.row][entry.key] := true;
    record_valid[entry.row] := true;
  endif;
end;

-- issue in slot

procedure issue_decision(p: port_t);
begin
  assert arrivals > 0 & arrival[0] = p
    "decision issued ahead of an older one";
  for i: 0..PORTS - 2 do
    if i + 1 < arrivals then
      arrival[i] := arrival[i + 1];
    endif;
  endfor;
  arrivals := arrivals - 1;
  undefine arrival[arrivals];
  undefine oldest_wait;

  alias entry: history[0] do
    entry.access := DECISION_READ;
    entry.port := p;
    entry.slot := slot;
    entry.row := port[p].decision_row;
    entry.key := port[p].decision_key;
    entry.data := sram[entry.row];
    entry.epoch := epoch[entry.row];
    entry.expected_valid := sequential_valid[entry.row];
    if sequential_valid[entry.row] then
      entry.expected_record := sequential_record[entry.row];
    endif;
    entry.expected_accept := !sequential_valid[entry.row]
                             | sequential_record[entry.row] != entry.key;
    entry.accepted := false;
    if entry.expected_accept then
      sequential_record[entry.row] := entry.key;
      sequential_valid[entry.row] := true;
    endif;
  endalias;
  port[p].phase := IN_FLIGHT;
end;

procedure issue_port_slot(s: port_t);
var
  take: array [port_t] of boolean;
  takes: 0..PORTS;
begin
  if history[4].access = DECISION_READ & history[4].accepted then
    assert history[4].slot = s "write-back outside the slot of its decision";
    assert history[4].epoch = epoch[history[4].row]
      "register write overwritten by an older decision";
    sram[history[4].row] := history[4].key;
  elsif port[s].link_pending then
    port[s].link_pending := false;
  else
    takes := 0;
    for p: port_t do
      take[p] := waiting(p) & !blocked(p);
      if take[p] then
        takes := takes + 1;
      endif;
    endfor;
    assert takes <= 1 "two decisions in one slot";
    assert arrivals = 0 | takes = 1 "oldest decision passed over in a free slot";
    for p: port_t do
      if take[p] then
        issue_decision(p);
      endif;
    endfor;
  endif;
end;

procedure issue_register();
begin
  if register_pending & !register_conflict(register_row) then
    sram[register_row] := HOST_VALUE;
    sequential_record[register_row] := HOST_VALUE;
    epoch[register_row] := epoch[register_row] + 1;
    for k: key_t do
      key_accepted[register_row][k] := false;
    endfor;
    register_pending := false;
    undefine register_row;
    register_wait := 0;
  endif;
end;

startstate
begin
  slot := 0;
  for d: depth_t do
    clear_entry(history[d]);
  endfor;
  for r: row_t do
    sram[r] := STALE;
    record_valid[r] := false;
    window_key[r] := 1;
    sequential_record[r] := STALE;
    sequential_valid[r] := false;
    epoch[r] := 0;
    for k: key_t do
      key_accepted[r][k] := false;
    endfor;
  endfor;
  for p: port_t do
    port[p].link_pending := false;
    port[p].phase := FREE;
    undefine port[p].decision_row;
    undefine port[p].decision_key;
  endfor;
  a_before_b := true;
  a_before_c := true;
  b_before_c := true;
  undefine arrival;
  arrivals := 0;
  undefine oldest_wait;
  register_pending := false;
  undefine register_row;
  register_wait := 0;
  register_writes_left := REGISTER_WRITES;
  decisions_left := DECISIONS;
  link_reads_left := LINK_READS;
end;

-- copies of the next frame of a link arrive only once its row is quiet

ruleset r: row_t do
  rule "next window of the link"
    window_key[r] = 1 & row_quiet(r)
  ==>
  begin
    window_key[r] := 2;
  end;
end;

-- one core cycle

-- every port may raise a decision request in the same cycle, and one link row
-- read or register write joins them. a request raised in cycle t is taken for
-- the slot of t + 1 at the earliest, as the arbiter computes its takes a cycle
-- ahead.

const
  OTHER_LINK: 1;
  OTHER_REGISTER: OTHER_LINK + PORTS;
  OTHERS: OTHER_REGISTER + ROWS;

type
  choice_t: 0..ROWS;

function can_raise(a, b, c: choice_t; other: 0..OTHERS - 1): boolean;
var
  choice: array [port_t] of choice_t;
  count: 0..PORTS;
begin
  choice[0] := a;
  choice[1] := b;
  choice[2] := c;
  count := 0;
  for p: port_t do
    if choice[p] != 0 then
      if port[p].phase != FREE then
        return false;
      endif;
      count := count + 1;
    endif;
  endfor;
  if count > decisions_left then
    return false;
  endif;
  if other >= OTHER_REGISTER then
    return !register_pending & register_writes_left > 0;
  elsif other >= OTHER_LINK then
    return !port[other - OTHER_LINK].link_pending & link_reads_left > 0;
  else
    return true;
  endif;
end;

procedure raise_requests(a, b, c: choice_t; other: 0..OTHERS - 1);
var
  choice: array [port_t] of choice_t;
  raised: array [port_t] of boolean;
begin
  choice[0] := a;
  choice[1] := b;
  choice[2] := c;
  for p: port_t do
    raised[p] := choice[p] != 0;
    if raised[p] then
      port[p].phase := WAITING;
      port[p].decision_row := choice[p] - 1;
      port[p].decision_key := window_key[port[p].decision_row];
      arrival[arrivals] := p;
      arrivals := arrivals + 1;
      decisions_left := decisions_left - 1;
    endif;
  endfor;

  if other >= OTHER_REGISTER then
    register_pending := true;
    register_row := other - OTHER_REGISTER;
    register_writes_left := register_writes_left - 1;
  elsif other >= OTHER_LINK then
    port[other - OTHER_LINK].link_pending := true;
    link_reads_left := link_reads_left - 1;
  endif;

  -- age bits in the arrival cycle
  if raised[0] then
    a_before_b := raised[1] | !waiting(1);
    a_before_c := raised[2] | !waiting(2);
  else
    if raised[1] then
      a_before_b := waiting(0);
    endif;
    if raised[2] then
      a_before_c := waiting(0);
    endif;
  endif;
  if raised[1] then
    b_before_c := raised[2] | !waiting(2);
  elsif raised[2] then
    b_before_c := waiting(1);
  endif;

  -- no blocked term reads an age bit unless both its ports wait, so a bit is
  -- returned to its reset value then. the arbiter keeps the stale value, which
  -- would only multiply the states.
  if !(waiting(0) & waiting(1)) then
    a_before_b := true;
  endif;
  if !(waiting(0) & waiting(2)) then
    a_before_c := true;
  endif;
  if !(waiting(1) & waiting(2)) then
    b_before_c := true;
  endif;
end;

ruleset a: choice_t; b: choice_t; c: choice_t; other: 0..OTHERS - 1 do
  rule "core cycle"
    can_raise(a, b, c, other)
  ==>
  begin
    -- shift
    for d := DEPTH to 1 by -1 do
      history[d] := history[d - 1];
    endfor;
    clear_entry(history[0]);

    -- issue
    if slot = 3 then
      issue_register();
    else
      issue_port_slot(slot);
    endif;

    -- decide and report
    if history[2].access = DECISION_READ then
      decide(history[2]);
    endif;
    if history[3].access = DECISION_READ & !history[3].accepted then
      undefine history[3].row;
      undefine history[3].key;
      undefine history[3].epoch;
    endif;
    if history[5].access = DECISION_READ then
      undefine history[5].port;
      undefine history[5].slot;
      undefine history[5].epoch;
    endif;

    -- bounded response
    if !isundefined(oldest_wait) then
      assert oldest_wait < OLDEST_WAIT_LIMIT - 1
        "oldest decision not issued within its bound";
      oldest_wait := oldest_wait + 1;
    endif;
    if slot = 3 & register_pending then
      assert register_wait < REGISTER_WAIT_LIMIT "register write never served";
      register_wait := register_wait + 1;
    endif;

    raise_requests(a, b, c, other);
    if arrivals > 0 & isundefined(oldest_wait) then
      oldest_wait := 0;
    endif;

    -- a port drops its request after done, so the next one rises a cycle later
    if history[4].access = DECISION_READ then
      alias requester: port[history[4].port] do
        requester.phase := FREE;
        undefine requester.decision_row;
        undefine requester.decision_key;
      endalias;
      if !history[4].accepted then
        clear_entry(history[4]);
      endif;
    endif;

    slot := (slot + 1) % 4;
  end;
end;

-- properties

invariant "sram and valid bits equal the sequential model when idle"
  pipeline_empty()
  ->
  forall r: row_t do
    record_valid[r] = sequential_valid[r]
    & sram[r] = sequential_record[r]
  endforall;
