-- Wagga-SB slice pipeline model

const
  FLOWS          : 2;
  WAYS           : 2;
  HOLD_ENTRIES   : 2;
  SEQS           : 8;
  WINDOW         : 3;
  MOST_REQUESTS  : 3;
  OTHER_REQUESTS : 2;
  EVICT_AGE      : 2;

  -- design review fixes, and the payload path from the park in C
  FORWARD_DR1    : true;
  BYPASS_DR2     : true;
  PAYLOAD_FROM_C : true;

type
  flow_t   : 0..FLOWS-1;
  way_t    : 0..WAYS-1;
  entry_t  : 0..HOLD_ENTRIES-1;
  seq_t    : 0..SEQS-1;
  index_t  : 0..MOST_REQUESTS-1;
  count_t  : 0..MOST_REQUESTS;
  held_t   : 0..HOLD_ENTRIES;
  op_kind_t: enum { NoOp, Arrival, Commit, Eviction };
  request_t: enum { Unsent, InBlock, CommitSeen, RetrySeen, ErrorSeen, Refused, Answered };

  way_entry_t : record
    valid    : boolean;
    flow     : flow_t;
    expected : seq_t;
    known    : boolean;
    inflight : boolean;
    held     : held_t;
  end;

  row_t : array [way_t] of way_entry_t;

  op_t : record
    kind  : op_kind_t;
    flow  : flow_t;
    seq   : seq_t;
    head  : boolean;
    entry : entry_t;
  end;

  tag_entry_t : record
    valid : boolean;
    way   : way_t;
    seq   : seq_t;
    age   : 0..EVICT_AGE;
  end;

  payload_t : record
    flow : flow_t;
    seq  : seq_t;
  end;

  -- decision register
  decided_t : record
    valid         : boolean;
    row           : row_t;
    park          : boolean;
    park_entry    : entry_t;
    park_payload  : payload_t;
    park_tag      : tag_entry_t;
    release       : boolean;
    evict         : boolean;
    release_entry : entry_t;
    release_from_c: boolean;
    release_payload : payload_t;
  end;

  inflight_t : record
    valid : boolean;
    acked : boolean;
    flow  : flow_t;
    seq   : seq_t;
  end;

var
  table     : row_t;
  stage_b   : op_t;
  read_data : row_t;
  stage_c   : decided_t;
  written   : boolean;
  written_row : row_t;
  tags      : array [entry_t] of tag_entry_t;
  payloads  : array [entry_t] of payload_t;
  tracker   : array [flow_t] of inflight_t;
  request   : array [flow_t] of array [index_t] of request_t;
  issued    : array [flow_t] of count_t;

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

-- traffic of each source
function requests(f : flow_t) : count_t;
begin
  if f = 0 then return MOST_REQUESTS; else return OTHER_REQUESTS; endif;
end;

function first_seq(f : flow_t) : seq_t;
begin
  if f = 0 then return 6; else return 0; endif;
end;

function oldest_open(f : flow_t) : count_t;
begin
  for i : index_t do
    if i < requests(f) & request[f][i] != Answered then return i; endif;
  endfor;
  return requests(f);
end;

function head_allowed(f : flow_t; i : index_t) : boolean;
begin
  for j : index_t do
    if j < i & request[f][j] != Answered then return false; endif;
  endfor;
  return true;
end;

function may_arrive(f : flow_t; i : index_t) : boolean;
begin
  if i >= requests(f) then return false; endif;
  if request[f][i] = Refused then return true; endif;
  return request[f][i] = Unsent & (i = 0 | request[f][i - 1] != Unsent) & i - oldest_open(f) <= WINDOW;
end;

function source_done(f : flow_t) : boolean;
begin
  return oldest_open(f) = requests(f);
end;

-- The read of stage B is forwarded from C first, then from W.
function current_row() : row_t;
begin
  if stage_c.valid then return stage_c.row; endif;
  if FORWARD_DR1 & written then return written_row; endif;
  return read_data;
end;

function tag_count(row : row_t; f : flow_t) : 0..WAYS;
var n : 0..WAYS;
begin
  n := 0;
  for w : way_t do
    if row[w].valid & row[w].flow = f then n := n + 1; endif;
  endfor;
  return n;
end;

