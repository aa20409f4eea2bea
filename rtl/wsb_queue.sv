// Credited queue with input register

module wsb_queue #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,

  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  input  logic             pop
);

  // The input register is one of the DEPTH slots. It holds its entry only while the store is
  // full, and then every credit is spent, so no new entry can arrive in that cycle.
  localparam int STORE   = DEPTH - 1;
  localparam int PTR_W   = (STORE > 1) ? $clog2(STORE) : 1;
  localparam int COUNT_W = $clog2(STORE + 1);

  logic               entry_valid;
  logic [WIDTH-1:0]   entry_data;
  logic               entry_clk;
  logic [WIDTH-1:0]   store_data [STORE];
  logic [PTR_W-1:0]   write_ptr;
  logic [STORE-1:0]   read_select;
  logic [WIDTH-1:0]   store_head;
  logic [COUNT_W-1:0] store_count;
  logic               store_empty;
  logic               store_full;
  logic               pass;
  logic               store_pop;
  logic               move;

  // capture each arrival
  wsb_clock_gate u_entry_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    entry_data <= in_data;
  end

  // Pick the head, oldest first. The read pointer is one-hot, so the store is read through an
  // and-or rather than a binary multiplexer.
  always_comb begin
    store_head = '0;
    for (int slot = 0; slot < STORE; slot++) begin
      store_head = store_head | (store_data[slot] & {WIDTH{read_select[slot]}});
    end
  end

  assign store_empty = store_count == '0;
  assign store_full  = store_count == COUNT_W'(STORE);
  assign head_valid  = entry_valid | !store_empty;
  assign head_data   = store_empty ? entry_data : store_head;

  // move the input register into the store unless it leaves at once
  assign pass      = pop & store_empty;
  assign store_pop = pop & !store_empty;
  assign move      = entry_valid & !pass & !store_full;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= 1'b0;
    end else begin
      entry_valid <= in_valid | (entry_valid & !pass & !move);
    end
  end

  // store slots, written ahead of the move because a free slot can take any value
  for (genvar slot = 0; slot < STORE; slot++) begin : store_slot
    logic             slot_clk;
    logic [WIDTH-1:0] slot_data;

    wsb_clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (entry_valid & !store_full & (write_ptr == PTR_W'(slot))),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_data <= entry_data;
    end

    assign store_data[slot] = slot_data;
  end

  // advance the pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr   <= '0;
      read_select <= STORE'(1);
      store_count <= '0;
    end else begin
      if (move) begin
        write_ptr <= (write_ptr == PTR_W'(STORE - 1)) ? '0 : write_ptr + 1'b1;
      end
      if (store_pop) begin
        read_select <= {read_select[STORE-2:0], read_select[STORE-1]};
      end
      store_count <= store_count + COUNT_W'(move) - COUNT_W'(store_pop);
    end
  end

endmodule
