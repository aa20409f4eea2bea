// In-flight tracker

module wsb_slice_tracker
  import wsb_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // channel acknowledgements
  input  logic              cmt_valid,
  input  logic [CTAG_W-1:0] cmt_tag,
  input  logic              cmt_outstanding,
  output logic              dropped,

  // commit candidate for stage A
  output logic              commit_ready,
  output logic [CTAG_W-1:0] commit_tag,
  output track_entry_t      commit_entry,
  input  logic              take_commit,

  // free tag for an arrival in stage A
  output logic              free_ready,
  output logic [CTAG_W-1:0] free_tag,
  input  logic              take_free,

  // entry update from stage C
  input  logic              c_set,
  input  logic              c_free,
  input  logic [CTAG_W-1:0] c_ctag,
  input  track_entry_t      c_entry
);

  localparam int N = TRACK_ENTRIES;

  logic              ack_valid;
  logic [CTAG_W-1:0] ack_tag;
  logic              ack_outstanding;
  logic [N-1:0]      valid;
  logic [N-1:0]      acked;
  logic [N-1:0]      waiting;
  logic [N-1:0]      pool;
  track_entry_t      entry [N];
  logic              accept;
  logic [N-1:0]      accept_mask;
  logic [N-1:0]      wait_mask;
  logic [N-1:0]      set_mask;
  logic [N-1:0]      done_mask;
  logic [N-1:0]      return_mask;
  logic [N-1:0]      commit_mask;
  logic [N-1:0]      free_mask;
  logic              commit_load;
  logic              commit_direct;
  logic [CTAG_W-1:0] commit_index;
  logic              free_load;
  logic              free_direct;
  logic [CTAG_W-1:0] free_index;
  logic              next_commit_ready;
  logic [CTAG_W-1:0] next_commit_tag;
  logic              next_free_ready;
  logic [CTAG_W-1:0] next_free_tag;

  // capture the port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_valid       <= 1'b0;
      ack_outstanding <= 1'b0;
    end else begin
      ack_valid       <= cmt_valid;
      ack_outstanding <= cmt_valid & cmt_outstanding;
    end
  end

  always_ff @(posedge clk) begin
    ack_tag <= cmt_tag;
  end

  // An acknowledgement counts only for a request that is outstanding at the
  // channel and whose entry is issued and not yet acknowledged. Anything else
  // is dropped and counted.
  assign accept = ack_valid && ack_outstanding && valid[ack_tag] && !acked[ack_tag];
  assign dropped = ack_valid && !accept;

  // A tag returns to the pool when its commit leaves no successor, or when the
  // arrival that reserved it was not issued.
  assign commit_load = !commit_ready || take_commit;
  assign free_load = !free_ready || take_free;

  // With nothing waiting, an accepted acknowledgement becomes the commit
  // candidate at once, and a returned tag becomes the free candidate at once,
  // so neither spends a cycle in its set before the search finds it.
  assign commit_direct = commit_load && !next_commit_ready && accept;
  assign free_direct = free_load && !next_free_ready && c_free;
  assign commit_index = commit_direct ? ack_tag : next_commit_tag;
  assign free_index = free_direct ? c_ctag : next_free_tag;

  always_comb begin
    accept_mask = '0;
    wait_mask = '0;
    set_mask = '0;
    done_mask = '0;
    return_mask = '0;
    commit_mask = '0;
    free_mask = '0;
    accept_mask[ack_tag] = accept;
    wait_mask[ack_tag] = accept && !commit_direct;
    set_mask[c_ctag] = c_set;
    done_mask[c_ctag] = c_set || c_free;
    return_mask[c_ctag] = c_free && !free_direct;
    commit_mask[next_commit_tag] = commit_load && next_commit_ready;
    free_mask[next_free_tag] = free_load && next_free_ready;
  end

  // update the state bits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
      acked <= '0;
      waiting <= '0;
      pool <= '1;
    end else begin
      valid <= (valid & ~done_mask) | set_mask;
      acked <= (acked & ~done_mask) | accept_mask;
      waiting <= (waiting & ~commit_mask) | wait_mask;
      pool <= (pool & ~free_mask) | return_mask;
    end
  end

  // write entries
  for (genvar i = 0; i < N; i++) begin : g_entry
    logic         entry_clk;
    track_entry_t stored;

    wsb_clock_gate u_gate (
      .clk         (clk),
      .enable      (set_mask[i]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= c_entry;
    end

    assign entry[i] = stored;
  end

  // Pick the next commit and read its entry a cycle ahead, so the successor
  // match in stage A starts from flops. A candidate stays until stage A takes
  // it, and leaves the waiting set when it is picked.
  wsb_slice_first #(
    .WIDTH   (N),
    .INDEX_W (CTAG_W)
  ) u_commit_first (
    .request (waiting),
    .found   (next_commit_ready),
    .index   (next_commit_tag)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit_ready <= 1'b0;
      commit_tag <= '0;
    end else if (commit_load) begin
      commit_ready <= next_commit_ready || commit_direct;
      commit_tag <= commit_index;
    end
  end

  always_ff @(posedge clk) begin
    if (commit_load) begin
      commit_entry <= entry[commit_index];
    end
  end

  // pick the next free tag the same way
  wsb_slice_first #(
    .WIDTH   (N),
    .INDEX_W (CTAG_W)
  ) u_free_first (
    .request (pool),
    .found   (next_free_ready),
    .index   (next_free_tag)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_ready <= 1'b0;
      free_tag <= '0;
    end else if (free_load) begin
      free_ready <= next_free_ready || free_direct;
      free_tag <= free_index;
    end
  end

endmodule
