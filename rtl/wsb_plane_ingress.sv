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

  // The input register is one entry of the steering buffer and the slots are the others.
  localparam int SLOTS       = HDR_CREDITS - 1;
  localparam int FIELDS_W    = ARR_W - ROW_W;
  localparam int HDR_OWED_W  = $clog2(HDR_CREDITS + 1);
  localparam int DAT_OWED_W  = $clog2(DAT_CREDITS + 1);
  localparam int BEATS_W     = $clog2(2 * PENDING_WRITES + 1);
  localparam int ARR_COUNT_W = $clog2(ARR_DEPTH + 1);

  logic                   input_valid;
  logic [HDR_W-1:0]       input_hdr;
  logic                   input_has_row;
  logic [ROW_W-1:0]       input_row;
  logic                   input_clk;

  logic [ADDR_W-1:0]      input_addr;
  logic [SRC_W-1:0]       input_src;
  logic                   input_write;
  logic [KEY_W-1:0]       mixed;
  logic [1:0]             input_slice;
  logic [FIELDS_W-1:0]    input_fields;
  arr_hdr_t               input_entry;
  logic                   input_blocked;
  logic                   input_need;
  logic                   input_take;
  logic                   input_ready;
  logic                   input_pick;

  logic [SLOTS-1:0]       slot_valid;
  logic [FIELDS_W-1:0]    slot_fields   [SLOTS];
  logic [1:0]             slot_slice    [SLOTS];
  logic [SLOTS-1:0]       slot_write;
  logic [SLOTS-1:0]       slot_has_row;
  logic [ROW_W-1:0]       slot_row      [SLOTS];
  arr_hdr_t               slot_entry    [SLOTS];
  logic [SLOTS-1:0]       older         [SLOTS];
  logic [SLOTS-1:0]       slot_blocked;
  logic [SLOTS-1:0]       slot_need;
  logic [SLOTS-1:0]       slot_take;
  logic [SLOTS-1:0]       slot_ready;
  logic [SLOTS-1:0]       slot_pick;
  logic [SLOTS-1:0]       slot_target;
  logic [SLOTS-1:0]       slot_load;
  logic                   slots_full;
  logic                   move;

  logic [3:0]             credit_seen;
  logic [ARR_COUNT_W-1:0] arrival_count [4];
  logic [3:0]             slice_open;
  logic                   row_valid;
  logic [ROW_W-1:0]       row;
  logic [BEATS_W-1:0]     beats_owed;
  logic                   row_room;
  logic                   take;
  logic                   steer;
  logic [3:0]             steer_slices;
  arr_hdr_t               steer_entry;
  logic                   data_valid;
  logic [BEAT_W-1:0]      data_head;
  logic                   forward;
  logic                   steer_clk;
  logic                   beat_clk;

  logic [HDR_OWED_W-1:0]  hdr_owed;
  logic [DAT_OWED_W-1:0]  dat_owed;
  logic                   hdr_send;
  logic                   dat_send;

  // capture each header
  wsb_clock_gate u_input_gate (
    .clk         (clk),
    .enable      (hdr_valid),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge input_clk) begin
    input_hdr <= hdr;
  end

  // hash and mix the flow key once, on the input register
  assign input_addr  = input_hdr[HDR_ADDR_LSB +: ADDR_W];
  assign input_src   = input_hdr[HDR_SRC_LSB +: SRC_W];
  assign input_write = input_hdr[HDR_OP_LSB];
  assign mixed       = key_mix({input_src, flow_hash(input_addr)});
  assign input_slice = mixed[8:7];

  assign input_fields = {input_hdr[BE_W-1:0],
                         input_addr,
                         input_hdr[HDR_STAG_LSB +: STAG_W],
                         input_src,
                         input_write,
                         input_hdr[HDR_HEAD_BIT],
                         input_hdr[HDR_SEQ_LSB +: SEQ_W],
                         mixed[KEY_W-1:9],
                         mixed[6:0]};

  // count arrival credits of each slice
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_seen <= '0;
    end else begin
      credit_seen <= arrival_credit;
    end
  end

  for (genvar slice = 0; slice < 4; slice++) begin : arrival_credits
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        arrival_count[slice] <= '0;
      end else begin
        arrival_count[slice] <= arrival_count[slice] + ARR_COUNT_W'(credit_seen[slice]) - ARR_COUNT_W'(steer_slices[slice]);
      end
    end

    // A captured credit pulse opens the slice at once, a cycle before the count holds it.
    assign slice_open[slice] = (arrival_count[slice] != '0) || credit_seen[slice];
  end

  // order the slots by age
  for (genvar first = 0; first < SLOTS; first++) begin : age_row
    assign older[first][first] = 1'b0;

    for (genvar second = first + 1; second < SLOTS; second++) begin : age_pair
      logic first_older;

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          first_older <= 1'b0;
        end else if (slot_load[second]) begin
          first_older <= 1'b1;
        end else if (slot_load[first]) begin
          first_older <= 1'b0;
        end
      end

      assign older[first][second] = first_older;
      assign older[second][first] = !first_older;
    end
  end

  // Take the spare row while the plane buffer has not yet seen last cycle's take.
  assign row_valid = row_take ? spare_valid : offer_valid;
  assign row       = row_take ? spare_row : offer_row;

  // Bound the writes that wait for beats to the plane buffer's pending rows.
  assign row_room = beats_owed < BEATS_W'(2 * PENDING_WRITES - 1);

  // Give the offered row to the oldest write without one. Beats come in the order of the write
  // headers and pair with the pending rows in the order of the takes, so rows are taken in the
  // order of arrival, whatever the order of steering.
  for (genvar slot = 0; slot < SLOTS; slot++) begin : slot_rows
    logic [SLOTS-1:0] older_need;

    for (genvar other = 0; other < SLOTS; other++) begin : older_check
      assign older_need[other] = slot_need[other] & older[other][slot];
    end

    assign slot_need[slot] = slot_valid[slot] & slot_write[slot] & !slot_has_row[slot];
    assign slot_take[slot] = row_valid & row_room & slot_need[slot] & !(|older_need);
  end

  assign input_need = input_valid & input_write & !input_has_row;
  assign input_take = row_valid & row_room & input_need & !(|slot_need);
  assign take       = input_take | (|slot_take);

  // Steer the oldest entry whose slice has a credit. An entry waits behind an older one for the
  // same slice, which keeps the order of each flow, and a write waits for its row. A slot steers
  // only with a row it already holds, which keeps the row offer out of the slot selection.
  for (genvar slot = 0; slot < SLOTS; slot++) begin : slot_steer
    logic [SLOTS-1:0] older_same;
    logic [SLOTS-1:0] older_ready;

    for (genvar other = 0; other < SLOTS; other++) begin : older_check
      assign older_same[other]  = slot_valid[other] & older[other][slot] & (slot_slice[other] == slot_slice[slot]);
      assign older_ready[other] = slot_ready[other] & older[other][slot];
    end

    assign slot_blocked[slot] = |older_same;
    assign slot_ready[slot]   = slot_valid[slot] & slice_open[slot_slice[slot]] & !slot_blocked[slot]
                              & (!slot_write[slot] | slot_has_row[slot]);
    assign slot_pick[slot]    = slot_ready[slot] & !(|older_ready);
  end

  // The input register is younger than every slot.
  always_comb begin
    input_blocked = 1'b0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      input_blocked = input_blocked | (slot_valid[slot] & (slot_slice[slot] == input_slice));
    end
  end

  assign input_entry = {input_take ? row : input_row, input_fields};
  assign input_ready = input_valid & slice_open[input_slice] & !input_blocked
                     & (!input_write | input_has_row | input_take);
  assign input_pick  = input_ready & !(|slot_ready);

  // select the steered entry
  always_comb begin
    steer_slices = input_pick ? (4'b0001 << input_slice) : 4'b0000;
    steer_entry  = input_entry & {ARR_W{input_pick}};
    for (int slot = 0; slot < SLOTS; slot++) begin
      steer_slices = steer_slices | (slot_pick[slot] ? (4'b0001 << slot_slice[slot]) : 4'b0000);
      steer_entry  = steer_entry | (slot_entry[slot] & {ARR_W{slot_pick[slot]}});
    end
  end

  assign steer = input_pick | (|slot_pick);

  // move the input register into the lowest free slot unless it leaves at once
  always_comb begin
    slot_target = '0;
    for (int slot = SLOTS - 1; slot >= 0; slot--) begin
      if (!slot_valid[slot]) begin
        slot_target = SLOTS'(1) << slot;
      end
    end
  end

  assign slots_full = &slot_valid;
  assign move       = input_valid & !input_pick & !slots_full;
  assign slot_load  = move ? slot_target : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid   <= 1'b0;
      input_has_row <= 1'b0;
    end else begin
      input_valid   <= hdr_valid | (input_valid & !input_pick & !move);
      input_has_row <= !hdr_valid & (input_has_row | input_take);
    end
  end

  always_ff @(posedge clk) begin
    if (input_take) begin
      input_row <= row;
    end
  end

  // Slots are written ahead of the move, because a free slot can take any value.
  for (genvar slot = 0; slot < SLOTS; slot++) begin : slot_store
    logic                slot_clk;
    logic                fill;
    logic [FIELDS_W-1:0] stored_fields;
    logic [1:0]          stored_slice;

    assign fill = input_valid & slot_target[slot];

    wsb_clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (fill),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      stored_fields <= input_fields;
      stored_slice  <= input_slice;
    end

    assign slot_fields[slot] = stored_fields;
    assign slot_slice[slot]  = stored_slice;
    assign slot_entry[slot]  = {slot_row[slot], slot_fields[slot]};
    assign slot_write[slot]  = slot_entry[slot].write;

    always_ff @(posedge clk) begin
      if (fill) begin
        slot_row[slot] <= input_take ? row : input_row;
      end else if (slot_take[slot]) begin
        slot_row[slot] <= row;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        slot_valid[slot]   <= 1'b0;
        slot_has_row[slot] <= 1'b0;
      end else begin
        slot_valid[slot]   <= slot_load[slot] | (slot_valid[slot] & !slot_pick[slot]);
        slot_has_row[slot] <= fill ? (input_has_row | input_take) : (slot_has_row[slot] | slot_take[slot]);
      end
    end
  end

  // load the steering register
  wsb_clock_gate u_steer_gate (
    .clk         (clk),
    .enable      (input_valid | (|slot_valid)),
    .test_enable (scan_en),
    .gated_clk   (steer_clk)
  );

  always_ff @(posedge steer_clk) begin
    arrival_hdr <= steer_entry;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrival_valid <= '0;
      row_take      <= 1'b0;
    end else begin
      arrival_valid <= steer_slices;
      row_take      <= take;
    end
  end

  // data queue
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

  // send each beat once its write has a row
  assign forward = data_valid & ((beats_owed != '0) | take);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beats_owed <= '0;
      beat_valid <= 1'b0;
    end else begin
      beats_owed <= beats_owed + (take ? BEATS_W'(2) : BEATS_W'(0)) - BEATS_W'(forward);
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
