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

  -- forwards and bypasses of the slice
  FORWARD_DR1    : true;
  BYPASS_DR2     : true;
  MATCH_W        : true;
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
  source_t : enum { NoRelease, FromList, FromW, FromC };

  way_entry_t : record
    valid    : boolean;
    flow     : flow_t;
    expected : seq_t;
    known    : boolean;
    inflight : boolean;
    held     : held_t;
  end;

  row_t : array [way_t] of way_entry_t;

  -- An op carries what stage A found for it: the successor match of a commit
  -- and whether the commit reserved an issue credit.
  op_t : record
    kind      : op_kind_t;
    flow      : flow_t;
    seq       : seq_t;
    head      : boolean;
    way       : way_t;
    entry     : entry_t;
    match     : boolean;
    may_issue : boolean;
  end;

  tag_entry_t : record
    valid : boolean;
    way   : way_t;
    seq   : seq_t;
    age   : 0..EVICT_AGE;
  end;

  header_t : record
    flow : flow_t;
    seq  : seq_t;
  end;

  -- stage C register
  decided_t : record
    valid      : boolean;
    write      : boolean;
    row        : row_t;
    issue      : boolean;
    issue_way  : way_t;
    issued     : header_t;
    respond    : boolean;
    answer     : request_t;
    responded  : header_t;
    park       : boolean;
    park_entry : entry_t;
    park_way   : way_t;
    parked     : header_t;
  end;

  inflight_t : record
    valid : boolean;
    acked : boolean;
    seq   : seq_t;
    way   : way_t;
  end;

var
  table     : row_t;
  read_data : row_t;
  stage_b   : op_t;
  stage_c   : decided_t;
  w_write   : boolean;
  w_park    : boolean;
  w_entry   : entry_t;
  tags      : array [entry_t] of tag_entry_t;
  payloads  : array [entry_t] of header_t;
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

-- The table returns the old row when it is written at the edge that reads it.
-- With one bucket the row held in W is the row just written to the table.
function current_row() : row_t;
begin
  if stage_c.valid & stage_c.write then return stage_c.row; endif;
  if w_write & !FORWARD_DR1 then return read_data; endif;
  return table;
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

-- The park in C has its entry but is not in the tag array until the end of C.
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

function park_allowed() : boolean;
begin
  return free_entry();
end;

function eviction_due() : boolean;
begin
  return exists e : entry_t do tags[e].valid & tags[e].age = EVICT_AGE endexists;
end;

-- Return true when the arrival in B would open its flow in a valid way, so that
-- the clock edge has to name the victim.
function needs_victim() : boolean;
var row : row_t;
begin
  if stage_b.kind != Arrival then return false; endif;
  row := current_row();
  if tag_count(row, stage_b.flow) > 0 | has_invalid(row) then return false; endif;
  if !stage_b.head & !park_allowed() then return false; endif;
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
procedure respond(h : header_t; answer : request_t);
var i : count_t;
begin
  i := distance(first_seq(h.flow), h.seq);
  if i >= requests(h.flow) | request[h.flow][i] != InBlock then
    error "response for a request that is not in the block";
  endif;
  if answer = ErrorSeen then
    assert i < issued[h.flow] "error response to a request that is not behind";
  endif;
  request[h.flow][i] := answer;
end;

procedure issue(h : header_t; w : way_t);
begin
  assert distance(first_seq(h.flow), h.seq) = issued[h.flow] "request reaches memory out of order or twice";
  assert !tracker[h.flow].valid "two requests of one flow in flight";
  issued[h.flow] := issued[h.flow] + 1;
  tracker[h.flow].valid := true;
  tracker[h.flow].acked := false;
  tracker[h.flow].seq := h.seq;
  tracker[h.flow].way := w;
end;

procedure free_tag(e : entry_t);
begin
  undefine tags[e];
  tags[e].valid := false;
  undefine payloads[e];
end;