function find_way(row : row_t; f : flow_t) : way_t;
begin
  for w : way_t do
    if row[w].valid & row[w].flow = f then return w; endif;
  endfor;
  error "flow not in the bucket";
end;

function idle(e : way_entry_t) : boolean;
begin
  return e.valid & !e.inflight & e.held = 0;
end;

function has_invalid(row : row_t) : boolean;
begin
  return exists w : way_t do !row[w].valid endexists;
end;

function first_invalid(row : row_t) : way_t;
begin
  for w : way_t do
    if !row[w].valid then return w; endif;
  endfor;
  error "no invalid way";
end;

-- Skip the entry of a park in C, which without the bypass is not yet in the tag array.
function entry_free(e : entry_t) : boolean;
begin
  return !tags[e].valid & !(stage_c.valid & stage_c.park & stage_c.park_entry = e);
end;

function free_entry() : boolean;
begin
  return exists e : entry_t do entry_free(e) endexists;
end;

function first_free_entry() : entry_t;
begin
  for e : entry_t do
    if entry_free(e) then return e; endif;
  endfor;
  error "hold buffer full";
end;

function eviction_due() : boolean;
begin
  return exists e : entry_t do tags[e].valid & tags[e].age = EVICT_AGE endexists;
end;

-- Return true when the arrival in B would open its flow in a valid way, so that the
-- clock edge has to name the victim.
function needs_victim() : boolean;
var row : row_t;
begin
  if stage_b.kind != Arrival then return false; endif;
  row := current_row();
  if tag_count(row, stage_b.flow) > 0 | has_invalid(row) then return false; endif;
  if !stage_b.head & !free_entry() then return false; endif;
  return exists w : way_t do idle(row[w]) endexists;
end;

procedure clear_way(var e : way_entry_t);
begin
  e.valid := false;
  undefine e.flow;
  undefine e.expected;
  undefine e.known;
  undefine e.inflight;
  undefine e.held;
end;

function victim_ok(v : way_t) : boolean;
var row : row_t;
begin
  row := current_row();
  if needs_victim() then return idle(row[v]); endif;
  return v = 0;
end;

-- sources and the channel
procedure respond(f : flow_t; s : seq_t; answer : request_t);
var i : count_t;
begin
  i := distance(first_seq(f), s);
  if i >= requests(f) | request[f][i] != InBlock then
    error "response for a request that is not in the block";
  endif;
  request[f][i] := answer;
end;

procedure issue(f : flow_t; s : seq_t);
begin
  assert distance(first_seq(f), s) = issued[f] "request reaches memory out of order or twice";
  assert !tracker[f].valid "two requests of one flow in flight";
  issued[f] := issued[f] + 1;
  tracker[f].valid := true;
  tracker[f].acked := false;
  tracker[f].flow := f;
  tracker[f].seq := s;
end;

