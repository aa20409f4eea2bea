-- Wagga-SB message model

const
  FLOWS         : 2;
  PLANES        : 2;
  SEQS          : 8;
  WINDOW        : 3;
  MOST_REQUESTS : 5;
  OTHER_REQUESTS: 2;
  LINK_DEPTH    : 2;
  CHANNEL_SLOTS : 2;
  EVICT_AGE     : 2;
  RESET_ON      : true;

  -- design review fixes
  HEAD_RULE_DR4 : true;
  WINDOW_DR5    : true;

type
  flow_t    : 0..FLOWS-1;
  plane_t   : 0..PLANES-1;
  seq_t     : 0..SEQS-1;
  index_t   : 0..MOST_REQUESTS-1;
  count_t   : 0..MOST_REQUESTS;
  link_t    : 0..LINK_DEPTH-1;
  fill_t    : 0..LINK_DEPTH;
  slot_t    : 0..CHANNEL_SLOTS-1;
  status_t  : enum { StatusCommit, StatusRetry, StatusError };
  request_t : enum { Unsent, Out, Refused, Answered };

  header_t : record
    flow : flow_t;
    seq  : seq_t;
    head : boolean;
  end;

  response_t : record
    flow   : flow_t;
    seq    : seq_t;
    status : status_t;
  end;

  link_state_t : record
    requests  : array [link_t] of header_t;
    request_count : fill_t;
    responses : array [link_t] of response_t;
    response_count : fill_t;
  end;

  source_t : record
    sent  : count_t;
    state : array [index_t] of request_t;
  end;

  -- one way of the bucket that both flows hash to
  entry_t : record
    valid    : boolean;
    flow     : flow_t;
    expected : seq_t;
    known    : boolean;
    inflight : boolean;
    held     : 0..1;
  end;

  parked_t : record
    valid : boolean;
    flow  : flow_t;
    seq   : seq_t;
    plane : plane_t;
    age   : 0..EVICT_AGE;
  end;

  issued_t : record
    valid : boolean;
    flow  : flow_t;
    seq   : seq_t;
    plane : plane_t;
  end;

var
  source       : array [flow_t] of source_t;
  link         : array [plane_t] of link_state_t;
  way          : entry_t;
  hold         : parked_t;
  channel      : array [slot_t] of issued_t;
  issued       : array [flow_t] of count_t;
  reset_done   : boolean;

-- sequence arithmetic
function seq_add(s : seq_t; n : 0..SEQS) : seq_t;
begin
  return (s + n) % SEQS;
end;

function distance(older : seq_t; newer : seq_t) : seq_t;
begin
  return (newer + SEQS - older) % SEQS;
end;

function ahead(s : seq_t; expected : seq_t) : boolean;
begin
  return distance(expected, s) >= 1 & distance(expected, s) <= WINDOW;
end;

function behind(s : seq_t; expected : seq_t) : boolean;
begin
  return distance(expected, s) > WINDOW;
end;

-- traffic of each source
function requests(f : flow_t) : count_t;
begin
  if f = 0 then return MOST_REQUESTS; else return OTHER_REQUESTS; endif;
end;

function first_seq(f : flow_t) : seq_t;
begin
  if f = 0 then return 6; else return 0; endif;
end;

function seq_of(f : flow_t; i : index_t) : seq_t;
begin
  return seq_add(first_seq(f), i);
end;

function oldest_open(f : flow_t) : count_t;
begin
  for i : index_t do
    if i < requests(f) & source[f].state[i] != Answered then return i; endif;
  endfor;
  return requests(f);
end;

-- Set head when every lower request is answered with commit or error, at each send.
-- Without HEAD_RULE_DR4 every other request of the flow must be answered instead.
function head_for(f : flow_t; i : index_t) : boolean;
begin
  for j : index_t do
    if j < requests(f) & j != i & source[f].state[j] != Answered & source[f].state[j] != Unsent
       & (j < i | !HEAD_RULE_DR4) then
      return false;
    endif;
  endfor;
  return true;
end;

-- Without WINDOW_DR5 a source counts only the requests still out, as if a retry answered them.
function may_send(f : flow_t) : boolean;
var out : count_t;
begin
  if WINDOW_DR5 then return source[f].sent - oldest_open(f) <= WINDOW; endif;
  out := 0;
  for j : index_t do
    if j < source[f].sent & source[f].state[j] = Out then out := out + 1; endif;
  endfor;
  return out <= WINDOW;
end;

function source_done(f : flow_t) : boolean;
begin
  return oldest_open(f) = requests(f);
end;

-- plane links
procedure push_request(p : plane_t; f : flow_t; s : seq_t; h : boolean);
begin
  alias l : link[p] do
    l.requests[l.request_count].flow := f;
    l.requests[l.request_count].seq := s;
    l.requests[l.request_count].head := h;
    l.request_count := l.request_count + 1;
  endalias;
end;

