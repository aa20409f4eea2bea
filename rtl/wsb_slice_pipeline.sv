// Bucket pipeline

module wsb_slice_pipeline
  import wsb_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // table clear and epoch
  input  logic                  ready,
  input  logic                  clearing,
  input  logic [BUCKET_W-1:0]   clear_row,
  input  logic [1:0]            epoch,

  // credit returns from the top
  input  logic                  iss_credit,
  input  logic                  rsp_credit,

  // arrival queues
  input  logic [3:0]            head_valid,
  input  arr_hdr_t              head [4],
  input  logic [BUCKET_W-1:0]   head_bucket [4],
  output logic [3:0]            pop,

  // in-flight tracker
  input  logic                  commit_ready,
  input  logic [CTAG_W-1:0]     commit_tag,
  input  track_entry_t          commit_entry,
  output logic                  take_commit,
  input  logic                  free_ready,
  input  logic [CTAG_W-1:0]     free_tag,
  output logic                  take_free,
  output logic                  c_track_set,
  output logic                  c_track_free,
  output logic [CTAG_W-1:0]     c_ctag,
  output track_entry_t          c_track_entry,

  // hold buffer
  input  logic                  match_valid,
  input  logic [HOLD_IDX_W-1:0] match_idx,
  input  logic                  evict_ready,
  input  logic [HOLD_IDX_W-1:0] evict_idx,
  input  logic [BUCKET_W-1:0]   evict_bucket,
  input  logic [1:0]            evict_way,
  output logic                  take_evict,
  output logic                  b_commit,
  output logic                  b_evict,
  output logic [HOLD_IDX_W-1:0] b_idx,
  output logic                  b_match,
  output logic [BUCKET_W-1:0]   b_bucket,
  output logic [1:0]            b_way,
  output logic [SEQ_W-1:0]      b_seq,
  output logic                  b_write,
  output logic [1:0]            b_plane,
  output logic                  b_park,
  output logic [1:0]            park_way,
  input  logic                  release_stored,
  input  logic                  release_parked,
  input  logic                  evict_ok,
  input  logic                  alloc_ready,
  input  logic [3:0]            write_full,
  output held_header_t          c_header,
  input  logic [1:0]            ram_plane,
  input  logic [SRC_W-1:0]      ram_src,
  input  logic [STAG_W-1:0]     ram_stag,

  // output stage
  output logic                  c_issue,
  output logic                  c_issue_ram,
  output logic                  c_resp,
  output logic                  c_resp_ram,
  output logic [1:0]            c_status,
  output logic [1:0]            c_resp_plane,
  output logic [SRC_W-1:0]      c_resp_src,
  output logic [STAG_W-1:0]     c_resp_stag,
  output logic                  c_resp_write,
  output logic [ROW_W-1:0]      c_resp_row,

  // counter events
  output logic                  event_arrival,
  output logic                  event_opened
);

  localparam int ISS_COUNT_W = $clog2(ISS_CREDITS + 1);
  localparam int RSP_COUNT_W = $clog2(RSP_CREDITS + 1);

  logic                   iss_credit_in;
  logic                   rsp_credit_in;
  logic [ISS_COUNT_W-1:0] iss_count;
  logic [RSP_COUNT_W-1:0] rsp_count;
  logic                   iss_ready;
  logic                   rsp_ready;
  logic [ISS_COUNT_W-1:0] iss_base;
  logic [RSP_COUNT_W-1:0] rsp_base;
  logic                   iss_return;
  logic                   rsp_return;
  logic [1:0]             rr_ptr;
  logic [1:0]             pick;
  logic                   any_head;
  arr_hdr_t               picked;
  logic                   a_commit;
  logic                   a_evict;
  logic                   a_arrival;
  logic                   a_take;
  logic [BUCKET_W-1:0]    a_bucket;
  held_header_t           a_header;
  logic                   b_arrival;
  logic [CTAG_W-1:0]      b_ctag;
  held_header_t           b_header;
  logic [TAG_W-1:0]       b_tag;
  logic                   b_near_c;
  logic                   b_near_w;
  logic                   a_near_c;
  logic                   a_near_w;
  logic [3:0]             head_near_c;
  logic [3:0]             head_near_w;
  logic                   commit_near_c;
  logic                   commit_near_w;
  logic                   commit_may_issue;
  logic                   a_take_issue;
  logic                   b_issue_credit;
  logic                   b_head;
  logic [127:0]           ram_row;
  logic [127:0]           row_bits;
  flow_entry_t [WAYS-1:0] row;
  flow_entry_t [WAYS-1:0] new_row;
  logic                   decide_write;
  logic                   decide_issue;
  logic                   decide_park;
  logic                   decide_respond;
  logic [1:0]             decide_status;
  logic                   decide_opened;
  logic [1:0]             target_way;
  logic                   park_allowed;
  logic                   successor;
  logic                   c_write;
  logic [BUCKET_W-1:0]    c_bucket;
  logic [127:0]           c_row;
  logic                   c_commit;
  logic                   c_arrival;
  logic [1:0]             c_way;
  logic [SEQ_W-1:0]       c_next_seq;
  logic                   header_clk;
  logic                   w_write;
  logic [127:0]           w_row;
  logic [63:0]            table_rd [2];
  logic                   table_we;
  logic [BUCKET_W-1:0]    table_waddr;
  logic [127:0]           table_wdata;

  // capture the credit ports
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      iss_credit_in <= 1'b0;
      rsp_credit_in <= 1'b0;
    end else begin
      iss_credit_in <= iss_credit;
      rsp_credit_in <= rsp_credit;
    end
  end

  // Stage A

  // A returned credit counts in the cycle after its pulse is captured, one
  // cycle before the counter holds it.
  assign iss_ready = (iss_count != '0) || iss_credit_in;
  assign rsp_ready = (rsp_count != '0) || rsp_credit_in;

  // pick a plane round robin
  always_comb begin
    pick = rr_ptr;
    any_head = 1'b0;
    for (int k = 3; k >= 0; k--) begin
      if (head_valid[rr_ptr + 2'(k)]) begin
        pick = rr_ptr + 2'(k);
        any_head = 1'b1;
      end
    end
    picked = head[pick];
  end

  // An op starts only when every credit and tag that its outcome may need is
  // free. A commit reuses its own tag for the successor it releases, and needs
  // an issue credit only if a successor can be found by stage B: a match in
  // the tag array, or a park of its bucket now in stage B or C.
  assign commit_near_c = (commit_entry.bucket == b_bucket);
  assign commit_near_w = (commit_entry.bucket == c_bucket);
  assign commit_may_issue = match_valid || (b_arrival && commit_near_c) || (c_write && commit_near_w);
  assign a_commit = ready && commit_ready && rsp_ready && (iss_ready || !commit_may_issue);
  assign a_evict = ready && !a_commit && evict_ready && rsp_ready;
  assign a_arrival = ready && !a_commit && !a_evict && any_head && free_ready
                  && iss_ready && rsp_ready;
  assign a_take = a_commit || a_evict || a_arrival;
  assign a_take_issue = a_arrival || (a_commit && commit_may_issue);

  assign take_commit = a_commit;
  assign take_evict = a_evict;
  assign take_free = a_arrival;
  assign event_arrival = a_arrival;

  always_comb begin
    pop = '0;
    pop[pick] = a_arrival;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rr_ptr <= '0;
    end else if (a_arrival) begin
      rr_ptr <= pick + 2'd1;
    end
  end

  // gather the op fields
  always_comb begin
    if (a_commit) begin
      a_bucket = commit_entry.bucket;
    end else if (a_evict) begin
      a_bucket = evict_bucket;
    end else begin
      a_bucket = picked.bucket;
    end
    if (a_commit) begin
      a_header = '0;
      a_header.plane = commit_entry.plane;
      a_header.src = commit_entry.src;
      a_header.stag = commit_entry.stag;
    end else begin
      a_header.plane = pick;
      a_header.row = picked.row;
      a_header.write = picked.write;
      a_header.stag = picked.stag;
      a_header.src = picked.src;
      a_header.be = picked.be;
      a_header.addr = picked.addr;
    end
  end

  // Compare every source with the buckets now in stages B and C, and select
  // the result with the op, so the compare does not wait for arbitration.
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      head_near_c[p] = (head_bucket[p] == b_bucket);
      head_near_w[p] = (head_bucket[p] == c_bucket);
    end
    if (a_commit) begin
      a_near_c = commit_near_c;
      a_near_w = commit_near_w;
    end else if (a_evict) begin
      a_near_c = (evict_bucket == b_bucket);
      a_near_w = (evict_bucket == c_bucket);
    end else begin
      a_near_c = head_near_c[pick];
      a_near_w = head_near_w[pick];
    end
  end

  // Stage B register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b_arrival <= 1'b0;
      b_commit <= 1'b0;
      b_evict <= 1'b0;
    end else begin
      b_arrival <= a_arrival;
      b_commit <= a_commit;
      b_evict <= a_evict;
    end
  end

  always_ff @(posedge clk) begin
    b_bucket <= a_bucket;
    b_tag <= picked.tag;
    b_head <= picked.head;
    b_seq <= a_commit ? commit_entry.next_seq : picked.seq;
    b_way <= a_commit ? commit_entry.way : evict_way;
    b_ctag <= a_commit ? commit_tag : free_tag;
    b_idx <= a_commit ? match_idx : evict_idx;
    b_match <= match_valid;
    b_header <= a_header;
    b_near_c <= a_near_c;
    b_near_w <= a_near_w;
    b_issue_credit <= a_take_issue;
  end

  // Stage B

  // The table returns the old row when it is written at the edge that reads
  // it, so the row comes from the youngest pending write: stage C, then W.
  // The bucket compares are made in stage A to keep them off the RAM path.
  assign ram_row = {table_rd[1], table_rd[0]};

  always_comb begin
    if (c_write && b_near_c) begin
      row_bits = c_row;
    end else if (w_write && b_near_w) begin
      row_bits = w_row;
    end else begin
      row_bits = ram_row;
    end
  end

  assign row = row_bits;
  assign park_allowed = alloc_ready && !(b_header.write && write_full[b_header.plane]);
  assign successor = release_stored || release_parked;

  wsb_slice_decision u_decision (
    .row          (row),
    .arrival      (b_arrival),
    .commit       (b_commit),
    .evict        (evict_ok),
    .tag          (b_tag),
    .seq          (b_seq),
    .head         (b_head),
    .way          (b_way),
    .epoch        (epoch),
    .park_allowed (park_allowed),
    .successor    (successor),
    .write        (decide_write),
    .new_row      (new_row),
    .issue        (decide_issue),
    .park         (decide_park),
    .respond      (decide_respond),
    .status       (decide_status),
    .opened       (decide_opened),
    .target_way   (target_way)
  );

  assign b_park = decide_park;
  assign b_write = b_header.write;
  assign b_plane = b_header.plane;
  assign park_way = target_way;

  // Credits are taken in stage A and the unused ones come back at the end of
  // stage B. Both sums are formed early so the decision only picks one.
  assign iss_return = b_issue_credit && !decide_issue;
  assign rsp_return = (b_arrival && !decide_respond) || (b_evict && !evict_ok);
  assign iss_base = iss_count + ISS_COUNT_W'(iss_credit_in) - ISS_COUNT_W'(a_take_issue);
  assign rsp_base = rsp_count + RSP_COUNT_W'(rsp_credit_in) - RSP_COUNT_W'(a_take);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      iss_count <= ISS_COUNT_W'(ISS_CREDITS);
      rsp_count <= RSP_COUNT_W'(RSP_CREDITS);
    end else begin
      iss_count <= iss_return ? iss_base + 1'b1 : iss_base;
      rsp_count <= rsp_return ? rsp_base + 1'b1 : rsp_base;
    end
  end

  // Stage C register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c_write <= 1'b0;
      c_issue <= 1'b0;
      c_resp <= 1'b0;
      c_commit <= 1'b0;
      c_arrival <= 1'b0;
    end else begin
      c_write <= decide_write;
      c_issue <= decide_issue;
      c_resp <= decide_respond;
      c_commit <= b_commit;
      c_arrival <= b_arrival;
    end
  end

  always_ff @(posedge clk) begin
    c_bucket <= b_bucket;
    c_row <= new_row;
    c_issue_ram <= b_commit && release_stored;
    c_resp_ram <= evict_ok;
    c_status <= decide_status;
    c_ctag <= b_ctag;
    c_way <= target_way;
    c_next_seq <= b_seq + 1'b1;
    c_resp_plane <= b_header.plane;
    c_resp_src <= b_header.src;
    c_resp_stag <= b_header.stag;
    c_resp_write <= b_header.write;
    c_resp_row <= b_header.row;
    event_opened <= decide_opened;
  end

  // A commit leaves the header register alone, so a commit that releases the
  // park now in stage C finds that park's header here.
  wsb_clock_gate u_header_gate (
    .clk         (clk),
    .enable      (b_arrival),
    .test_enable (scan_en),
    .gated_clk   (header_clk)
  );

  always_ff @(posedge header_clk) begin
    c_header <= b_header;
  end

  // Stage C

  // update the in-flight tracker
  assign c_track_set = c_issue;
  assign c_track_free = (c_commit || c_arrival) && !c_issue;

  always_comb begin
    c_track_entry.bucket = c_bucket;
    c_track_entry.way = c_way;
    c_track_entry.next_seq = c_next_seq;
    c_track_entry.plane = c_issue_ram ? ram_plane : c_header.plane;
    c_track_entry.src = c_issue_ram ? ram_src : c_header.src;
    c_track_entry.stag = c_issue_ram ? ram_stag : c_header.stag;
  end

  // Stage W
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      w_write <= 1'b0;
    end else begin
      w_write <= c_write;
    end
  end

  always_ff @(posedge clk) begin
    w_row <= c_row;
  end

  // flow table
  assign table_we = c_write || clearing;
  assign table_waddr = clearing ? clear_row : c_bucket;
  assign table_wdata = clearing ? '0 : c_row;

  wsb_ram_table u_table_low (
    .clk     (clk),
    .rd_en   (a_take),
    .rd_addr (a_bucket),
    .rd_data (table_rd[0]),
    .wr_en   (table_we),
    .wr_addr (table_waddr),
    .wr_data (table_wdata[63:0])
  );

  wsb_ram_table u_table_high (
    .clk     (clk),
    .rd_en   (a_take),
    .rd_addr (a_bucket),
    .rd_data (table_rd[1]),
    .wr_en   (table_we),
    .wr_addr (table_waddr),
    .wr_data (table_wdata[127:64])
  );

endmodule
