// Arrival queue of one plane

module wsb_slice_queue
  import wsb_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  // plane side
  input  logic                arr_valid,
  input  arr_hdr_t            arr_hdr,
  output logic                arr_credit,

  // pipeline side
  input  logic                open,
  input  logic                pop,
  output logic                head_valid,
  output arr_hdr_t            head,
  output logic [BUCKET_W-1:0] head_bucket
);

  // The input register is one of the ARR_DEPTH slots. It holds its header only
  // while the store is full, and then every credit is spent, so no new header
  // can arrive in that cycle.
  localparam int STORE   = ARR_DEPTH - 1;
  localparam int PTR_W   = (STORE > 1) ? $clog2(STORE) : 1;
  localparam int COUNT_W = $clog2(STORE + 1);
  localparam int OWED_W  = $clog2(ARR_DEPTH + 1);

  logic               in_valid;
  logic               held_valid;
  logic               entry_valid;
  arr_hdr_t           entry;
  logic               entry_clk;
  arr_hdr_t           store [STORE];
  logic [PTR_W-1:0]   read_ptr;
  logic [PTR_W-1:0]   write_ptr;
  logic [COUNT_W-1:0] count;
  logic [COUNT_W-1:0] count_next;
  logic               store_empty;
  logic               store_full;
  logic               pass;
  logic               store_pop;
  logic               move;
  logic [OWED_W-1:0]  owed;

  // capture each arrival
  wsb_clock_gate u_entry_gate (
    .clk         (clk),
    .enable      (arr_valid),
    .test_enable (scan_en),
    .gated_clk   (entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    entry <= arr_hdr;
  end

  // An empty store passes the input register straight to the arbiter, so a
  // lone header is arbitrated in the cycle after it is captured.
  assign head_valid = entry_valid || !store_empty;
  assign head = store_empty ? entry : store[read_ptr];
  assign head_bucket = head.bucket;

  // move the input register into the store unless it leaves at once
  assign pass = pop && store_empty;
  assign store_pop = pop && !store_empty;
  assign move = entry_valid && !pass && !store_full;
  assign count_next = count + COUNT_W'(move) - COUNT_W'(store_pop);

  // The port goes straight to a flop, and a header that must wait is kept in
  // a second one.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      held_valid <= 1'b0;
    end else begin
      in_valid <= arr_valid;
      held_valid <= entry_valid && !pass && !move;
    end
  end

  assign entry_valid = in_valid || held_valid;

  // store slots, written ahead of the move because a free slot can take any value
  for (genvar i = 0; i < STORE; i++) begin : g_slot
    logic     slot_clk;
    arr_hdr_t stored;

    wsb_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_valid && !store_full && (write_ptr == PTR_W'(i))),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      stored <= entry;
    end

    assign store[i] = stored;
  end

  // advance the pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_ptr <= '0;
      write_ptr <= '0;
      count <= '0;
      store_empty <= 1'b1;
      store_full <= 1'b0;
    end else begin
      if (move) begin
        write_ptr <= (write_ptr == PTR_W'(STORE - 1)) ? '0 : write_ptr + 1'b1;
      end
      if (store_pop) begin
        read_ptr <= (read_ptr == PTR_W'(STORE - 1)) ? '0 : read_ptr + 1'b1;
      end
      count <= count_next;
      store_empty <= (count_next == '0);
      store_full <= (count_next == COUNT_W'(STORE));
    end
  end

  // Return a credit in the cycle after its pop, and the initial ones one a
  // cycle after the table clear.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owed <= '0;
      arr_credit <= 1'b0;
    end else begin
      owed <= owed - OWED_W'(owed != '0) + OWED_W'(pop && owed != '0) + (open ? OWED_W'(ARR_DEPTH) : '0);
      arr_credit <= (owed != '0) || pop;
    end
  end

endmodule
