// Channel port

module wsb_channel_port
  import wsb_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  // issue from the slice
  input  logic               issue_valid,
  input  logic [CREQ_W-1:0]  issue_req,
  input  logic [1:0]         issue_plane,
  input  logic [ROW_W-1:0]   issue_row,
  output logic               issue_credit,

  // acknowledgements to the slice
  output logic               commit_valid,
  output logic [CTAG_W-1:0]  commit_tag,
  output logic               commit_outstanding,

  // plane buffer reads
  output logic [3:0]         read_request,
  output logic [ROW_W-1:0]   read_row,
  input  logic [3:0]         read_grant,
  output logic [3:0]         beat_select,
  input  logic [BEAT_W-1:0]  beat_in,

  // channel pins
  output logic               req_valid,
  output logic [CREQ_W-1:0]  req,
  input  logic               req_credit,
  output logic               dat_valid,
  output logic [BEAT_W-1:0]  dat,
  input  logic               ack_valid,
  input  logic [CTAG_W-1:0]  ack_tag,

  // request credits for the register block
  output logic [7:0]         credit_count
);

  localparam int ENTRY_W = CREQ_W + 2 + ROW_W;

  logic               head_valid;
  logic [ENTRY_W-1:0] head;
  chan_req_t          head_req;
  logic [1:0]         head_plane;
  logic [ROW_W-1:0]   head_row;
  logic               head_write;
  logic               credit_pulse;
  logic               after_write;
  logic               can_issue;
  logic               pop;
  logic               stage_clk;
  logic               stage_valid;
  logic               stage_write;
  logic [CREQ_W-1:0]  stage_req;
  logic               second_beat;
  logic               req_clk;
  logic               dat_clk;
  chan_req_t          stage_fields;
  logic [TRACK_ENTRIES-1:0] sent_mask;
  logic [TRACK_ENTRIES-1:0] acked_mask;
  logic [TRACK_ENTRIES-1:0] outstanding;

  // input register and issue queue
  wsb_queue #(
    .WIDTH (ENTRY_W),
    .DEPTH (ISS_CREDITS)
  ) u_issue_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .in_valid   (issue_valid),
    .in_data    ({issue_plane, issue_row, issue_req}),
    .head_valid (head_valid),
    .head_data  (head),
    .pop        (pop)
  );

  assign {head_plane, head_row, head_req} = head;
  assign head_write = head_req.opcode[0];

  // Hold a write in the cycle after a write, because the data pins carry the second beat then.
  // A read may leave in that cycle, since it has no data.
  assign can_issue = head_valid & (credit_count != 8'd0) & !(after_write & head_write);

  // ask the plane buffer for a write's line
  assign read_request = (can_issue & head_write) ? (4'b0001 << head_plane) : 4'b0000;
  assign read_row     = head_row;
  assign pop          = can_issue & (!head_write | (|read_grant));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_credit <= 1'b0;
      after_write  <= 1'b0;
      stage_valid  <= 1'b0;
      stage_write  <= 1'b0;
    end else begin
      issue_credit <= pop;
      after_write  <= pop & head_write;
      stage_valid  <= pop;
      stage_write  <= pop & head_write;
    end
  end

  // stage the request while the line is read
  wsb_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (can_issue),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage_req <= head_req;
  end

  always_ff @(posedge clk) begin
    if (pop & head_write) begin
      beat_select <= 4'b0001 << head_plane;
    end
  end

  // count request credits, ignored while in reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_pulse <= 1'b0;
      credit_count <= 8'd0;
    end else begin
      credit_pulse <= req_credit;
      credit_count <= credit_count + 8'(credit_pulse) - 8'(pop);
    end
  end

  // drive the channel pins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_valid   <= 1'b0;
      dat_valid   <= 1'b0;
      second_beat <= 1'b0;
    end else begin
      req_valid   <= stage_valid;
      dat_valid   <= stage_write | second_beat;
      second_beat <= stage_write;
    end
  end

  wsb_clock_gate u_req_gate (
    .clk         (clk),
    .enable      (stage_valid),
    .test_enable (scan_en),
    .gated_clk   (req_clk)
  );

  always_ff @(posedge req_clk) begin
    req <= stage_req;
  end

  wsb_clock_gate u_dat_gate (
    .clk         (clk),
    .enable      (stage_write | second_beat),
    .test_enable (scan_en),
    .gated_clk   (dat_clk)
  );

  always_ff @(posedge dat_clk) begin
    dat <= beat_in;
  end

  // A request is outstanding from its cycle on the pins until its acknowledgement. Any other
  // acknowledgement goes to the slice marked as not outstanding, and the slice drops and counts it.
  assign stage_fields = stage_req;

  always_comb begin
    sent_mask  = '0;
    acked_mask = '0;
    sent_mask[stage_fields.ctag] = stage_valid;
    acked_mask[ack_tag] = ack_valid;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding <= '0;
    end else begin
      outstanding <= (outstanding & ~acked_mask) | sent_mask;
    end
  end

  // register acknowledgements for the slice
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit_valid       <= 1'b0;
      commit_outstanding <= 1'b0;
    end else begin
      commit_valid       <= ack_valid;
      commit_outstanding <= ack_valid & outstanding[ack_tag];
    end
  end

  always_ff @(posedge clk) begin
    commit_tag <= ack_tag;
  end

endmodule