-- Decide the op in stage B into the next stage C register. Releases and
-- timeouts free their tag entry and read the hold RAM at the end of B, parks
-- write both at the end of C. Set from_c when the park now in C is released.
procedure decide(victim : way_t; var next : decided_t; var from_c : boolean);
var row : row_t;
var f : flow_t;
var s : seq_t;
var w : way_t;
var e : entry_t;
var hit : boolean;
var park : boolean;
var source : source_t;
begin
  row := current_row();
  undefine next;
  next.valid := false;
  from_c := false;
  if stage_b.kind = NoOp then return; endif;

  next.valid := true;
  next.write := false;
  next.issue := false;
  next.respond := false;
  next.park := false;
  park := false;
  if stage_b.kind != Eviction then
    f := stage_b.flow;
    s := stage_b.seq;
  endif;

  -- arrival
  if stage_b.kind = Arrival then
    assert tag_count(row, f) <= 1 "bucket holds one tag twice";
    hit := tag_count(row, f) = 1;
    if hit then
      w := find_way(row, f);
      alias x : row[w] do
        if x.known & s = x.expected & !x.inflight then
          x.expected := seq_add(s, 1);
          x.inflight := true;
          next.issue := true;
        elsif stage_b.head & ((!x.inflight & x.held = 0) | !x.known) then
          x.expected := seq_add(s, 1);
          x.known := true;
          x.inflight := true;
          next.issue := true;
        elsif !x.known | (s = x.expected & x.inflight) | ahead(s, x.expected) then
          if park_allowed() & x.held < HOLD_ENTRIES then
            park := true;
          else
            next.respond := true;
            next.answer := RetrySeen;
          endif;
        else
          next.respond := true;
          next.answer := ErrorSeen;
        endif;
      endalias;
    elsif (has_invalid(row) | idle(row[victim])) & (stage_b.head | park_allowed()) then
      if has_invalid(row) then w := first_invalid(row); else w := victim; endif;
      row[w].valid := true;
      row[w].flow := f;
      row[w].held := 0;
      if stage_b.head then
        row[w].expected := seq_add(s, 1);
        row[w].known := true;
        row[w].inflight := true;
        next.issue := true;
      else
        undefine row[w].expected;
        row[w].known := false;
        row[w].inflight := false;
        park := true;
      endif;
    else
      next.respond := true;
      next.answer := RetrySeen;
    endif;

    if park then
      row[w].held := row[w].held + 1;
      next.park := true;
      next.park_entry := first_free_entry();
      next.park_way := w;
      next.parked.flow := f;
      next.parked.seq := s;
    endif;
    if next.issue then
      next.issue_way := w;
      next.issued.flow := f;
      next.issued.seq := s;
    endif;
    if next.respond then
      next.responded.flow := f;
      next.responded.seq := s;
    endif;
    next.write := next.issue | park;
  endif;

  -- commit
  if stage_b.kind = Commit then
    w := stage_b.way;
    assert row[w].valid & row[w].flow = f "commit for a flow that is not in its way";
    alias x : row[w] do
      assert x.known & x.inflight & x.expected = seq_add(s, 1) "commit for a request not in flight";
      next.write := true;
      next.respond := true;
      next.answer := CommitSeen;
      next.responded.flow := f;
      next.responded.seq := s;

      -- take the oldest successor: stage A match, then the park in W, then C
      source := NoRelease;
      if stage_b.match & tags[stage_b.entry].valid then
        source := FromList;
        e := stage_b.entry;
      elsif MATCH_W & w_park & tags[w_entry].way = w & tags[w_entry].seq = x.expected then
        source := FromW;
        e := w_entry;
      elsif BYPASS_DR2 & stage_c.valid & stage_c.park & stage_c.park_way = w & stage_c.parked.seq = x.expected then
        source := FromC;
      endif;

      -- The hold RAM is read at the edge that writes the park in C, so that
      -- park's header comes from the stage C header register.
      if source = FromC then
        if PAYLOAD_FROM_C then
          next.issued := stage_c.parked;
        else
          next.issued := payloads[stage_c.park_entry];
        endif;
        from_c := true;
      elsif source != NoRelease then
        next.issued := payloads[e];
        free_tag(e);
      endif;

      if source = NoRelease then
        x.inflight := false;
        assert !exists k : entry_t do tags[k].valid & tags[k].way = w & tags[k].seq = x.expected endexists
          "commit missed a successor in the tag array";
        assert !(stage_c.valid & stage_c.park & stage_c.park_way = w & stage_c.parked.seq = x.expected)
          "commit missed a successor parked one op earlier";
      else
        assert stage_b.may_issue "successor released without an issue credit";
        assert next.issued.flow = f & next.issued.seq = x.expected "released header is not the successor";
        x.held := x.held - 1;
        x.expected := seq_add(x.expected, 1);
        next.issue := true;
        next.issue_way := w;
      endif;
    endalias;
  endif;

  -- timeout
  if stage_b.kind = Eviction then
    e := stage_b.entry;
    if tags[e].valid then
      assert tags[e].age = EVICT_AGE "timeout of an entry that is not due";
      w := tags[e].way;
      next.write := true;
      next.respond := true;
      next.answer := RetrySeen;
      next.responded := payloads[e];
      free_tag(e);
      row[w].held := row[w].held - 1;
      if !row[w].known & !row[w].inflight & row[w].held = 0 then clear_way(row[w]); endif;
    else
      undefine next;
      next.valid := false;
    endif;
  endif;

  if next.valid & next.write then
    next.row := row;
  endif;