procedure pop_request(p : plane_t);
begin
  alias l : link[p] do
    for k : link_t do
      if k + 1 < l.request_count then l.requests[k] := l.requests[k + 1]; endif;
    endfor;
    l.request_count := l.request_count - 1;
    undefine l.requests[l.request_count];
  endalias;
end;

procedure respond(p : plane_t; f : flow_t; s : seq_t; st : status_t);
begin
  alias l : link[p] do
    assert l.response_count < LINK_DEPTH "response link overflow";
    l.responses[l.response_count].flow := f;
    l.responses[l.response_count].seq := s;
    l.responses[l.response_count].status := st;
    l.response_count := l.response_count + 1;
  endalias;
end;

procedure pop_response(p : plane_t);
begin
  alias l : link[p] do
    for k : link_t do
      if k + 1 < l.response_count then l.responses[k] := l.responses[k + 1]; endif;
    endfor;
    l.response_count := l.response_count - 1;
    undefine l.responses[l.response_count];
  endalias;
end;

function response_room(p : plane_t) : boolean;
begin
  return link[p].response_count < LINK_DEPTH;
end;

-- channel to memory
function channel_free() : boolean;
begin
  for k : slot_t do
    if !channel[k].valid then return true; endif;
  endfor;
  return false;
end;

-- Check order where a request reaches memory. A flow sends fewer than SEQS requests, so
-- the sequence names the request.
procedure issue(f : flow_t; s : seq_t; p : plane_t);
var placed : boolean;
begin
  assert distance(first_seq(f), s) = issued[f] "request reaches memory out of order or twice";
  for k : slot_t do
    assert !(channel[k].valid & channel[k].flow = f) "two requests of one flow in flight";
  endfor;
  issued[f] := issued[f] + 1;
  placed := false;
  for k : slot_t do
    if !placed & !channel[k].valid then
      channel[k].valid := true;
      channel[k].flow := f;
      channel[k].seq := s;
      channel[k].plane := p;
      placed := true;
    endif;
  endfor;
  assert placed "channel overflow";
end;

-- Allow an error only for a request that already reached memory.
procedure answer_error(p : plane_t; f : flow_t; s : seq_t);
begin
  assert distance(first_seq(f), s) < issued[f] "error response to a request that is not behind";
  respond(p, f, s, StatusError);
end;

procedure park(p : plane_t; f : flow_t; s : seq_t);
begin
  hold.valid := true;
  hold.flow := f;
  hold.seq := s;
  hold.plane := p;
  hold.age := 0;
  way.held := way.held + 1;
end;

procedure clear_way();
begin
  way.valid := false;
  undefine way.flow;
  undefine way.expected;
  undefine way.known;
  undefine way.inflight;
  undefine way.held;
end;

procedure clear_hold();
begin
  hold.valid := false;
  undefine hold.flow;
  undefine hold.seq;
  undefine hold.plane;
  undefine hold.age;
end;

procedure open_way(f : flow_t);
begin
  way.valid := true;
  way.flow := f;
  way.known := false;
  way.inflight := false;
  way.held := 0;
  undefine way.expected;
end;

startstate
begin
  for f : flow_t do
    source[f].sent := 0;
    for i : index_t do
      if i < requests(f) then source[f].state[i] := Unsent; else undefine source[f].state[i]; endif;
    endfor;
    issued[f] := 0;
  endfor;
  for p : plane_t do
    undefine link[p].requests;
    undefine link[p].responses;
    link[p].request_count := 0;
    link[p].response_count := 0;
  endfor;
  clear_way();
  clear_hold();
  for k : slot_t do
    channel[k].valid := false;
    undefine channel[k].flow;
    undefine channel[k].seq;
    undefine channel[k].plane;
  endfor;
  reset_done := false;
endstartstate;

-- Sources

ruleset f : flow_t; p : plane_t do
  rule "send a new request"
    source[f].sent < requests(f)
    & may_send(f)
    & link[p].request_count < LINK_DEPTH
  ==>
  var i : index_t;
  begin
    i := source[f].sent;
    push_request(p, f, seq_of(f, i), head_for(f, i));
    source[f].state[i] := Out;
    source[f].sent := source[f].sent + 1;
  endrule;
endruleset;

ruleset f : flow_t; i : index_t; p : plane_t do
  rule "resend a refused request"
    i < requests(f) & source[f].state[i] = Refused & link[p].request_count < LINK_DEPTH
  ==>
  begin
    push_request(p, f, seq_of(f, i), head_for(f, i));
    source[f].state[i] := Out;
  endrule;
endruleset;

ruleset p : plane_t do
  rule "source takes a response"
    link[p].response_count > 0
  ==>
  var i : index_t;
  var d : seq_t;
  begin
    alias r : link[p].responses[0] do
      d := distance(first_seq(r.flow), r.seq);
      if d >= requests(r.flow) then error "response for a sequence never sent"; endif;
      i := d;
      if source[r.flow].state[i] != Out then error "response for a request not outstanding"; endif;
      if r.status = StatusRetry then
        source[r.flow].state[i] := Refused;
      else
        source[r.flow].state[i] := Answered;
      endif;
    endalias;
    pop_response(p);
  endrule;
