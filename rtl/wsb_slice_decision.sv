// Bucket decision

module wsb_slice_decision
  import wsb_pkg::*;
(
  input  flow_entry_t [WAYS-1:0] row,
  input  logic                   arrival,
  input  logic                   commit,
  input  logic                   evict,
  input  logic [TAG_W-1:0]       tag,
  input  logic [SEQ_W-1:0]       seq,
  input  logic                   head,
  input  logic [1:0]             way,
  input  logic [1:0]             epoch,
  input  logic                   park_allowed,
  input  logic                   successor,

  output logic                   write,
  output flow_entry_t [WAYS-1:0] new_row,
  output logic                   issue,
  output logic                   park,
  output logic                   respond,
  output logic [1:0]             status,
  output logic                   opened,
  output logic [1:0]             target_way
);

  logic [WAYS-1:0] hit;
  logic [WAYS-1:0] vacant;
  logic [WAYS-1:0] idle;
  logic [WAYS-1:0] way_issue;
  logic [WAYS-1:0] way_error;
  logic [WAYS-1:0] way_park;
  logic [1:0]      age [WAYS];
  logic [WAYS-1:0] oldest [4];
  logic [WAYS-1:0] victim;
  logic [WAYS-1:0] chosen;
  flow_entry_t     hit_entry [WAYS];
  flow_entry_t     own_entry [WAYS];
  flow_entry_t     opened_entry;
  logic [SEQ_W-1:0] seq_next;
  logic            any_hit;
  logic            can_open;
  logic            miss_issue;
  logic            miss_park;
  logic            arr_issue;
  logic            arr_error;
  logic            arr_park;

  assign seq_next = seq + 1'b1;

  // Every way works out its outcome as if it were the hit, in parallel with
  // the tag compare. Only the hit select follows the compare.
  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      flow_entry_t      current;
      flow_entry_t      hit_update;
      flow_entry_t      own_update;
      logic [SEQ_W-1:0] distance;
      logic             equal;
      logic             behind;
      logic             quiet;
      current = row[w];
      distance = seq - current.expected;
      equal = (distance == '0);
      behind = distance[SEQ_W-1];
      quiet = !current.inflight && (current.held == '0);
      hit[w] = current.valid && (current.tag == tag);
      vacant[w] = !current.valid;
      idle[w] = current.valid && quiet;
      age[w] = epoch - current.stamp;
      way_issue[w] = (current.known && equal && !current.inflight)
                  || (head && (quiet || !current.known));
      way_error[w] = !way_issue[w] && current.known && behind;
      way_park[w] = !way_issue[w] && !way_error[w] && park_allowed && (current.held != '1);

      // the entry after an arrival that hits this way
      hit_update = current;
      if (way_issue[w]) begin
        hit_update.expected = seq_next;
        hit_update.known = 1'b1;
        hit_update.inflight = 1'b1;
        hit_update.stamp = epoch;
      end else if (way_park[w]) begin
        hit_update.held = current.held + 1'b1;
        hit_update.stamp = epoch;
      end
      hit_entry[w] = hit_update;

      // the entry after a commit or a timeout of its own flow
      own_update = current;
      own_update.stamp = epoch;
      if (commit) begin
        own_update.inflight = successor;
        own_update.expected = current.expected + SEQ_W'(successor);
        own_update.held = current.held - HELD_W'(successor);
      end else begin
        own_update.held = current.held - 1'b1;
        if (!current.known && !current.inflight && current.held == HELD_W'(1)) begin
          own_update.valid = 1'b0;
        end
      end
      own_entry[w] = own_update;
    end
  end

  // An empty way wins, then the idle way with the oldest stamp, then the
  // lowest way number.
  always_comb begin
    for (int level = 0; level < 4; level++) begin
      oldest[level] = '0;
      for (int w = WAYS-1; w >= 0; w--) begin
        if (idle[w] && age[w] == 2'(level)) begin
          oldest[level] = '0;
          oldest[level][w] = 1'b1;
        end
      end
    end
    victim = '0;
    for (int w = WAYS-1; w >= 0; w--) begin
      if (vacant[w]) begin
        victim = '0;
        victim[w] = 1'b1;
      end
    end
    if (victim == '0) begin
      if (oldest[3] != '0) begin
        victim = oldest[3];
      end else if (oldest[2] != '0) begin
        victim = oldest[2];
      end else if (oldest[1] != '0) begin
        victim = oldest[1];
      end else begin
        victim = oldest[0];
      end
    end
  end

  // open a flow on a miss
  assign can_open = (vacant != '0) || (idle != '0);
  assign miss_issue = can_open && head;
  assign miss_park = can_open && !head && park_allowed;

  always_comb begin
    opened_entry.valid = 1'b1;
    opened_entry.tag = tag;
    opened_entry.expected = head ? seq_next : seq;
    opened_entry.known = head;
    opened_entry.inflight = head;
    opened_entry.held = head ? '0 : HELD_W'(1);
    opened_entry.stamp = epoch;
  end

  // decide the arrival
  assign any_hit = (hit != '0);
  assign arr_issue = any_hit ? ((hit & way_issue) != '0) : miss_issue;
  assign arr_error = any_hit && ((hit & way_error) != '0);
  assign arr_park = any_hit ? ((hit & way_park) != '0) : miss_park;

  // pick the way to write
  always_comb begin
    chosen = '0;
    chosen[way] = 1'b1;
    target_way = way;
    if (arrival) begin
      target_way = 2'd0;
      for (int w = 0; w < WAYS; w++) begin
        if (any_hit ? hit[w] : victim[w]) begin
          target_way = 2'(w);
        end
      end
    end
  end

  // build the new row
  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      new_row[w] = row[w];
      if (arrival) begin
        if (hit[w]) begin
          new_row[w] = hit_entry[w];
        end else if (!any_hit && victim[w] && (miss_issue || miss_park)) begin
          new_row[w] = opened_entry;
        end
      end else if ((commit || evict) && chosen[w]) begin
        new_row[w] = own_entry[w];
      end
    end
  end

  // report the outcome
  assign write = (arrival && (arr_issue || arr_park)) || commit || evict;
  assign issue = (arrival && arr_issue) || (commit && successor);
  assign park = arrival && arr_park;
  assign respond = (arrival && !arr_issue && !arr_park) || commit || evict;
  assign opened = arrival && !any_hit && (miss_issue || miss_park);

  always_comb begin
    if (commit) begin
      status = RSP_COMMIT;
    end else if (arrival && arr_error) begin
      status = RSP_ERROR;
    end else begin
      status = RSP_RETRY;
    end
  end

endmodule
