// Request and flow scoreboard

module wsb_tb_scoreboard
  import wsb_tb_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  int                cycle,

  input  logic [3:0]        hdr_valid,
  input  logic [3:0][95:0]  hdr,
  input  logic [3:0]        dat_valid,
  input  logic [3:0][127:0] dat,
  input  logic [3:0]        rsp_valid,
  input  logic [3:0][14:0]  rsp,
  input  logic [3:0]        req_valid,
  input  logic [3:0][91:0]  req,
  input  logic [3:0]        cdat_valid,
  input  logic [3:0][127:0] cdat,
  input  logic [3:0]        ack_valid,
  input  logic [3:0][4:0]   ack_tag,
  input  logic [3:0]        hdr_credit,
  input  logic [3:0]        dat_credit,
  input  logic [3:0]        req_credit,
  input  logic              hreadyout,
  input  logic [19:0]       scan_out
);

  // one record per source and source tag
  typedef struct {
    req_state_t   state;
    logic [21:0]  key;
    logic [7:0]   seq;
    bit           write;
    bit           head;
    bit           behind;
    logic [39:0]  addr;
    logic [31:0]  be;
    logic [255:0] data;
    int           plane;
    int           sends;
    int           push_cycle;
    int           arr_cycle;
    int           beats_cycle;
    int           iss_cycle;
    int           ack_cycle;
    int           chan;
    int           ctag;
    int           responses;
    int           retries;
    int           first_status;
    int           last_status;
    int           rsp_cycle;
    int           serial;
  } req_t;

  // one record per flow key
  typedef struct {
    logic [7:0]   next_seq;
    logic [7:0]   next_issue;
    logic [7:0]   oldest;
    int           live;
    logic [255:0] live_map;
    bit           inflight;
  } flow_t;

  // a write header on a plane, waiting for its beats
  typedef struct {
    int rid;
    int send;
    int beats;
  } pairing_t;

  req_t     r [8192];
  flow_t    flows [int];
  logic [63:0] tags_busy [128];
  int       tag_next [128];
  int       ctag_rid [4][32];

  pairing_t waiting_writes [4][$];
  logic [127:0] early_beats [4][$];
  int       beat_cycles [4][$];

  bit           beat1_due [4];
  logic [127:0] beat1_data [4];
  int           beat1_rid [4];

  int retry_queue [$];
  int retry_cycle [$];

  // counts per slice, as the block's counters should show them
  int arrivals [4];
  int issues [4];
  int commits [4];
  int retries [4];
  int errors_sent [4];
  int dropped [4];

  // loop bounds kept in variables, so that Verilator does not unroll the loops at every call site
  int tag_span = 64;

  int live_requests = 0;
  int serial = 0;
  int errors = 0;
  int max_latency = 0;
  int last_latency = 0;
  int last_event = 0;
  int total_arrivals = 0;
  int total_commits = 0;
  int total_issues = 0;
  int total_retries = 0;
  int total_errors = 0;
  int cancelled = 0;

  bit trace = 0;
  bit armed = 0;
  bit in_reset = 0;
  int reset_fall = -1;
  int reset_rise = -1;
  int hreadyout_high = -1;
  logic [63:0] random_state = 64'h1234_5678_9abc_def1;

  initial begin
    if ($test$plusargs("trace"))
      trace = 1;
    for (int i = 0; i < 8192; i++) begin
      r[i].state = REQ_FREE;
      r[i].serial = 0;
    end
    for (int s = 0; s < 128; s++) begin
      tags_busy[s] = '0;
      tag_next[s] = 0;
    end
    for (int c = 0; c < 4; c++) begin
      for (int t = 0; t < 32; t++)
        ctag_rid[c][t] = -1;
      beat1_due[c] = 0;
    end
    clear_counts();
  end

  function automatic void fail(input string message);
    errors++;
    $display("ERROR cycle %0d scoreboard: %s", cycle, message);
  endfunction

  function automatic void seed(input int value);
    random_state = 64'hbf58_476d_1ce4_e5b9 ^ (64'(value) << 16);
  endfunction

  function automatic logic [31:0] random32();
    random_state = xorshift(random_state);
    return random_state[31:0];
  endfunction

  function automatic void clear_counts();
    for (int s = 0; s < 4; s++) begin
      arrivals[s] = 0;
      issues[s] = 0;
      commits[s] = 0;
      retries[s] = 0;
      errors_sent[s] = 0;
      dropped[s] = 0;
    end
  endfunction

  function automatic string describe(input int rid);
    return $sformatf("src %0d stag %0d seq %0d (%s, flow %06h, slice %0d bucket %0d)",
                     rid >> 6, rid & 63, r[rid].seq, r[rid].write ? "write" : "read",
                     r[rid].key, slice_of(r[rid].key), bucket_of(r[rid].key));
  endfunction

  // Flow bookkeeping of the sources

  function automatic void open_flow(input logic [21:0] key);
    flow_t flow;
    if (flows.exists(int'(key)))
      return;
    flow.next_seq = 8'(random32());
    flow.next_issue = flow.next_seq;
    flow.oldest = flow.next_seq;
    flow.live = 0;
    flow.live_map = '0;
    flow.inflight = 0;
    flows[int'(key)] = flow;
  endfunction

  function automatic void set_next_seq(input logic [21:0] key, input logic [7:0] seq);
    open_flow(key);
    if (flows[int'(key)].live != 0)
      fail("bench: sequence of a busy flow moved");
    flows[int'(key)].next_seq = seq;
    flows[int'(key)].next_issue = seq;
    flows[int'(key)].oldest = seq;
  endfunction

  function automatic logic [7:0] next_seq_of(input logic [21:0] key);
    open_flow(key);
    return flows[int'(key)].next_seq;
  endfunction

  function automatic int flow_live(input logic [21:0] key);
    if (!flows.exists(int'(key)))
      return 0;
    return flows[int'(key)].live;
  endfunction

  // A source may send the flow's next sequence only while it stays within 127 of the oldest unanswered one
  function automatic bit window_open(input logic [21:0] key);
    logic [7:0] distance;
    open_flow(key);
    if (flows[int'(key)].live == 0)
      return 1;
    distance = flows[int'(key)].next_seq - flows[int'(key)].oldest;
    return distance < 8'd127 || distance == 8'd127;
  endfunction

  function automatic int take_tag(input logic [6:0] src);
    for (int i = 0; i < tag_span; i++) begin
      int t;
      t = (tag_next[src] + i) % 64;
      if (!tags_busy[src][t]) begin
        tags_busy[src][t] = 1'b1;
        tag_next[src] = (t + 1) % 64;
        return t;
      end
    end
    return -1;
  endfunction

  // New request of a flow; behind_seq >= 0 makes a deliberate copy of an old sequence.
  // Returns the request index, or -1 when the source has no tag or the window is closed.
  function automatic int allocate(input logic [6:0] src, input logic [39:0] addr, input bit write,
                                  input logic [31:0] be, input logic [255:0] data, input int behind_seq);
    logic [21:0] key;
    int stag;
    int rid;
    key = flow_key(src, addr);
    open_flow(key);
    if (behind_seq < 0 && !window_open(key))
      return -1;
    stag = take_tag(src);
    if (stag < 0)
      return -1;
    rid = int'({src, 6'(stag)});
    if (r[rid].state != REQ_FREE)
      fail($sformatf("bench: tag %0d of source %0d handed out twice", stag, src));
    serial++;
    r[rid].state = REQ_QUEUED;
    r[rid].key = key;
    r[rid].write = write;
    r[rid].addr = addr;
    r[rid].be = be;
    r[rid].data = data;
    r[rid].behind = behind_seq >= 0;
    r[rid].sends = 0;
    r[rid].push_cycle = cycle;
    r[rid].arr_cycle = -1;
    r[rid].beats_cycle = -1;
    r[rid].iss_cycle = -1;
    r[rid].ack_cycle = -1;
    r[rid].chan = -1;
    r[rid].ctag = -1;
    r[rid].responses = 0;
    r[rid].retries = 0;
    r[rid].first_status = -1;
    r[rid].last_status = -1;
    r[rid].rsp_cycle = -1;
    r[rid].serial = serial;
    r[rid].plane = -1;
    r[rid].head = 0;
    if (behind_seq >= 0) begin
      r[rid].seq = 8'(behind_seq);
    end else begin
      while (flows[int'(key)].live_map[flows[int'(key)].next_seq])
        flows[int'(key)].next_seq++;
      r[rid].seq = flows[int'(key)].next_seq;
      flows[int'(key)].next_seq++;
      take_seq(rid);
    end
    live_requests++;
    return rid;
  endfunction

  // count a sequence as unanswered, keeping oldest at the lowest one
  function automatic void take_seq(input int rid);
    logic [21:0] key;
    logic [7:0] below;
    key = r[rid].key;
    below = flows[int'(key)].oldest - r[rid].seq;
    if (flows[int'(key)].live == 0 || (below != 0 && below < 8'd128))
      flows[int'(key)].oldest = r[rid].seq;
    flows[int'(key)].live++;
    flows[int'(key)].live_map[r[rid].seq] = 1'b1;
  endfunction

  // A request distance sequences beyond the flow's next one; later requests skip over it
  function automatic int allocate_ahead(input logic [6:0] src, input logic [39:0] addr, input bit write,
                                        input logic [31:0] be, input logic [255:0] data, input int distance);
    logic [21:0] key;
    int rid;
    key = flow_key(src, addr);
    open_flow(key);
    rid = allocate(src, addr, write, be, data, int'(flows[int'(key)].next_seq) + distance);
    if (rid < 0)
      return -1;
    r[rid].seq = flows[int'(key)].next_seq + 8'(distance);
    r[rid].behind = 0;
    take_seq(rid);

    // the sequences in the gap count as unanswered, so the request carries no head
    flows[int'(key)].oldest = flows[int'(key)].next_seq;
    return rid;
  endfunction

  // head: every lower sequence of the flow has been answered with commit or error
  function automatic bit head_now(input int rid);
    if (r[rid].behind)
      return 0;
    return flows[int'(r[rid].key)].oldest == r[rid].seq;
  endfunction

  function automatic logic [95:0] header_of(input int rid, input bit head);
    return make_header(r[rid].addr, 7'(rid >> 6), r[rid].seq, head, r[rid].write, 6'(rid & 63), r[rid].be);
  endfunction

  // the source hands the request to a plane sender
  function automatic void queued(input int rid, input int plane, input bit head);
    if (r[rid].state != REQ_QUEUED && r[rid].state != REQ_RETRIED)
      fail($sformatf("bench: %s queued while %s", describe(rid), r[rid].state.name()));
    r[rid].state = REQ_QUEUED;
    r[rid].plane = plane;
    r[rid].head = head;
    r[rid].sends++;
    r[rid].beats_cycle = -1;
  endfunction

  function automatic void release_tag(input int rid);
    tags_busy[rid >> 6][rid & 63] = 1'b0;
  endfunction

  // final answer (commit or error)
  function automatic void answered(input int rid);
    logic [21:0] key;
    key = r[rid].key;
    if (!r[rid].behind) begin
      flows[int'(key)].live_map[r[rid].seq] = 1'b0;
      flows[int'(key)].live--;
      while (flows[int'(key)].live > 0 && !flows[int'(key)].live_map[flows[int'(key)].oldest])
        flows[int'(key)].oldest++;
      if (flows[int'(key)].live == 0)
        flows[int'(key)].oldest = flows[int'(key)].next_seq;
    end
    r[rid].state = REQ_FREE;
    release_tag(rid);
    live_requests--;
  endfunction

  // A retried request is not in the block, so the source may lend its tag to another request and take
  // it back once that request is answered. The flow still counts the lender as unanswered.
  req_t lent;

  function automatic void lend_tag(input int rid);
    if (r[rid].state != REQ_RETRIED)
      fail($sformatf("bench: tag of %s lent while %s", describe(rid), r[rid].state.name()));
    lent = r[rid];
    r[rid].state = REQ_FREE;
    release_tag(rid);
    live_requests--;
  endfunction

  function automatic void reclaim_tag(input int rid);
    if (r[rid].state != REQ_FREE || tags_busy[rid >> 6][rid & 63])
      fail($sformatf("bench: lent tag of %s taken back while in use", describe(rid)));
    r[rid] = lent;
    tags_busy[rid >> 6][rid & 63] = 1'b1;
    live_requests++;
    retry_queue.push_back(rid);
    retry_cycle.push_back(cycle);
  endfunction

  // A reset cancels every request in the block or not yet answered
  function automatic void cancel_all();
    int key;
    for (int i = 0; i < 8192; i++) begin
      if (r[i].state != REQ_FREE) begin
        r[i].state = REQ_FREE;
        cancelled++;
      end
    end
    for (int s = 0; s < 128; s++)
      tags_busy[s] = '0;
    if (flows.first(key) != 0) begin
      do begin
        flows[key].live = 0;
        flows[key].live_map = '0;
        flows[key].inflight = 0;
        flows[key].next_issue = flows[key].next_seq;
        flows[key].oldest = flows[key].next_seq;
      end while (flows.next(key) != 0);
    end
    for (int c = 0; c < 4; c++) begin
      for (int t = 0; t < 32; t++)
        ctag_rid[c][t] = -1;
      beat1_due[c] = 0;
      waiting_writes[c].delete();
      early_beats[c].delete();
      beat_cycles[c].delete();
    end
    retry_queue.delete();
    retry_cycle.delete();
    live_requests = 0;
    clear_counts();
  endfunction

  function automatic bit active();
    return armed && !in_reset && cycle >= reset_rise + RESET_DELAY;
  endfunction

  // oldest retried request whose resend is due, or -1
  function automatic int next_retry(input int delay);
    int rid;
    while (retry_queue.size() > 0) begin
      if (cycle < retry_cycle[0] + delay)
        return -1;
      rid = retry_queue.pop_front();
      void'(retry_cycle.pop_front());
      if (r[rid].state == REQ_RETRIED)
        return rid;
    end
    return -1;
  endfunction

  function automatic void dump_live(input int limit);
    int shown;
    shown = 0;
    for (int i = 0; i < 8192 && shown < limit; i++) begin
      if (r[i].state != REQ_FREE) begin
        $display("  open: %s, %s, head %0d, plane %0d, sent %0d times, last arrival %0d, responses %0d",
                 describe(i), r[i].state.name(), r[i].head, r[i].plane, r[i].sends, r[i].arr_cycle, r[i].responses);
        shown++;
      end
    end
  endfunction

  // Pin monitors

  task automatic check_response(input int plane);
    logic [6:0] src;
    logic [5:0] stag;
    logic [1:0] status;
    int rid;
    src = rsp[plane][14:8];
    stag = rsp[plane][7:2];
    status = rsp[plane][1:0];
    rid = int'({src, stag});
    if (trace)
      $display("TRACE RSP %0d %0d %0d %0d %s", cycle, plane, src, stag, status_name(status));
    last_event = cycle;
    if (r[rid].state == REQ_FREE || r[rid].state == REQ_QUEUED || r[rid].state == REQ_RETRIED) begin
      fail($sformatf("%s response for src %0d stag %0d, which has no request outstanding",
                     status_name(status), src, stag));
      return;
    end
    if (r[rid].plane != plane)
      fail($sformatf("response for %s on plane %0d, request came on plane %0d", describe(rid), plane, r[rid].plane));
    r[rid].responses++;
    r[rid].rsp_cycle = cycle;
    r[rid].last_status = int'(status);
    if (r[rid].first_status < 0)
      r[rid].first_status = int'(status);
    case (status)
      STATUS_COMMIT: begin
        commits[slice_of(r[rid].key)]++;
        total_commits++;
        if (r[rid].state != REQ_ACKED)
          fail($sformatf("commit for %s before its acknowledgement (state %s)", describe(rid), r[rid].state.name()));
        else
          answered(rid);
      end
      STATUS_RETRY: begin
        retries[slice_of(r[rid].key)]++;
        total_retries++;
        if (r[rid].state != REQ_SENT)
          fail($sformatf("retry for %s after it was issued", describe(rid)));
        else if (r[rid].behind)
          fail($sformatf("retry for %s, which is behind and must get error", describe(rid)));
        else begin
          r[rid].state = REQ_RETRIED;
          r[rid].retries++;
          retry_queue.push_back(rid);
          retry_cycle.push_back(cycle);
        end
      end
      STATUS_ERROR: begin
        errors_sent[slice_of(r[rid].key)]++;
        total_errors++;
        if (r[rid].state != REQ_SENT)
          fail($sformatf("error for %s after it was issued", describe(rid)));
        else if (!r[rid].behind)
          fail($sformatf("error for %s, which is not behind", describe(rid)));
        else
          answered(rid);
      end
      default:
        fail($sformatf("response status 3 for src %0d stag %0d", src, stag));
    endcase
  endtask

  task automatic check_issue(input int chan);
    logic [39:0] addr;
    logic [1:0]  opcode;
    logic [31:0] be;
    logic [6:0]  src;
    logic [5:0]  stag;
    logic [4:0]  ctag;
    int rid;
    logic [21:0] key;
    {addr, opcode, be, src, stag, ctag} = req[chan];
    rid = int'({src, stag});
    if (trace)
      $display("TRACE ISS %0d %0d %0d %0d %0d %0h %0d", cycle, chan, src, stag, ctag, addr, opcode[0]);
    last_event = cycle;
    issues[chan]++;
    total_issues++;
    if (r[rid].state != REQ_SENT) begin
      fail($sformatf("channel %0d issued src %0d stag %0d while it was %s (issued twice or not outstanding)",
                     chan, src, stag, r[rid].state.name()));
      return;
    end
    key = r[rid].key;
    if (slice_of(key) != chan)
      fail($sformatf("%s left on channel %0d", describe(rid), chan));
    if (addr != r[rid].addr || opcode != {1'b0, r[rid].write} || be != r[rid].be)
      fail($sformatf("channel %0d request fields differ for %s: addr %0h op %0d be %08h",
                     chan, describe(rid), addr, opcode, be));
    if (r[rid].behind)
      fail($sformatf("%s is behind and was issued", describe(rid)));
    else begin
      if (flows[int'(key)].inflight)
        fail($sformatf("%s issued while its flow has a request at the channel", describe(rid)));
      if (r[rid].seq != flows[int'(key)].next_issue)
        fail($sformatf("%s issued out of order, expected sequence %0d", describe(rid), flows[int'(key)].next_issue));
      flows[int'(key)].inflight = 1;
      flows[int'(key)].next_issue = r[rid].seq + 8'd1;
    end
    if (ctag_rid[chan][ctag] >= 0)
      fail($sformatf("channel %0d tag %0d given to %s while outstanding", chan, ctag, describe(rid)));
    ctag_rid[chan][ctag] = rid;
    r[rid].state = REQ_ISSUED;
    r[rid].iss_cycle = cycle;
    r[rid].chan = chan;
    r[rid].ctag = int'(ctag);
    last_latency = cycle - r[rid].arr_cycle;
    if (last_latency > max_latency)
      max_latency = last_latency;

    // write data: beat 0 now, beat 1 in the next cycle, and both beats on the plane before the request
    if (r[rid].write) begin
      if (r[rid].beats_cycle < 0 || r[rid].beats_cycle >= cycle)
        fail($sformatf("%s issued before both of its beats were on the plane", describe(rid)));
      if (beat1_due[chan])
        fail($sformatf("channel %0d write in the cycle of the previous write's second beat", chan));
      else if (!cdat_valid[chan])
        fail($sformatf("channel %0d write of %s without beat 0", chan, describe(rid)));
      else if (cdat[chan] !== r[rid].data[127:0])
        fail($sformatf("channel %0d beat 0 of %s is %032h, sent %032h", chan, describe(rid),
                       cdat[chan], r[rid].data[127:0]));
    end
  endtask

  task automatic check_channel_data(input int chan);
    bit expect_beat0;
    expect_beat0 = req_valid[chan] && req[chan][50];
    if (beat1_due[chan]) begin
      if (!cdat_valid[chan])
        fail($sformatf("channel %0d beat 1 of %s missing", chan, describe(beat1_rid[chan])));
      else if (cdat[chan] !== beat1_data[chan])
        fail($sformatf("channel %0d beat 1 of %s is %032h, sent %032h", chan, describe(beat1_rid[chan]),
                       cdat[chan], beat1_data[chan]));
    end else if (cdat_valid[chan] && !expect_beat0) begin
      fail($sformatf("channel %0d data without a write request", chan));
    end
    beat1_due[chan] = 0;
    if (expect_beat0) begin
      int rid;
      rid = int'({req[chan][17:11], req[chan][10:5]});
      beat1_due[chan] = 1;
      beat1_rid[chan] = rid;
      beat1_data[chan] = r[rid].data[255:128];
    end
  endtask

  task automatic check_ack(input int chan);
    int rid;
    logic [4:0] ctag;
    ctag = ack_tag[chan];
    if (trace)
      $display("TRACE ACK %0d %0d %0d", cycle, chan, ctag);
    last_event = cycle;
    rid = ctag_rid[chan][ctag];
    if (rid < 0) begin
      dropped[chan]++;
      return;
    end
    ctag_rid[chan][ctag] = -1;
    r[rid].state = REQ_ACKED;
    r[rid].ack_cycle = cycle;
    flows[int'(r[rid].key)].inflight = 0;
  endtask

  task automatic check_arrival(input int plane);
    logic [95:0] value;
    int rid;
    value = hdr[plane];
    rid = int'({value[55:49], value[37:32]});
    if (trace)
      $display("TRACE ARR %0d %0d %0d %0d %0d %0d %0d %0h", cycle, plane, value[55:49], value[48:41],
               value[40], value[38], value[37:32], value[95:56]);
    last_event = cycle;
    total_arrivals++;
    if (r[rid].state != REQ_QUEUED || r[rid].plane != plane) begin
      fail($sformatf("bench: header of src %0d stag %0d on plane %0d was not queued there",
                     value[55:49], value[37:32], plane));
      return;
    end
    if (value[95:56] != r[rid].addr || value[48:41] != r[rid].seq || value[38] != r[rid].write)
      fail($sformatf("bench: header of %s differs from its request", describe(rid)));
    arrivals[slice_of(r[rid].key)]++;
    r[rid].state = REQ_SENT;
    r[rid].arr_cycle = cycle;
    r[rid].head = value[40];
    if (r[rid].write) begin
      pairing_t entry;
      entry.rid = rid;
      entry.send = r[rid].sends;
      entry.beats = 0;
      waiting_writes[plane].push_back(entry);
    end
  endtask

  // Beats pair with write headers in the order of the headers on the plane
  task automatic pair_beats(input int plane);
    if (dat_valid[plane]) begin
      early_beats[plane].push_back(dat[plane]);
      beat_cycles[plane].push_back(cycle);
    end
    while (waiting_writes[plane].size() > 0 && early_beats[plane].size() > 0) begin
      int rid;
      logic [127:0] beat;
      int when;
      rid = waiting_writes[plane][0].rid;
      beat = early_beats[plane].pop_front();
      when = beat_cycles[plane].pop_front();
      if (waiting_writes[plane][0].beats == 0) begin
        if (beat !== r[rid].data[127:0])
          fail($sformatf("bench: beat 0 on plane %0d does not belong to %s", plane, describe(rid)));
        waiting_writes[plane][0].beats = 1;
      end else begin
        if (beat !== r[rid].data[255:128])
          fail($sformatf("bench: beat 1 on plane %0d does not belong to %s", plane, describe(rid)));
        if (waiting_writes[plane][0].send == r[rid].sends)
          r[rid].beats_cycle = when;
        void'(waiting_writes[plane].pop_front());
      end
    end
  endtask

  always @(posedge clk) begin
    if (!rst_n) begin
      if (!in_reset) begin
        in_reset = 1;
        armed = 1;
        reset_fall = cycle;
        hreadyout_high = -1;
        if (trace)
          $display("TRACE RST %0d", cycle);
        cancel_all();
      end

      // The block enters reset through its synchronizer, so its registered outputs are free for four cycles
      if (cycle > reset_fall + RESET_DELAY) begin
        if (|rsp_valid)
          fail($sformatf("response %0d cycles after rst_n fell", cycle - reset_fall));
        if (|req_valid)
          fail($sformatf("channel request %0d cycles after rst_n fell", cycle - reset_fall));
        if (|hdr_credit || |dat_credit)
          fail($sformatf("plane credit %0d cycles after rst_n fell", cycle - reset_fall));
        if (hreadyout)
          fail($sformatf("ahb_hreadyout high %0d cycles after rst_n fell", cycle - reset_fall));
      end
    end else if (armed) begin
      if (in_reset) begin
        in_reset = 0;
        reset_rise = cycle;
      end
      if (cycle < reset_rise + RESET_DELAY) begin
        if (hreadyout)
          fail($sformatf("ahb_hreadyout high %0d cycles after rst_n rose", cycle - reset_rise));
        if (|rsp_valid || |req_valid || |hdr_credit || |dat_credit)
          fail($sformatf("output active %0d cycles after rst_n rose, while the block leaves reset (rsp %b req %b credit %b %b)",
                         cycle - reset_rise, rsp_valid, req_valid, hdr_credit, dat_credit));
      end else begin
        if (hreadyout && hreadyout_high < 0)
          hreadyout_high = cycle;
        if (scan_out != '0)
          fail("scan_out not 0 in operation");
        for (int p = 0; p < 4; p++)
          if (rsp_valid[p])
            check_response(p);
        for (int c = 0; c < 4; c++) begin
          if (req_valid[c])
            check_issue(c);
          check_channel_data(c);
        end
        for (int c = 0; c < 4; c++)
          if (ack_valid[c])
            check_ack(c);
        for (int p = 0; p < 4; p++) begin
          if (hdr_valid[p])
            check_arrival(p);
          pair_beats(p);
        end
      end
    end
  end

endmodule
