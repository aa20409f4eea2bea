// Register block

module wsb_register_block
  import wsb_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             rst_early_n,
  input  logic             scan_en,

  // AHB-Lite slave
  input  logic             hsel,
  input  logic [11:0]      haddr,
  // Only NONSEQ and SEQ matter here, and both start a transfer, so bit 0 is not read.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]       htrans,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic             hwrite,
  input  logic [2:0]       hsize,
  input  logic [31:0]      hwdata,
  input  logic             hready,
  output logic             hreadyout,
  output logic             hresp,
  output logic [31:0]      hrdata,

  // block state
  input  logic             ready,
  input  logic [3:0][7:0]  credit_count,

  // register bus to the slices
  output logic [3:0]       cfg_valid,
  output logic             cfg_write,
  output logic [5:0]       cfg_addr,
  output logic [31:0]      cfg_wdata,
  input  logic [3:0]       cfg_rvalid,
  input  logic [3:0][31:0] cfg_rdata
);

  localparam logic [31:0] ID_VALUE       = 32'h5753_0100;
  localparam logic [5:0]  SLICE_EPOCH    = 6'd63;
  localparam logic [3:0]  SLICE_COUNTERS = 4'd9;

  typedef enum logic [2:0] {
    IDLE,
    WRITE,
    LOCAL_READ,
    SLICE_LAUNCH,
    SLICE_WAIT,
    ERROR
  } state_t;

  state_t       state;
  logic [11:2]  addr;
  logic         start;
  logic         word;
  logic         write_done;
  logic [EPOCH_W-1:0] epoch;
  logic         in_slice;
  logic [1:0]   slice;
  logic         slice_answer;
  logic [31:0]  local_data;
  logic [3:0]   answer_valid;
  logic [31:0]  answer_data;
  logic         hrdata_clk;

  // slice window: 0x100 to 0x1FF, nine words for each slice
  function automatic logic slice_word(input logic [3:0] page, input logic [3:0] index);
    slice_word = (page == 4'h1) & (index < SLICE_COUNTERS);
  endfunction

  // decode the address phase
  assign start      = (state == IDLE | state == WRITE) & hsel & htrans[1] & hready;
  assign word       = (hsize == 3'd2) & (haddr[1:0] == 2'b00);
  assign write_done = state == WRITE;
  assign in_slice   = slice_word(addr[11:8], addr[5:2]);
  assign slice      = addr[7:6];

  // register slice answers at the boundary
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      answer_valid <= '0;
    end else begin
      answer_valid <= cfg_rvalid;
    end
  end

  // Take only the addressed slice's answer, since one read is open at a time.
  always_ff @(posedge clk) begin
    answer_data <= cfg_rdata[slice];
  end

  assign slice_answer = answer_valid[slice];

  // read the registers of the top
  always_comb begin
    case (addr)
      10'h000: local_data = ID_VALUE;
      10'h001: local_data = {31'd0, ready};
      10'h002: local_data = {{(32 - EPOCH_W){1'b0}}, epoch};
      10'h003: local_data = credit_count;
      default: local_data = 32'd0;
    endcase
  end

  // Drive hreadyout from the synchronized reset, one stage ahead of this block's own reset, so that
  // it falls before the block enters reset and rises at the edge where the block leaves it.
  always_ff @(posedge clk) begin
    if (!rst_n | !rst_early_n) begin
      state     <= IDLE;
      hreadyout <= rst_early_n;
      hresp     <= 1'b0;
    end else begin
      case (state)
        IDLE, WRITE: begin
          if (start & !word) begin
            state     <= ERROR;
            hreadyout <= 1'b0;
            hresp     <= 1'b1;
          end else if (start & hwrite) begin
            state     <= WRITE;
            hreadyout <= 1'b1;
            hresp     <= 1'b0;
          end else if (start & slice_word(haddr[11:8], haddr[5:2])) begin
            state     <= SLICE_LAUNCH;
            hreadyout <= 1'b0;
            hresp     <= 1'b0;
          end else if (start) begin
            state     <= LOCAL_READ;
            hreadyout <= 1'b0;
            hresp     <= 1'b0;
          end else begin
            state     <= IDLE;
            hreadyout <= 1'b1;
            hresp     <= 1'b0;
          end
        end
        LOCAL_READ: begin
          state     <= IDLE;
          hreadyout <= 1'b1;
        end
        SLICE_LAUNCH: begin
          state <= SLICE_WAIT;
        end
        SLICE_WAIT: begin
          if (slice_answer) begin
            state     <= IDLE;
            hreadyout <= 1'b1;
          end
        end
        default: begin
          state     <= IDLE;
          hreadyout <= 1'b1;
          hresp     <= 1'b1;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      addr <= haddr[11:2];
    end
  end

  // load read data
  wsb_clock_gate u_hrdata_gate (
    .clk         (clk),
    .enable      ((state == LOCAL_READ) | ((state == SLICE_WAIT) & slice_answer)),
    .test_enable (scan_en),
    .gated_clk   (hrdata_clk)
  );

  always_ff @(posedge hrdata_clk) begin
    hrdata <= (state == LOCAL_READ) ? local_data : answer_data;
  end

  // write EPOCH, a copy here and one in every slice
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      epoch <= EPOCH_RESET;
    end else if (write_done & (addr == 10'h002)) begin
      epoch <= hwdata[EPOCH_W-1:0];
    end
  end

  // Send a write at the end of its data phase and a read one cycle after its address phase, so
  // that a read never reaches a slice ahead of the write before it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_valid <= '0;
    end else if (write_done & (addr == 10'h002)) begin
      cfg_valid <= 4'b1111;
    end else if (write_done & in_slice) begin
      cfg_valid <= 4'b0001 << slice;
    end else if (state == SLICE_LAUNCH) begin
      cfg_valid <= 4'b0001 << slice;
    end else begin
      cfg_valid <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (write_done & (addr == 10'h002)) begin
      cfg_write <= 1'b1;
      cfg_addr  <= SLICE_EPOCH;
      cfg_wdata <= hwdata;
    end else if (write_done) begin
      cfg_write <= 1'b1;
      cfg_addr  <= {2'b00, addr[5:2]};
      cfg_wdata <= hwdata;
    end else if (state == SLICE_LAUNCH) begin
      cfg_write <= 1'b0;
      cfg_addr  <= {2'b00, addr[5:2]};
    end
  end

endmodule
