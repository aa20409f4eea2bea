// Plane ingress

module wsb_plane_ingress
  import wsb_pkg::*;
#(
  parameter int HDR_CREDITS    = 4,
  parameter int DAT_CREDITS    = 4,
  parameter int PENDING_WRITES = 4
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               ready,

  // plane link
  input  logic               hdr_valid,
  input  logic [HDR_W-1:0]   hdr,
  output logic               hdr_credit,
  input  logic               dat_valid,
  input  logic [BEAT_W-1:0]  dat,
  output logic               dat_credit,

  // rows from the plane buffer
  input  logic               offer_valid,
  input  logic [ROW_W-1:0]   offer_row,
  input  logic               spare_valid,
  input  logic [ROW_W-1:0]   spare_row,
  output logic               row_take,

  // beats to the plane buffer
  output logic               beat_valid,
  output logic [BEAT_W-1:0]  beat,

  // arrivals to the slices
  output logic [3:0]         arrival_valid,
  output arr_hdr_t           arrival_hdr,
  input  logic [3:0]         arrival_credit
);

  localparam int HDR_OWED_W  = $clog2(HDR_CREDITS + 1);
  localparam int DAT_OWED_W  = $clog2(DAT_CREDITS + 1);
  localparam int BEATS_W     = $clog2(2 * PENDING_WRITES + 1);
  localparam int ARR_COUNT_W = $clog2(ARR_DEPTH + 1);

  logic                   head_valid;
  logic [HDR_W-1:0]       head;
  logic                   data_valid;
  logic [BEAT_W-1:0]      data_head;

  logic [ADDR_W-1:0]      head_addr;
  logic [SRC_W-1:0]       head_src;
  logic                   head_write;
  logic [KEY_W-1:0]       mixed;
  logic [1:0]             head_slice;

  logic [3:0]             credit_seen;
  logic [ARR_COUNT_W-1:0] arrival_count [4];
  logic                   slice_open;
  logic                   row_valid;
  logic [ROW_W-1:0]       row;
  logic [BEATS_W-1:0]     beats_owed;
  logic                   row_room;
  logic                   steer;
  logic                   steer_write;
  logic                   forward;
  logic                   steer_clk;
  logic                   beat_clk;

  logic [HDR_OWED_W-1:0]  hdr_owed;
  logic [DAT_OWED_W-1:0]  dat_owed;
  logic                   hdr_send;
  logic                   dat_send;

  // header and data queues
  wsb_queue #(
    .WIDTH (HDR_W),
    .DEPTH (HDR_CREDITS)
  ) u_header_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .in_valid   (hdr_valid),
    .in_data    (hdr),
    .head_valid (head_valid),
    .head_data  (head),
    .pop        (steer)
  );

  wsb_queue #(
    .WIDTH (BEAT_W),
    .DEPTH (DAT_CREDITS)
  ) u_data_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .in_valid   (dat_valid),
    .in_data    (dat),
    .head_valid (data_valid),
    .head_data  (data_head),
    .pop        (forward)
  );

  // hash and mix the flow key
  assign head_addr  = head[HDR_ADDR_LSB +: ADDR_W];
  assign head_src   = head[HDR_SRC_LSB +: SRC_W];
  assign head_write = head[HDR_OP_LSB];
  assign mixed      = key_mix({head_src, flow_hash(head_addr)});
  assign head_slice = mixed[8:7];

  // count arrival credits of each slice
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_seen <= '0;
    end else begin
      credit_seen <= arrival_credit;
    end
  end

  for (genvar slice = 0; slice < 4; slice++) begin : arrival_credits
    logic spend;

    assign spend = steer & (head_slice == 2'(slice));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        arrival_count[slice] <= '0;
      end else begin
        arrival_count[slice] <= arrival_count[slice] + ARR_COUNT_W'(credit_seen[slice]) - ARR_COUNT_W'(spend);
      end
    end
  end

  // A captured credit pulse opens the slice at once, a cycle before the count holds it.
  assign slice_open = (arrival_count[head_slice] != '0) || credit_seen[head_slice];

  // Take the spare row while the plane buffer has not yet seen last cycle's take.
  assign row_valid = row_take ? spare_valid : offer_valid;
  assign row       = row_take ? spare_row : offer_row;

  // Bound the writes that wait for beats to the plane buffer's pending rows.
  assign row_room = beats_owed < BEATS_W'(2 * PENDING_WRITES - 1);

  // steer the head to its slice
  assign steer       = head_valid & slice_open & (!head_write | (row_valid & row_room));
  assign steer_write = steer & head_write;

  wsb_clock_gate u_steer_gate (
    .clk         (clk),
    .enable      (head_valid),
    .test_enable (scan_en),
    .gated_clk   (steer_clk)
  );

  always_ff @(posedge steer_clk) begin
    arrival_hdr.row    <= row;
    arrival_hdr.be     <= head[BE_W-1:0];
    arrival_hdr.addr   <= head_addr;
    arrival_hdr.stag   <= head[HDR_STAG_LSB +: STAG_W];
    arrival_hdr.src    <= head_src;
    arrival_hdr.write  <= head_write;
    arrival_hdr.head   <= head[HDR_HEAD_BIT];
    arrival_hdr.seq    <= head[HDR_SEQ_LSB +: SEQ_W];
    arrival_hdr.tag    <= mixed[KEY_W-1:9];
    arrival_hdr.bucket <= mixed[6:0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrival_valid <= '0;
      row_take      <= 1'b0;
    end else begin
      arrival_valid <= steer ? (4'b0001 << head_slice) : 4'b0000;
      row_take      <= steer_write;
    end
  end

  // send each beat once its write has a row
  assign forward = data_valid & ((beats_owed != '0) | steer_write);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beats_owed <= '0;
      beat_valid <= 1'b0;
    end else begin
      beats_owed <= beats_owed + (steer_write ? BEATS_W'(2) : BEATS_W'(0)) - BEATS_W'(forward);
      beat_valid <= forward;
    end
  end

  wsb_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (data_valid),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat <= data_head;
  end

  // Return a credit in the cycle after its header or beat leaves, which keeps the round trip at three
  // cycles. The owed counts hold the initial credits and any that meet a departure in one cycle.
  assign hdr_send = ready & (steer | (hdr_owed != '0));
  assign dat_send = ready & (forward | (dat_owed != '0));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hdr_owed   <= HDR_OWED_W'(HDR_CREDITS);
      dat_owed   <= DAT_OWED_W'(DAT_CREDITS);
      hdr_credit <= 1'b0;
      dat_credit <= 1'b0;
    end else begin
      hdr_owed   <= hdr_owed + HDR_OWED_W'(steer) - HDR_OWED_W'(hdr_send);
      dat_owed   <= dat_owed + DAT_OWED_W'(forward) - DAT_OWED_W'(dat_send);
      hdr_credit <= hdr_send;
      dat_credit <= dat_send;
    end
  end

endmodule