end;

-- One clock edge: B decides, C writes the table, the tag array and the hold
-- RAM and sends its issue and response, W takes C's row, and the new op
-- enters B with the table as it was before this edge.
procedure clock(op : op_t; victim : way_t);
var next : decided_t;
var before : row_t;
var from_c : boolean;
begin
  before := table;
  decide(victim, next, from_c);

  -- stage C
  w_park := false;
  undefine w_entry;
  if stage_c.valid then
    if stage_c.write then table := stage_c.row; endif;
    if stage_c.park & !from_c then
      tags[stage_c.park_entry].valid := true;
      tags[stage_c.park_entry].way := stage_c.park_way;
      tags[stage_c.park_entry].seq := stage_c.parked.seq;
      tags[stage_c.park_entry].age := 0;
      payloads[stage_c.park_entry] := stage_c.parked;
      w_park := true;
      w_entry := stage_c.park_entry;
    endif;

    -- free the tracker entry before a released successor takes it
    if stage_c.respond then
      if stage_c.answer = CommitSeen then
        undefine tracker[stage_c.responded.flow];
        tracker[stage_c.responded.flow].valid := false;
      endif;
      respond(stage_c.responded, stage_c.answer);
    endif;
    if stage_c.issue then
      issue(stage_c.issued, stage_c.issue_way);
    endif;
  endif;
  w_write := stage_c.valid & stage_c.write;

  stage_c := next;
  if w_write & !FORWARD_DR1 then
    read_data := before;
  else
    undefine read_data;
  endif;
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
  undefine read_data;
  make_op(stage_b, NoOp);
  undefine stage_c;
  stage_c.valid := false;
  w_write := false;
  w_park := false;
  undefine w_entry;
  for e : entry_t do
    free_tag(e);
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

-- Clock edges, one op a cycle: commit first, then timeout, then an arrival

ruleset f : flow_t; v : way_t do
  rule "cycle with an acknowledgement"
    tracker[f].valid & !tracker[f].acked & victim_ok(v)
  ==>
  var op : op_t;
  begin
    make_op(op, Commit);
    op.flow := f;
    op.seq := tracker[f].seq;
    op.way := tracker[f].way;
    tracker[f].acked := true;

    -- match the successor in stage A, before the parks in B and C reach the tag array
    op.match := false;
    for k : entry_t do
      if !op.match & tags[k].valid & tags[k].way = op.way & tags[k].seq = seq_add(op.seq, 1) then
        op.match := true;
        op.entry := k;
      endif;
    endfor;
    op.may_issue := op.match | (stage_b.kind = Arrival) | (stage_c.valid & stage_c.write);
    clock(op, v);
  endrule;
endruleset;

ruleset e : entry_t; v : way_t do
  rule "cycle with a timeout"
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
  if stage_c.valid & stage_c.write then return stage_c.row; endif;
  return table;
end;

function parked_on(w : way_t) : held_t;
var n : held_t;
begin
  n := 0;
  for e : entry_t do
    if tags[e].valid & tags[e].way = w then n := n + 1; endif;
  endfor;
  if stage_c.valid & stage_c.park & stage_c.park_way = w then n := n + 1; endif;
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
