// Scoreboard slice

module wsb_slice
  import wsb_pkg::*;
#(
  parameter int HELD_ENTRIES = 64
) (
  input  logic                    clk,
  input  logic                    rst_n,

  // scan
  input  logic                    scan_en,
  input  logic [3:0]              scan_in,
  output logic [3:0]              scan_out,

  // arrivals, one queue for each plane
  input  logic [3:0]              arr_valid,
  input  logic [4*ARR_W-1:0]      arr_hdr,
  output logic [3:0]              arr_credit,

  // issue toward the channel port
  output logic                    iss_valid,
  output logic [CREQ_W-1:0]       iss_req,
  output logic [1:0]              iss_plane,
  output logic [ROW_W-1:0]        iss_row,
  input  logic                    iss_credit,

  // channel acknowledgements
  input  logic                    cmt_valid,
  input  logic [CTAG_W-1:0]       cmt_tag,
  input  logic                    cmt_outstanding,

  // responses toward the planes
  output logic                    rsp_valid,
  output logic [1:0]              rsp_plane,
  output logic [RSP_W-1:0]        rsp_data,
  output logic                    rsp_write,
  output logic [ROW_W-1:0]        rsp_row,
  input  logic                    rsp_credit,

  // register bus
  input  logic                    cfg_valid,
  input  logic                    cfg_write,
  input  logic [5:0]              cfg_addr,
  input  logic [31:0]             cfg_wdata,
  output logic                    cfg_rvalid,
  output logic [31:0]             cfg_rdata
);

  logic                  clearing;
  logic [BUCKET_W-1:0]   clear_row;
  logic                  ready;
  logic                  clear_done;
  logic                  tick;
  logic [1:0]            epoch;
  logic [3:0]            head_valid;
  arr_hdr_t              head [4];
  logic [BUCKET_W-1:0]   head_bucket [4];
  logic [3:0]            pop;
  logic                  dropped;
  logic                  commit_ready;
  logic [CTAG_W-1:0]     commit_tag;
  track_entry_t          commit_entry;
  logic                  take_commit;
  logic                  free_ready;
  logic [CTAG_W-1:0]     free_tag;
  logic                  take_free;
  logic                  c_track_set;
  logic                  c_track_free;
  logic [CTAG_W-1:0]     c_ctag;
  track_entry_t          c_track_entry;
  logic                  match_valid;
  logic [HOLD_IDX_W-1:0] match_idx;
  logic                  evict_ready;
  logic [HOLD_IDX_W-1:0] evict_idx;
  logic [BUCKET_W-1:0]   evict_bucket;
  logic [1:0]            evict_way;
  logic                  take_evict;
  logic                  b_commit;
  logic                  b_evict;
  logic [HOLD_IDX_W-1:0] b_idx;
  logic                  b_match;
  logic [BUCKET_W-1:0]   b_bucket;
  logic [1:0]            b_way;
  logic [SEQ_W-1:0]      b_seq;
  logic                  b_write;
  logic [1:0]            b_plane;
  logic                  b_park;
  logic [1:0]            park_way;
  logic                  release_stored;
  logic                  release_parked;
  logic                  evict_ok;
  logic                  alloc_ready;
  logic [3:0]            write_full;
  held_header_t          c_header;
  held_header_t          ram_header;
  logic [HOLD_IDX_W:0]   held_count;
  logic                  c_issue;
  logic                  c_issue_ram;
  logic                  c_resp;
  logic                  c_resp_ram;
  logic [1:0]            c_status;
  logic [1:0]            c_resp_plane;
  logic [SRC_W-1:0]      c_resp_src;
  logic [STAG_W-1:0]     c_resp_stag;
  logic                  c_resp_write;
  logic [ROW_W-1:0]      c_resp_row;
  logic                  event_arrival;
  logic                  event_opened;

  // Scan chains are stitched in the flow, so the scan ports are placeholders.
  assign scan_out = '0;

  // verilator lint_off UNUSEDSIGNAL
  logic [3:0] scan_unused;
  assign scan_unused = scan_in;
  // verilator lint_on UNUSEDSIGNAL

  // clear the flow table after reset
  wsb_slice_clear u_clear (
    .clk       (clk),
    .rst_n     (rst_n),
    .clearing  (clearing),
    .clear_row (clear_row),
    .ready     (ready),
    .done      (clear_done)
  );

  // arrival queues
  for (genvar p = 0; p < 4; p++) begin : g_queue
    wsb_slice_queue u_queue (
      .clk         (clk),
      .rst_n       (rst_n),
      .scan_en     (scan_en),
      .arr_valid   (arr_valid[p]),
      .arr_hdr     (arr_hdr[p*ARR_W +: ARR_W]),
      .arr_credit  (arr_credit[p]),
      .open        (clear_done),
      .pop         (pop[p]),
      .head_valid  (head_valid[p]),
      .head        (head[p]),
      .head_bucket (head_bucket[p])
    );
  end

  // in-flight tracker
  wsb_slice_tracker u_tracker (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .cmt_valid    (cmt_valid),
    .cmt_tag      (cmt_tag),
    .cmt_outstanding (cmt_outstanding),
    .dropped      (dropped),
    .commit_ready (commit_ready),
    .commit_tag   (commit_tag),
    .commit_entry (commit_entry),
    .take_commit  (take_commit),
    .free_ready   (free_ready),
    .free_tag     (free_tag),
    .take_free    (take_free),
    .c_set        (c_track_set),
    .c_free       (c_track_free),
    .c_ctag       (c_ctag),
    .c_entry      (c_track_entry)
  );

  // hold buffer
  wsb_slice_hold #(
    .HELD_ENTRIES (HELD_ENTRIES)
  ) u_hold (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .tick           (tick),
    .lookup_bucket  (commit_entry.bucket),
    .lookup_way     (commit_entry.way),
    .lookup_seq     (commit_entry.next_seq),
    .match_valid    (match_valid),
    .match_idx      (match_idx),
    .evict_ready    (evict_ready),
    .evict_idx      (evict_idx),
    .evict_bucket   (evict_bucket),
    .evict_way      (evict_way),
    .take_evict     (take_evict),
    .b_commit       (b_commit),
    .b_evict        (b_evict),
    .b_idx          (b_idx),
    .b_match        (b_match),
    .b_bucket       (b_bucket),
    .b_way          (b_way),
    .b_seq          (b_seq),
    .b_write        (b_write),
    .b_plane        (b_plane),
    .b_park         (b_park),
    .park_way       (park_way),
    .release_stored (release_stored),
    .release_parked (release_parked),
    .evict_ok       (evict_ok),
    .alloc_ready    (alloc_ready),
    .write_full     (write_full),
    .c_header       (c_header),
    .ram_header     (ram_header),
    .held_count     (held_count)
  );

  // bucket pipeline with the flow table
  wsb_slice_pipeline u_pipeline (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .ready          (ready),
    .clearing       (clearing),
    .clear_row      (clear_row),
    .epoch          (epoch),
    .iss_credit     (iss_credit),
    .rsp_credit     (rsp_credit),
    .head_valid     (head_valid),
    .head           (head),
    .head_bucket    (head_bucket),
    .pop            (pop),
    .commit_ready   (commit_ready),
    .commit_tag     (commit_tag),
    .commit_entry   (commit_entry),
    .take_commit    (take_commit),
    .free_ready     (free_ready),
    .free_tag       (free_tag),
    .take_free      (take_free),
    .c_track_set    (c_track_set),
    .c_track_free   (c_track_free),
    .c_ctag         (c_ctag),
    .c_track_entry  (c_track_entry),
    .match_valid    (match_valid),
    .match_idx      (match_idx),
    .evict_ready    (evict_ready),
    .evict_idx      (evict_idx),
    .evict_bucket   (evict_bucket),
    .evict_way      (evict_way),
    .take_evict     (take_evict),
    .b_commit       (b_commit),
    .b_evict        (b_evict),
    .b_idx          (b_idx),
    .b_match        (b_match),
    .b_bucket       (b_bucket),
    .b_way          (b_way),
    .b_seq          (b_seq),
    .b_write        (b_write),
    .b_plane        (b_plane),
    .b_park         (b_park),
    .park_way       (park_way),
    .release_stored (release_stored),
    .release_parked (release_parked),
    .evict_ok       (evict_ok),
    .alloc_ready    (alloc_ready),
    .write_full     (write_full),
    .c_header       (c_header),
    .ram_plane      (ram_header.plane),
    .ram_src        (ram_header.src),
    .ram_stag       (ram_header.stag),
    .c_issue        (c_issue),
    .c_issue_ram    (c_issue_ram),
    .c_resp         (c_resp),
    .c_resp_ram     (c_resp_ram),
    .c_status       (c_status),
    .c_resp_plane   (c_resp_plane),
    .c_resp_src     (c_resp_src),
    .c_resp_stag    (c_resp_stag),
    .c_resp_write   (c_resp_write),
    .c_resp_row     (c_resp_row),
    .event_arrival  (event_arrival),
    .event_opened   (event_opened)
  );

  // issue and response registers
  wsb_slice_output u_output (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .c_issue       (c_issue),
    .c_issue_ram   (c_issue_ram),
    .c_ctag        (c_ctag),
    .c_header      (c_header),
    .c_resp        (c_resp),
    .c_resp_ram    (c_resp_ram),
    .c_status      (c_status),
    .c_resp_plane  (c_resp_plane),
    .c_resp_src    (c_resp_src),
    .c_resp_stag   (c_resp_stag),
    .c_resp_write  (c_resp_write),
    .c_resp_row    (c_resp_row),
    .ram_header    (ram_header),
    .iss_valid     (iss_valid),
    .iss_req       (iss_req),
    .iss_plane     (iss_plane),
    .iss_row       (iss_row),
    .rsp_valid     (rsp_valid),
    .rsp_plane     (rsp_plane),
    .rsp_data      (rsp_data),
    .rsp_write     (rsp_write),
    .rsp_row       (rsp_row)
  );

  // configuration and counters
  wsb_slice_registers u_registers (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .cfg_valid     (cfg_valid),
    .cfg_write     (cfg_write),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_rvalid    (cfg_rvalid),
    .cfg_rdata     (cfg_rdata),
    .event_arrival (event_arrival),
    .event_issue   (c_issue),
    .event_commit  (c_resp && c_status == RSP_COMMIT),
    .event_retry   (c_resp && c_status == RSP_RETRY),
    .event_error   (c_resp && c_status == RSP_ERROR),
    .event_dropped (dropped),
    .event_timeout (c_resp_ram),
    .event_opened  (event_opened),
    .held_count    (held_count),
    .tick          (tick),
    .epoch         (epoch)
  );

endmodule
