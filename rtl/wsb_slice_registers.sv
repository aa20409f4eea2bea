// Slice registers

module wsb_slice_registers
  import wsb_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  // register bus
  input  logic                cfg_valid,
  input  logic                cfg_write,
  input  logic [5:0]          cfg_addr,
  // EPOCH is the only writable field, so the upper data bits are not read.
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0]         cfg_wdata,
  // verilator lint_on UNUSEDSIGNAL
  output logic                cfg_rvalid,
  output logic [31:0]         cfg_rdata,

  // counter events
  input  logic                event_arrival,
  input  logic                event_issue,
  input  logic                event_commit,
  input  logic                event_retry,
  input  logic                event_error,
  input  logic                event_dropped,
  input  logic                event_timeout,
  input  logic                event_opened,
  input  logic [HOLD_IDX_W:0] held_count,

  // epoch
  output logic                tick,
  output logic [1:0]          epoch
);

  localparam int COUNTERS = 8;
  localparam logic [5:0] HELD_ADDR = 6'd7;
  localparam logic [5:0] EPOCH_ADDR = 6'd63;

  logic                 bus_valid;
  logic                 bus_write;
  logic [5:0]           bus_addr;
  logic [EPOCH_W-1:0]   bus_wdata;
  logic [5:0]           counter_addr [COUNTERS];
  logic [COUNTERS-1:0]  increment;
  logic [COUNTERS-1:0]  events;
  logic [COUNTERS-1:0]  clear;
  logic [31:0]          count [COUNTERS];
  logic [EPOCH_W-1:0]   epoch_limit;
  logic [EPOCH_W-1:0]   epoch_count;
  logic [31:0]          read_data;
  logic                 read;
  logic                 read_clk;

  // capture the bus
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bus_valid <= 1'b0;
    end else begin
      bus_valid <= cfg_valid;
    end
  end

  always_ff @(posedge clk) begin
    bus_write <= cfg_write;
    bus_addr <= cfg_addr;
    bus_wdata <= cfg_wdata[EPOCH_W-1:0];
  end

  // Register the events first, so that each counter adds from flops.
  assign events = {event_opened, event_timeout, event_dropped, event_error,
                   event_retry, event_commit, event_issue, event_arrival};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      increment <= '0;
    end else begin
      increment <= events;
    end
  end

  // clear on a write, HELD sitting between TIMEOUTS and FLOWS_OPENED
  always_comb begin
    for (int i = 0; i < COUNTERS; i++) begin
      counter_addr[i] = (i < 7) ? 6'(i) : 6'(i + 1);
      clear[i] = bus_valid && bus_write && (bus_addr == counter_addr[i]);
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < COUNTERS; i++) begin
      if (!rst_n || clear[i]) begin
        count[i] <= '0;
      end else if (increment[i]) begin
        count[i] <= count[i] + 32'd1;
      end
    end
  end

  // hold the epoch length
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      epoch_limit <= EPOCH_RESET;
    end else if (bus_valid && bus_write && bus_addr == EPOCH_ADDR) begin
      epoch_limit <= bus_wdata;
    end
  end

  // tick every epoch_limit + 1 cycles
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      epoch_count <= '0;
      tick <= 1'b0;
      epoch <= '0;
    end else begin
      tick <= (epoch_count >= epoch_limit);
      if (epoch_count >= epoch_limit) begin
        epoch_count <= '0;
      end else begin
        epoch_count <= epoch_count + 1'b1;
      end
      if (tick) begin
        epoch <= epoch + 2'd1;
      end
    end
  end

  // answer reads in the cycle after capture
  always_comb begin
    read_data = '0;
    for (int i = 0; i < COUNTERS; i++) begin
      if (bus_addr == counter_addr[i]) begin
        read_data = count[i];
      end
    end
    if (bus_addr == HELD_ADDR) begin
      read_data = 32'(held_count);
    end
    if (bus_addr == EPOCH_ADDR) begin
      read_data = 32'(epoch_limit);
    end
  end

  assign read = bus_valid && !bus_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_rvalid <= 1'b0;
    end else begin
      cfg_rvalid <= read;
    end
  end

  wsb_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    cfg_rdata <= read_data;
  end

endmodule