-- Decide the op in stage B into the next decision register. The tag array changes at
-- the edge that ends the decision, the table one edge later.
procedure decide(victim : way_t; var next : decided_t);
var row : row_t;
var f : flow_t;
var s : seq_t;
var w : way_t;
var e : entry_t;
var hit : boolean;
var park : boolean;
begin
  row := current_row();
  undefine next;
  next.valid := false;
  if stage_b.kind = NoOp then return; endif;

  next.valid := true;
  next.park := false;
  next.release := false;
  next.evict := false;
  park := false;
  if stage_b.kind != Eviction then
    f := stage_b.flow;
    s := stage_b.seq;
  endif;

  if stage_b.kind = Arrival then
    assert tag_count(row, f) <= 1 "bucket holds one tag twice";
    hit := tag_count(row, f) = 1;
    if hit then
      w := find_way(row, f);
      alias x : row[w] do
        if x.known & s = x.expected & !x.inflight then
          x.expected := seq_add(s, 1);
          x.inflight := true;
          issue(f, s);
        elsif stage_b.head & ((!x.inflight & x.held = 0) | !x.known) then
          x.expected := seq_add(s, 1);
          x.known := true;
          x.inflight := true;
          issue(f, s);
        elsif !x.known | (s = x.expected & x.inflight) | ahead(s, x.expected) then
          if free_entry() & x.held < HOLD_ENTRIES then
            park := true;
          else
            respond(f, s, RetrySeen);
          endif;
        else
          assert distance(first_seq(f), s) < issued[f] "error response to a request that is not behind";
          respond(f, s, ErrorSeen);
        endif;
      endalias;
    elsif has_invalid(row) | idle(row[victim]) then
      if has_invalid(row) then w := first_invalid(row); else w := victim; endif;
      if stage_b.head then
        row[w].valid := true;
        row[w].flow := f;
        row[w].expected := seq_add(s, 1);
        row[w].known := true;
        row[w].inflight := true;
        row[w].held := 0;
        issue(f, s);
      elsif free_entry() then
        row[w].valid := true;
        row[w].flow := f;
        undefine row[w].expected;
        row[w].known := false;
        row[w].inflight := false;
        row[w].held := 0;
        park := true;
      else
        respond(f, s, RetrySeen);
      endif;
    else
      respond(f, s, RetrySeen);
    endif;

    -- Write the tag entry at the edge that ends the park decision. Without the bypass it
    -- goes with the table write one edge later.
    if park then
      e := first_free_entry();
      row[w].held := row[w].held + 1;
      next.park := true;
      next.park_entry := e;
      next.park_payload.flow := f;
      next.park_payload.seq := s;
      next.park_tag.valid := true;
      next.park_tag.way := w;
      next.park_tag.seq := s;
      next.park_tag.age := 0;
      if BYPASS_DR2 then tags[e] := next.park_tag; endif;
    endif;
  endif;

  if stage_b.kind = Commit then
    assert tag_count(row, f) = 1 "commit for a flow that is not in the bucket";
    w := find_way(row, f);
    alias x : row[w] do
      assert x.known & x.inflight & x.expected = seq_add(s, 1) "commit for a request not in flight";
      x.inflight := false;
      undefine tracker[f];
      tracker[f].valid := false;
      respond(f, s, CommitSeen);

      -- release the parked successor in the same table write
      for k : entry_t do
        if !next.release & tags[k].valid & tags[k].way = w & tags[k].seq = x.expected then
          next.release := true;
          next.release_entry := k;
          next.release_from_c := PAYLOAD_FROM_C & stage_c.valid & stage_c.park & stage_c.park_entry = k;
          if next.release_from_c then next.release_payload := stage_c.park_payload; endif;
          undefine tags[k];
          tags[k].valid := false;
          x.held := x.held - 1;
          x.inflight := true;
          x.expected := seq_add(x.expected, 1);
        endif;
      endfor;

      if !next.release then
        assert !(stage_c.valid & stage_c.park & stage_c.park_tag.way = w & stage_c.park_tag.seq = x.expected)
          "commit missed a successor parked one op earlier";
      endif;
    endalias;
  endif;

  if stage_b.kind = Eviction then
    e := stage_b.entry;
    if tags[e].valid & tags[e].age = EVICT_AGE then
      w := tags[e].way;
      next.evict := true;
      next.release_entry := e;
      next.release_from_c := false;
      undefine tags[e];
      tags[e].valid := false;
      row[w].held := row[w].held - 1;
      if !row[w].known & !row[w].inflight & row[w].held = 0 then clear_way(row[w]); endif;
    endif;
  endif;

  next.row := row;
end;

-- One clock edge: B decides, C writes the table, the hold RAM and the tag array, and the
-- new op enters B with the table as it was before this edge.
procedure clock(op : op_t; victim : way_t);
var next : decided_t;
var before : row_t;
var data : payload_t;
begin
  before := table;
  decide(victim, next);

  if stage_c.valid then
    table := stage_c.row;
    written := true;
    written_row := stage_c.row;
    if stage_c.park then
      payloads[stage_c.park_entry] := stage_c.park_payload;
      if !BYPASS_DR2 then tags[stage_c.park_entry] := stage_c.park_tag; endif;
    endif;

    -- read the hold RAM for a release or an eviction
    if stage_c.release | stage_c.evict then
      if stage_c.release_from_c then
        data := stage_c.release_payload;
      else
        data := payloads[stage_c.release_entry];
      endif;
      if stage_c.release then
        issue(data.flow, data.seq);
      else
        respond(data.flow, data.seq, RetrySeen);
      endif;
      undefine payloads[stage_c.release_entry];
    endif;
  else
    written := false;
    undefine written_row;
  endif;

  stage_c := next;
  read_data := before;
  stage_b := op;
end;

procedure make_op(var op : op_t; kind : op_kind_t);
begin
  undefine op;
  op.kind := kind;
