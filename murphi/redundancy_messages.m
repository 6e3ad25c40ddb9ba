-- WINDOWS_APART is the rule that a link's next window opens only after every
-- copy stamped in its previous window has been decided and every copy stamped
-- after that window's close has read the link row. without it a late copy is
-- judged out of window, because the row already holds the next close time, and
-- a window's frame is delivered twice, because the single record cannot tell
-- an old window's late decision from a new one.

-- slots, cycles and the decision age order are left out. requests of different
-- channels are served in any interleaving, which includes the arbiter's end
-- order, so the model checks how many copies are delivered but not which
-- channel's copy it is. rate-constrained links and core reset are left out.

const
  COPIES: 2;
  WINDOWS_APART: true;

  BEFORE: 0;
  OPEN_1: 1;
  GAP: 2;
  OPEN_2: 3;
  AFTER: 4;

  NO_WINDOW: 0;
  QUEUE: 4;

type
  channel_t: scalarset(3);
  copy_index_t: 1..COPIES;
  phase_t: BEFORE..AFTER;
  window_t: NO_WINDOW..2;
  queue_index_t: 0..QUEUE - 1;
  queue_count_t: 0..QUEUE;

  stage_t: enum { LINK_WAIT, BODY, ENDED_LINK_WAIT, DECIDE_WAIT, DONE };
  request_kind_t: enum { READ_LINK, DECIDE };
  reply_kind_t: enum { LINK_DATA, ACCEPTED, REJECTED };

  copy_t: record
    stage: stage_t;
    stamp: phase_t;
    hit: window_t;
    close: window_t;
  end;

  request_t: record
    kind: request_kind_t;
    window: window_t;
  end;

  reply_t: record
    kind: reply_kind_t;
    close: window_t;
  end;

  port_t: record
    started: 0..COPIES;
    copy: array [copy_index_t] of copy_t;
    requests: array [queue_index_t] of request_t;
    request_count: queue_count_t;
    replies: array [queue_index_t] of reply_t;
    reply_count: queue_count_t;
  end;

var
  phase: phase_t;
  close_pending: array [1..2] of boolean;
  link_close: window_t;
  record_valid: boolean;
  record_open: window_t;
  port: array [channel_t] of port_t;
  good_in_window: array [1..2] of boolean;
  delivered: array [1..2] of 0..3;
  late_delivered: 0..6;

-- queues

procedure push_request(var p: port_t; kind: request_kind_t; window: window_t);
begin
  assert p.request_count < QUEUE "request queue overflow";
  p.requests[p.request_count].kind := kind;
  p.requests[p.request_count].window := window;
  p.request_count := p.request_count + 1;
end;

procedure remove_request(var p: port_t; position: queue_index_t);
begin
  for i: queue_index_t do
    if i >= position & i + 1 < p.request_count then
      p.requests[i] := p.requests[i + 1];
    endif;
  endfor;
  p.request_count := p.request_count - 1;
  undefine p.requests[p.request_count];
end;

procedure push_reply(var p: port_t; kind: reply_kind_t; close: window_t);
begin
  assert p.reply_count < QUEUE "reply queue overflow";
  p.replies[p.reply_count].kind := kind;
  if kind = LINK_DATA then
    p.replies[p.reply_count].close := close;
  endif;
  p.reply_count := p.reply_count + 1;
end;

procedure pop_reply(var p: port_t);
begin
  for i: queue_index_t do
    if i + 1 < p.reply_count then
      p.replies[i] := p.replies[i + 1];
    endif;
  endfor;
  p.reply_count := p.reply_count - 1;
  undefine p.replies[p.reply_count];
end;

-- outcome rules

function window_at(stamp: phase_t): window_t;
begin
  if stamp = OPEN_1 then
    return 1;
  elsif stamp = OPEN_2 then
    return 2;
  else
    return NO_WINDOW;
  endif;
end;

function late_by_row(stamp: phase_t; close: window_t): boolean;
begin
  if close = 1 then
    return stamp >= GAP;
  elsif close = 2 then
    return stamp >= AFTER;
  else
    return false;
  endif;
end;

-- late against the latest window opened at the timestamp
function late_at_stamp(stamp: phase_t): boolean;
begin
  return stamp = GAP | stamp = AFTER;
end;

function port_quiet(p: port_t): boolean;
begin
  return p.request_count = 0
       & p.reply_count = 0
       & forall i: copy_index_t do i > p.started | p.copy[i].stage = DONE endforall;
end;

function copy_in_flight(c: copy_t): boolean;
begin
  return c.stage = LINK_WAIT | c.stage = BODY;
end;

procedure finish_copy(var c: copy_t);
begin
  c.stage := DONE;
  undefine c.stamp;
  undefine c.hit;
  undefine c.close;
end;

startstate
begin
  phase := BEFORE;
  close_pending[1] := false;
  close_pending[2] := false;
  link_close := NO_WINDOW;
  record_valid := false;
  undefine record_open;
  for c: channel_t do
    port[c].started := 0;
    undefine port[c].copy;
    undefine port[c].requests;
    port[c].request_count := 0;
    undefine port[c].replies;
    port[c].reply_count := 0;
  endfor;
  good_in_window[1] := false;
  good_in_window[2] := false;
  delivered[1] := 0;
  delivered[2] := 0;
  late_delivered := 0;
end;

-- window bank

rule "window 1 opens"
  phase = BEFORE
==>
begin
  phase := OPEN_1;
  close_pending[1] := true;
end;

-- the loader's close-time write lands before the window closes
rule "window 1 closes"
  phase = OPEN_1 & !close_pending[1]