endruleset;

-- Block: arrivals, one decision each

ruleset p : plane_t; replace : boolean do
  rule "arrival"
    link[p].request_count > 0 & response_room(p) & channel_free()
    & (replace -> (way.valid & way.flow != link[p].requests[0].flow & !way.inflight & way.held = 0))
  ==>
  var f : flow_t;
  var s : seq_t;
  var h : boolean;
  begin
    f := link[p].requests[0].flow;
    s := link[p].requests[0].seq;
    h := link[p].requests[0].head;
    pop_request(p);

    -- Replace an idle way of the other flow. The choice is free because the age rule for
    -- victims only decides between replacing and refusing, and both are explored.
    if replace then clear_way(); endif;

    if way.valid & way.flow = f then
      if way.known & s = way.expected & !way.inflight then
        way.expected := seq_add(s, 1);
        way.inflight := true;
        issue(f, s, p);
      elsif h & ((!way.inflight & way.held = 0) | !way.known) then
        way.expected := seq_add(s, 1);
        way.known := true;
        way.inflight := true;
        issue(f, s, p);
      elsif !way.known | (s = way.expected & way.inflight) | ahead(s, way.expected) then
        if hold.valid then
          respond(p, f, s, StatusRetry);
        else
          park(p, f, s);
        endif;
      elsif behind(s, way.expected) then
        answer_error(p, f, s);
      else
        error "arrival that no decision covers";
      endif;
    elsif !way.valid then
      if h then
        open_way(f);
        way.expected := seq_add(s, 1);
        way.known := true;
        way.inflight := true;
        issue(f, s, p);
      elsif hold.valid then
        respond(p, f, s, StatusRetry);
      else
        open_way(f);
        park(p, f, s);
      endif;
    else
      respond(p, f, s, StatusRetry);
    endif;
  endrule;
endruleset;

-- Block: channel acknowledgements, in any order

ruleset k : slot_t do
  rule "commit"
    channel[k].valid & response_room(channel[k].plane)
  ==>
  var f : flow_t;
  begin
    f := channel[k].flow;
    if !(way.valid & way.flow = f & way.inflight & way.known) then
      error "commit for a flow that is not in flight";
    endif;
    respond(channel[k].plane, f, channel[k].seq, StatusCommit);
    channel[k].valid := false;
    undefine channel[k].flow;
    undefine channel[k].seq;
    undefine channel[k].plane;
    way.inflight := false;

    -- release the parked successor in the same table write
    if hold.valid & hold.flow = f & hold.seq = way.expected then
      way.held := way.held - 1;
      way.inflight := true;
      issue(f, hold.seq, hold.plane);
      way.expected := seq_add(way.expected, 1);
      clear_hold();
    endif;
  endrule;
endruleset;

-- Block: epoch tick and the parked-header timeout

rule "epoch tick"
  hold.valid & hold.age < EVICT_AGE
==>
begin
  hold.age := hold.age + 1;
endrule;

rule "evict a parked header"
  hold.valid & hold.age = EVICT_AGE & response_room(hold.plane)
==>
begin
  if !(way.valid & way.flow = hold.flow & way.held = 1) then
    error "parked header without its flow";
  endif;
  respond(hold.plane, hold.flow, hold.seq, StatusRetry);
  way.held := 0;
  if !way.known & !way.inflight then clear_way(); endif;
  clear_hold();
endrule;

-- Reset of the block with its partners, once: every outstanding request is reported failed.

rule "reset"
  RESET_ON & !reset_done
==>
begin
  for f : flow_t do
    for i : index_t do
      if i < requests(f) & (source[f].state[i] = Out | source[f].state[i] = Refused) then
        source[f].state[i] := Answered;
      endif;
    endfor;
    issued[f] := source[f].sent;
  endfor;
  for p : plane_t do
    undefine link[p].requests;
    undefine link[p].responses;
    link[p].request_count := 0;
    link[p].response_count := 0;
  endfor;
  clear_way();
  clear_hold();
  for k : slot_t do
    channel[k].valid := false;
    undefine channel[k].flow;
    undefine channel[k].seq;
    undefine channel[k].plane;
  endfor;
  reset_done := true;
endrule;

-- Properties

invariant "one flow in at most one way, and its counts match"
  forall f : flow_t do
    (exists k : slot_t do channel[k].valid & channel[k].flow = f endexists)
      = (way.valid & way.flow = f & way.inflight)
    & ((hold.valid & hold.flow = f) = (way.valid & way.flow = f & way.held = 1))
  endforall;

invariant "a way that is not known holds a header"
  way.valid -> (way.known | way.held = 1);

liveness "every source finishes"
  forall f : flow_t do source_done(f) endforall;
