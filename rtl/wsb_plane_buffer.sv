// Plane buffer

module wsb_plane_buffer
  import wsb_pkg::*;
#(
  parameter int PENDING_WRITES = 4
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  // rows for the ingress
  output logic                    offer_valid,
  output logic [ROW_W-1:0]        offer_row,
  output logic                    spare_valid,
  output logic [ROW_W-1:0]        spare_row,
  input  logic                    row_take,

  // beats from the ingress
  input  logic                    beat_valid,
  input  logic [BEAT_W-1:0]       beat,

  // reads by the channel ports
  input  logic [3:0]              read_request,
  input  logic [3:0][ROW_W-1:0]   read_row,
  output logic [3:0]              read_grant,
  output logic [BEAT_W-1:0]       plane_beat,

  // rows of retried or failed writes
  input  logic                    release_valid,
  input  logic [ROW_W-1:0]        release_row
);

  localparam int ROWS      = 256;
  localparam int PENDING_W = $clog2(PENDING_WRITES);

  logic [ROWS-1:0]        free_rows;

  logic [ROW_W-1:0]       pending_row     [PENDING_WRITES];
  logic [PENDING_WRITES-1:0] pending_valid;
  logic [PENDING_WRITES-1:0] pending_discard;
  logic [PENDING_WRITES-1:0] pending_match;
  logic [PENDING_W-1:0]   pending_write_ptr;
  logic [PENDING_W-1:0]   pending_read_ptr;
  logic                   pending_pop;
  logic                   head_discard;

  logic                   second_half;
  logic                   lower_clk;
  logic                   upper_clk;
  logic [BEAT_W-1:0]      line_lower;
  logic [BEAT_W-1:0]      line_upper;
  logic                   write_valid;
  logic [ROW_W-1:0]       write_row;
  logic                   write_discard;
  logic                   release_in_queue;
  logic                   release_in_write;
  logic                   release_now;
  logic                   write_free;
  logic                   write_force;
  logic                   write_fire;

  logic [15:0]            group_any;
  logic [3:0]             group_first;
  logic [15:0]            group_bits;
  logic [3:0]             bit_first;
  logic                   found;
  logic [ROW_W-1:0]       found_row;
  logic                   kept_valid;
  logic [ROW_W-1:0]       kept_row;
  logic                   kept_spare;
  logic                   take;

  logic [1:0]             read_first;
  logic                   read_any;
  logic [1:0]             read_winner;
  logic [ROW_W-1:0]       winner_row;
  logic [3:0]             row_ready;
  logic                   winner_ready;
  logic                   read_open;
  logic                   read_fire;
  logic                   read_busy;
  logic [LINE_W-1:0]      ram_data;
  logic                   second_clk;
  logic [BEAT_W-1:0]      second_beat;

  logic                   done_valid;
  logic [ROW_W-1:0]       done_row;
  logic                   freed_valid;
  logic [ROW_W-1:0]       freed_row;
  logic [ROWS-1:0]        take_onehot;
  logic [ROWS-1:0]        done_onehot;
  logic [ROWS-1:0]        release_onehot;

  // lowest set bit of sixteen
  function automatic logic [3:0] lowest16(input logic [15:0] bits);
    lowest16 = 4'd0;
    for (int i = 15; i >= 0; i--) begin
      if (bits[i]) begin
        lowest16 = 4'(i);
      end
    end
  endfunction

  // pending rows in the order of the write headers
  for (genvar slot = 0; slot < PENDING_WRITES; slot++) begin : pending_slot
    assign pending_match[slot] = release_valid & pending_valid[slot] & (pending_row[slot] == release_row);
  end

  assign pending_pop  = beat_valid & second_half;
  assign head_discard = pending_discard[pending_read_ptr] | pending_match[pending_read_ptr];

  always_ff @(posedge clk) begin
    if (row_take) begin
      pending_row[pending_write_ptr] <= offer_row;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_valid     <= '0;
      pending_discard   <= '0;
      pending_write_ptr <= '0;
      pending_read_ptr  <= '0;
    end else begin
      pending_discard <= pending_discard | pending_match;
      if (pending_pop) begin
        pending_valid[pending_read_ptr] <= 1'b0;
        pending_read_ptr                <= pending_read_ptr + 1'b1;
      end
      if (row_take) begin
        pending_valid[pending_write_ptr]   <= 1'b1;
        pending_discard[pending_write_ptr] <= 1'b0;
        pending_write_ptr                  <= pending_write_ptr + 1'b1;
      end
    end
  end

  // pair the beats into the row write register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      second_half <= 1'b0;
      write_valid <= 1'b0;
    end else begin
      second_half <= second_half ^ beat_valid;
      write_valid <= pending_pop | (write_valid & !write_fire);
    end
  end

  always_ff @(posedge clk) begin
    if (pending_pop) begin
      write_row     <= pending_row[pending_read_ptr];
      write_discard <= head_discard;
    end else if (release_in_write) begin
      write_discard <= 1'b1;
    end
  end

  wsb_clock_gate u_lower_gate (
    .clk         (clk),
    .enable      (beat_valid & !second_half),
    .test_enable (scan_en),
    .gated_clk   (lower_clk)
  );

  wsb_clock_gate u_upper_gate (
    .clk         (clk),
    .enable      (beat_valid & second_half),
    .test_enable (scan_en),
    .gated_clk   (upper_clk)
  );

  always_ff @(posedge lower_clk) begin
    line_lower <= beat;
  end

  always_ff @(posedge upper_clk) begin
    line_upper <= beat;
  end

  // A release of a row that still waits for its beats marks it, and the row is freed when its
  // line is written, so that late beats never land in a row that a newer write owns.
  assign release_in_queue = |pending_match;
  assign release_in_write = release_valid & write_valid & (write_row == release_row);
  assign release_now      = release_valid & !release_in_queue & !release_in_write;
  assign write_free       = write_fire & (write_discard | release_in_write);

  // find the lowest free row
  for (genvar group = 0; group < 16; group++) begin : free_group
    assign group_any[group] = |free_rows[16*group +: 16];
  end

  assign found       = |group_any;
  assign group_first = lowest16(group_any);
  assign group_bits  = free_rows[16*group_first +: 16];
  assign bit_first   = lowest16(group_bits);
  assign found_row   = {group_first, bit_first};

  // keep two free rows ready for the ingress
  assign kept_valid = row_take ? spare_valid : offer_valid;
  assign kept_row   = row_take ? spare_row : offer_row;
  assign kept_spare = !row_take & spare_valid;
  assign take       = found & !kept_spare;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      offer_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      offer_valid <= kept_valid | take;
      spare_valid <= kept_spare | (kept_valid & take);
    end
  end

  always_ff @(posedge clk) begin
    offer_row <= kept_valid ? kept_row : found_row;
    if (kept_valid & take) begin
      spare_row <= found_row;
    end
  end

  // pick one channel port read, writes first, never two reads in a row
  wsb_round_robin u_arbiter (
    .request (read_request),
    .first   (read_first),
    .any     (read_any),
    .winner  (read_winner)
  );

  // Every issued write owns an allocated row, so a row that is neither pending nor in the row
  // write register has been written. Each port's row is checked while the arbiter picks, because
  // the grant is on a path that starts at a channel port's queue head across the top.
  for (genvar port = 0; port < 4; port++) begin : port_check
    logic [PENDING_WRITES-1:0] pending_wait;

    for (genvar slot = 0; slot < PENDING_WRITES; slot++) begin : pending_check
      assign pending_wait[slot] = pending_valid[slot] & (pending_row[slot] == read_row[port]);
    end

    assign row_ready[port] = !(|pending_wait) & !(write_valid & (write_row == read_row[port]));
  end

  assign winner_row   = read_row[read_winner];
  assign winner_ready = row_ready[read_winner];

  // A read goes ahead of a waiting row write, which takes the next free cycle. The write is due
  // when the first beat of the next line arrives, because that beat overwrites the lower half.
  assign write_force = write_valid & beat_valid & !second_half;
  assign read_open   = !write_force & !read_busy;
  assign read_fire   = read_open & read_any & winner_ready;
  assign write_fire  = write_valid & !read_fire;
  assign read_grant = read_fire ? (4'b0001 << read_winner) : 4'b0000;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_first <= 2'd0;
      read_busy  <= 1'b0;
    end else begin
      if (read_open & read_any) begin
        read_first <= read_winner + 2'd1;
      end
      read_busy <= read_fire;
    end
  end

  wsb_ram_plane u_ram (
    .clk     (clk),
    .enable  (write_fire | read_fire),
    .write   (write_fire),
    .addr    (write_fire ? write_row : winner_row),
    .wr_data ({line_upper, line_lower}),
    .rd_data (ram_data)
  );

  // hold the second beat for the cycle after the first
  wsb_clock_gate u_second_gate (
    .clk         (clk),
    .enable      (read_busy),
    .test_enable (scan_en),
    .gated_clk   (second_clk)
  );

  always_ff @(posedge second_clk) begin
    second_beat <= ram_data[LINE_W-1:BEAT_W];
  end

  assign plane_beat = read_busy ? ram_data[BEAT_W-1:0] : second_beat;

  // Free a row when it is read, or when a discarded line takes its SRAM slot. The two never
  // share a cycle, so they share one decoder.
  assign done_valid = read_fire | write_free;
  assign done_row   = read_fire ? winner_row : write_row;

  // The freed row reaches the bitmap one edge later, because the read grant depends on a channel
  // port's queue head across the top.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      freed_valid <= 1'b0;
    end else begin
      freed_valid <= done_valid;
    end
  end

  always_ff @(posedge clk) begin
    freed_row <= done_row;
  end

  assign take_onehot    = ROWS'(take) << found_row;
  assign done_onehot    = ROWS'(freed_valid) << freed_row;
  assign release_onehot = ROWS'(release_now) << release_row;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_rows <= '1;
    end else begin
      free_rows <= (free_rows & ~take_onehot) | done_onehot | release_onehot;
    end
  end

endmodule
