// Hold buffer

module wsb_slice_hold
  import wsb_pkg::*;
#(
  parameter int HELD_ENTRIES = 64
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  tick,

  // successor match of a commit in stage A
  input  logic [BUCKET_W-1:0]   lookup_bucket,
  input  logic [1:0]            lookup_way,
  input  logic [SEQ_W-1:0]      lookup_seq,
  output logic                  match_valid,
  output logic [HOLD_IDX_W-1:0] match_idx,

  // timed-out entry for stage A
  output logic                  evict_ready,
  output logic [HOLD_IDX_W-1:0] evict_idx,
  output logic [BUCKET_W-1:0]   evict_bucket,
  output logic [1:0]            evict_way,
  input  logic                  take_evict,

  // op in stage B
  input  logic                  b_commit,
  input  logic                  b_evict,
  input  logic [HOLD_IDX_W-1:0] b_idx,
  input  logic                  b_match,
  input  logic [BUCKET_W-1:0]   b_bucket,
  input  logic [1:0]            b_way,
  input  logic [SEQ_W-1:0]      b_seq,
  input  logic                  b_write,
  input  logic [1:0]            b_plane,
  input  logic                  b_park,
  input  logic [1:0]            park_way,
  output logic                  release_stored,
  output logic                  release_parked,
  output logic                  evict_ok,
  output logic                  alloc_ready,
  output logic [3:0]            write_full,

  // payload
  input  held_header_t          c_header,
  output held_header_t          ram_header,
  output logic [HOLD_IDX_W:0]   held_count
);

  localparam int N = HELD_ENTRIES;
  localparam int WRITE_COUNT_W = $clog2(HOLD_ROWS + 1);

  logic [N-1:0]             valid;
  logic [1:0]               age [N];
  logic [BUCKET_W-1:0]      tag_bucket [N];
  logic [1:0]               tag_way [N];
  logic [SEQ_W-1:0]         tag_seq [N];
  logic [N-1:0]             tag_write;
  logic [1:0]               tag_plane [N];
  logic [HOLD_ROWS-1:0]     valid_wide;
  logic [BUCKET_W-1:0]      bucket_wide [HOLD_ROWS];
  logic [1:0]               way_wide [HOLD_ROWS];
  logic [HOLD_ROWS-1:0]     write_wide;
  logic [1:0]               plane_wide [HOLD_ROWS];
  logic [HOLD_IDX_W-1:0]    alloc_idx;
  held_tag_t                b_tag;
  logic                     c_park;
  logic [HOLD_IDX_W-1:0]    c_idx;
  held_tag_t                c_tag;
  logic                     w_park;
  logic [HOLD_IDX_W-1:0]    w_idx;
  held_tag_t                w_tag;
  logic                     release_listed;
  logic                     release_waiting;
  logic                     free_any;
  logic [HOLD_IDX_W-1:0]    free_idx;
  logic                     free_write;
  logic [1:0]               free_plane;
  logic [HOLD_IDX_W-1:0]    ram_rd_addr;
  logic [N-1:0]             match_hits;
  logic [N-1:0]             set_mask;
  logic [N-1:0]             store_mask;
  logic [N-1:0]             clear_mask;
  logic [N-1:0]             alloc_mask;
  logic [N-1:0]             park_mask;
  logic [N-1:0]             evict_mask;
  logic [1:0]               age_next [N];
  logic [N-1:0]             aged_next;
  logic                     search_ready;
  logic [HOLD_IDX_W-1:0]    search_idx;
  logic                     next_alloc_ready;
  logic [HOLD_IDX_W-1:0]    next_alloc_idx;
  logic                     next_evict_ready;
  logic [HOLD_IDX_W-1:0]    next_evict_idx;
  logic [WRITE_COUNT_W-1:0] write_count [4];
  logic [3:0]               write_park;
  logic [3:0]               write_free;
  logic                     ram_read;
  logic [127:0]             ram_rd_data;
  logic [127:0]             ram_wr_data;

  // widen to the RAM depth so that a 6-bit index never leaves the array
  always_comb begin
    valid_wide = '0;
    valid_wide[N-1:0] = valid;
    write_wide = '0;
    write_wide[N-1:0] = tag_write;
    for (int i = 0; i < HOLD_ROWS; i++) begin
      bucket_wide[i] = '0;
      way_wide[i] = '0;
      plane_wide[i] = '0;
    end
    for (int i = 0; i < N; i++) begin
      bucket_wide[i] = tag_bucket[i];
      way_wide[i] = tag_way[i];
      plane_wide[i] = tag_plane[i];
    end
  end

  // match the successor of a commit
  always_comb begin
    for (int i = 0; i < N; i++) begin
      match_hits[i] = valid[i]
                   && (tag_bucket[i] == lookup_bucket)
                   && (tag_way[i] == lookup_way)
                   && (tag_seq[i] == lookup_seq);
    end
  end

  wsb_slice_first #(
    .WIDTH   (N),
    .INDEX_W (HOLD_IDX_W)
  ) u_match_first (
    .request (match_hits),
    .found   (match_valid),
    .index   (match_idx)
  );

  assign evict_bucket = bucket_wide[evict_idx];
  assign evict_way = way_wide[evict_idx];

  // follow a park through stages C and W
  always_comb begin
    b_tag.bucket = b_bucket;
    b_tag.way = park_way;
    b_tag.seq = b_seq;
    b_tag.write = b_write;
    b_tag.plane = b_plane;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c_park <= 1'b0;
      w_park <= 1'b0;
    end else begin
      c_park <= b_park;
      w_park <= c_park && !release_parked;
    end
  end

  always_ff @(posedge clk) begin
    c_idx <= alloc_idx;
    c_tag <= b_tag;
    w_idx <= c_idx;
    w_tag <= c_tag;
  end

  // A park enters the tag array at the end of stage C, so the search in stage A
  // misses the parks now in stages C and W. Stage B compares against both, and
  // checks the valid bit of a stage A match again because the entry may have
  // been freed since. While an eviction candidate waits, stage A lets no
  // arrival in, so a freed entry cannot be parked again before this check.
  assign release_listed = b_commit && b_match && valid_wide[b_idx];
  assign release_waiting = b_commit
                        && !release_listed
                        && w_park
                        && (w_tag.bucket == b_bucket)
                        && (w_tag.way == b_way)
                        && (w_tag.seq == b_seq);
  assign release_parked = b_commit
                       && !release_listed
                       && !release_waiting
                       && c_park
                       && (c_tag.bucket == b_bucket)
                       && (c_tag.way == b_way)
                       && (c_tag.seq == b_seq);
  assign release_stored = release_listed || release_waiting;
  assign evict_ok = b_evict && valid_wide[b_idx];

  // free the released or evicted entry
  assign free_any = release_stored || evict_ok;
  assign free_idx = release_waiting ? w_idx : b_idx;

  always_comb begin
    if (release_parked) begin
      free_write = c_tag.write;
      free_plane = c_tag.plane;
    end else if (release_waiting) begin
      free_write = w_tag.write;
      free_plane = w_tag.plane;
    end else begin
      free_write = write_wide[b_idx];
      free_plane = plane_wide[b_idx];
    end
  end

  // decode the one-entry updates
  always_comb begin
    for (int i = 0; i < N; i++) begin
      alloc_mask[i] = alloc_ready && (alloc_idx == HOLD_IDX_W'(i));
      park_mask[i] = c_park && (c_idx == HOLD_IDX_W'(i));
      store_mask[i] = park_mask[i];
      set_mask[i] = park_mask[i] && !release_parked;
      clear_mask[i] = free_any && (free_idx == HOLD_IDX_W'(i));
      evict_mask[i] = (evict_ready && (evict_idx == HOLD_IDX_W'(i)))
                   || ((b_evict || b_commit) && (b_idx == HOLD_IDX_W'(i)));
    end
  end

  // age the entries at each epoch tick
  always_comb begin
    for (int i = 0; i < N; i++) begin
      age_next[i] = age[i];
      if (tick && age[i] != 2'd3) begin
        age_next[i] = age[i] + 2'd1;
      end
      aged_next[i] = valid[i] && age_next[i][1] && !evict_mask[i];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= (valid & ~clear_mask) | set_mask;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < N; i++) begin
      if (park_mask[i]) begin
        age[i] <= 2'd0;
      end else begin
        age[i] <= age_next[i];
      end
    end
  end

  // write the fields of a park
  for (genvar i = 0; i < N; i++) begin : g_tag
    logic      tag_clk;
    held_tag_t stored;

    wsb_clock_gate u_gate (
      .clk         (clk),
      .enable      (store_mask[i]),
      .test_enable (scan_en),
      .gated_clk   (tag_clk)
    );

    always_ff @(posedge tag_clk) begin
      stored <= c_tag;
    end

    assign tag_bucket[i] = stored.bucket;
    assign tag_way[i] = stored.way;
    assign tag_seq[i] = stored.seq;
    assign tag_write[i] = stored.write;
    assign tag_plane[i] = stored.plane;
  end

  // Keep the free entry until a park takes it. The next one is searched from
  // registered state, skipping the entries of the parks in stages B and C.
  wsb_slice_first #(
    .WIDTH   (N),
    .INDEX_W (HOLD_IDX_W)
  ) u_alloc_first (
    .request (~valid & ~alloc_mask & ~park_mask),
    .found   (search_ready),
    .index   (search_idx)
  );

  // The search sees an entry freed in stage B only a cycle later. When it
  // finds nothing, load the freed index directly, so the next park can take it.
  always_comb begin
    next_alloc_ready = search_ready || free_any || release_parked;
    if (search_ready) begin
      next_alloc_idx = search_idx;
    end else if (release_parked) begin
      next_alloc_idx = c_idx;
    end else begin
      next_alloc_idx = free_idx;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_ready <= 1'b0;
      alloc_idx <= '0;
    end else if (!alloc_ready || b_park) begin
      alloc_ready <= next_alloc_ready;
      alloc_idx <= next_alloc_idx;
    end
  end

  // Pick the next timed-out entry from registered state. A candidate that
  // stage A does not take is kept, and one freed meanwhile is dropped by the
  // check in stage B.
  wsb_slice_first #(
    .WIDTH   (N),
    .INDEX_W (HOLD_IDX_W)
  ) u_evict_first (
    .request (aged_next),
    .found   (next_evict_ready),
    .index   (next_evict_idx)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      evict_ready <= 1'b0;
      evict_idx <= '0;
    end else if (!evict_ready || take_evict) begin
      evict_ready <= next_evict_ready;
      evict_idx <= next_evict_idx;
    end
  end

  // Count parked writes per plane. A park is counted when it leaves stage C,
  // so the limit check adds the park now in stage C.
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      write_park[p] = c_park && c_tag.write && (c_tag.plane == 2'(p));
      write_free[p] = (free_any || release_parked) && free_write && (free_plane == 2'(p));
      write_full[p] = (write_count[p] + WRITE_COUNT_W'(write_park[p])) >= WRITE_COUNT_W'(PARK_LIMIT);
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      if (!rst_n) begin
        write_count[p] <= '0;
      end else begin
        write_count[p] <= write_count[p] + WRITE_COUNT_W'(write_park[p]) - WRITE_COUNT_W'(write_free[p]);
      end
    end
  end

  // count parked headers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_count <= '0;
    end else begin
      held_count <= held_count + (HOLD_IDX_W+1)'(c_park) - (HOLD_IDX_W+1)'(free_any || release_parked);
    end
  end

  // Read the payload in stage B for any stored match or eviction, so it
  // arrives in stage C together with a direct issue.
  assign ram_read = (b_commit && (b_match || w_park)) || b_evict;
  assign ram_rd_addr = release_waiting ? w_idx : b_idx;
  assign ram_wr_data = {{(128-HELD_HDR_W){1'b0}}, c_header};
  assign ram_header = held_header_t'(ram_rd_data[HELD_HDR_W-1:0]);

  // The top 32 bits of the second RAM are spare.
  // verilator lint_off UNUSEDSIGNAL
  logic [127-HELD_HDR_W:0] ram_spare;
  assign ram_spare = ram_rd_data[127:HELD_HDR_W];
  // verilator lint_on UNUSEDSIGNAL

  wsb_ram_hold u_payload_low (
    .clk     (clk),
    .rd_en   (ram_read),
    .rd_addr (ram_rd_addr),
    .rd_data (ram_rd_data[63:0]),
    .wr_en   (c_park),
    .wr_addr (c_idx),
    .wr_data (ram_wr_data[63:0])
  );

  wsb_ram_hold u_payload_high (
    .clk     (clk),
    .rd_en   (ram_read),
    .rd_addr (ram_rd_addr),
    .rd_data (ram_rd_data[127:64]),
    .wr_en   (c_park),
    .wr_addr (c_idx),
    .wr_data (ram_wr_data[127:64])
  );

endmodule