end;

startstate
begin
  for w : way_t do
    clear_way(table[w]);
  endfor;
  read_data := table;
  make_op(stage_b, NoOp);
  undefine stage_c;
  stage_c.valid := false;
  written := false;
  undefine written_row;
  for e : entry_t do
    undefine tags[e];
    tags[e].valid := false;
    undefine payloads[e];
  endfor;
  for f : flow_t do
    undefine tracker[f];
    tracker[f].valid := false;
    for i : index_t do
      if i < requests(f) then request[f][i] := Unsent; else undefine request[f][i]; endif;
    endfor;
    issued[f] := 0;
  endfor;
endstartstate;

-- Clock edges, one op a cycle: commit first, then eviction, then an arrival

ruleset f : flow_t; v : way_t do
  rule "cycle with an acknowledgement"
    tracker[f].valid & !tracker[f].acked & victim_ok(v)
  ==>
  var op : op_t;
  begin
    make_op(op, Commit);
    op.flow := f;
    op.seq := tracker[f].seq;
    tracker[f].acked := true;
    clock(op, v);
  endrule;
endruleset;

ruleset e : entry_t; v : way_t do
  rule "cycle with an eviction"
    tags[e].valid & tags[e].age = EVICT_AGE & victim_ok(v)
  ==>
  var op : op_t;
  begin
    make_op(op, Eviction);
    op.entry := e;
    clock(op, v);
  endrule;
endruleset;

ruleset f : flow_t; i : index_t; h : boolean; v : way_t do
  rule "cycle with an arrival"
    !eviction_due() & may_arrive(f, i) & (h -> head_allowed(f, i)) & victim_ok(v)
  ==>
  var op : op_t;
  begin
    make_op(op, Arrival);
    op.flow := f;
    op.seq := seq_add(first_seq(f), i);
    op.head := h;
    request[f][i] := InBlock;
    clock(op, v);
  endrule;
endruleset;

ruleset v : way_t do
  rule "idle cycle"
    !eviction_due() & victim_ok(v)
  ==>
  var op : op_t;
  begin
    make_op(op, NoOp);
    clock(op, v);
  endrule;
endruleset;

rule "epoch tick"
  exists e : entry_t do tags[e].valid & tags[e].age < EVICT_AGE endexists
==>
begin
  for e : entry_t do
    if tags[e].valid & tags[e].age < EVICT_AGE then tags[e].age := tags[e].age + 1; endif;
  endfor;
endrule;

-- Sources

ruleset f : flow_t; i : index_t do
  rule "source takes a response"
    i < requests(f) & (request[f][i] = CommitSeen | request[f][i] = RetrySeen | request[f][i] = ErrorSeen)
  ==>
  begin
    if request[f][i] = RetrySeen then request[f][i] := Refused; else request[f][i] := Answered; endif;
  endrule;
endruleset;

-- Properties

function youngest_row() : row_t;
begin
  if stage_c.valid then return stage_c.row; endif;
  return table;
end;

function parked_on(w : way_t) : held_t;
var n : held_t;
begin
  n := 0;
  for e : entry_t do
    if tags[e].valid & tags[e].way = w then n := n + 1; endif;
  endfor;
  if !BYPASS_DR2 & stage_c.valid & stage_c.park & stage_c.park_tag.way = w then n := n + 1; endif;
  return n;
end;

function counts_match() : boolean;
var row : row_t;
begin
  row := youngest_row();
  for w : way_t do
    if row[w].valid & row[w].held != parked_on(w) then return false; endif;
    if !row[w].valid & parked_on(w) != 0 then return false; endif;
  endfor;
  return true;
end;

function single_tags() : boolean;
var row : row_t;
begin
  row := youngest_row();
  return forall f : flow_t do tag_count(row, f) <= 1 endforall;
end;

invariant "no bucket holds one tag twice"
  single_tags();

invariant "held counts equal the tag array"
  counts_match();

invariant "held counts are zero when traffic drains"
  ((forall f : flow_t do source_done(f) endforall) & stage_b.kind = NoOp & !stage_c.valid)
  -> forall w : way_t do
       (table[w].valid -> (table[w].held = 0 & !table[w].inflight))
       & parked_on(w) = 0
     endforall;

liveness "every source finishes"
  forall f : flow_t do source_done(f) endforall;