==>
begin
  phase := GAP;
end;

rule "window 2 opens"
  phase = GAP
  & (!WINDOWS_APART
     | (!close_pending[1]
        & forall c: channel_t do
            forall i: copy_index_t do
              i > port[c].started
              | port[c].copy[i].stage = DONE
              | (port[c].copy[i].stamp = GAP
                 & port[c].copy[i].stage != LINK_WAIT
                 & port[c].copy[i].stage != ENDED_LINK_WAIT)
            endforall
          endforall))
==>
begin
  phase := OPEN_2;
  close_pending[2] := true;
end;

rule "window 2 closes"
  phase = OPEN_2 & !close_pending[2]
==>
begin
  phase := AFTER;
end;

-- loader writes the close time to the link row

ruleset w: 1..2 do
  rule "close time written"
    close_pending[w] & (w = 1 | !close_pending[1])
  ==>
  begin
    link_close := w;
    close_pending[w] := false;
  end;
end;

-- copies from the channel

ruleset c: channel_t do
  rule "first word"
    port[c].started < COPIES
    & (port[c].started = 0 | !copy_in_flight(port[c].copy[port[c].started]))
  ==>
  var i: copy_index_t;
  begin
    port[c].started := port[c].started + 1;
    i := port[c].started;
    port[c].copy[i].stage := LINK_WAIT;
    port[c].copy[i].stamp := phase;
    port[c].copy[i].hit := window_at(phase);
    push_request(port[c], READ_LINK, NO_WINDOW);
  end;

  -- a short or damaged copy may end before its link row arrives
  rule "bad copy ends"
    port[c].started > 0 & copy_in_flight(port[c].copy[port[c].started])
  ==>
  begin
    alias copy: port[c].copy[port[c].started] do
      if copy.stage = LINK_WAIT then
        copy.stage := ENDED_LINK_WAIT;
      else
        finish_copy(copy);
      endif;
    endalias;
  end;

  -- a valid frame lasts 16 cycles or more, longer than the link row read
  rule "good copy ends"
    port[c].started > 0 & port[c].copy[port[c].started].stage = BODY
  ==>
  begin
    alias copy: port[c].copy[port[c].started] do
      if copy.hit != NO_WINDOW then
        good_in_window[copy.hit] := true;
        push_request(port[c], DECIDE, copy.hit);
        copy.stage := DECIDE_WAIT;
      else
        assert late_by_row(copy.stamp, copy.close) = late_at_stamp(copy.stamp)
          "lateness judged on a row that changed after the timestamp";
        if late_by_row(copy.stamp, copy.close) then
          late_delivered := late_delivered + 1;
        endif;
        finish_copy(copy);
      endif;
    endalias;
  end;
end;

-- window table: link row reads and redundancy decisions

procedure serve(var p: port_t; position: queue_index_t);
begin
  alias request: p.requests[position] do
    if request.kind = READ_LINK then
      push_reply(p, LINK_DATA, link_close);
    elsif record_valid & record_open = request.window then
      push_reply(p, REJECTED, NO_WINDOW);
    else
      record_valid := true;
      record_open := request.window;
      push_reply(p, ACCEPTED, NO_WINDOW);
    endif;
  endalias;
  remove_request(p, position);
end;

ruleset c: channel_t do
  rule "table serves the oldest request"
    port[c].request_count > 0
  ==>
  begin
    serve(port[c], 0);
  end;

  -- a link row read goes ahead of a decision read in the port's slot
  ruleset position: queue_index_t do
    rule "link row read overtakes a decision"
      position > 0
      & position < port[c].request_count
      & port[c].requests[position].kind = READ_LINK
      & forall i: queue_index_t do
          i >= position | port[c].requests[i].kind = DECIDE
        endforall
    ==>
    begin
      serve(port[c], position);
    end;
  end;
end;

-- port takes the table's replies

ruleset c: channel_t do
  rule "port takes a reply"
    port[c].reply_count > 0
  ==>
  var found: boolean;
  begin
    found := false;
    alias reply: port[c].replies[0] do
      for i: copy_index_t do
        alias copy: port[c].copy[i] do
          if !found & i <= port[c].started then
            switch reply.kind
            case LINK_DATA:
              if copy.stage = LINK_WAIT then
                copy.close := reply.close;
                copy.stage := BODY;
                found := true;
              elsif copy.stage = ENDED_LINK_WAIT then
                finish_copy(copy);
                found := true;
              endif;
            case ACCEPTED, REJECTED:
              if copy.stage = DECIDE_WAIT then
                if reply.kind = ACCEPTED then
                  delivered[copy.hit] := delivered[copy.hit] + 1;
                endif;
                finish_copy(copy);
                found := true;
              endif;
            endswitch;
          endif;
        endalias;
      endfor;
    endalias;
    if !found then
      error "reply that no copy expects";
    endif;
    pop_reply(port[c]);
  end;
end;

-- properties

invariant "never two deliveries for one window"
  forall w: 1..2 do delivered[w] <= 1 endforall;

invariant "no delivery without a good copy in the window"
  forall w: 1..2 do delivered[w] = 0 | good_in_window[w] endforall;

invariant "one delivery once every copy is decided"
  (forall c: channel_t do port_quiet(port[c]) endforall)
  ->
  (forall w: 1..2 do good_in_window[w] -> delivered[w] = 1 endforall);

-- a state with nothing left to do must have every copy decided

rule "all copies decided"
  phase = AFTER
  & !close_pending[2]
  & forall c: channel_t do port[c].started = COPIES & port_quiet(port[c]) endforall
==>
begin
end;
