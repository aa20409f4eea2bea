// Wagga-SB testbench definitions

package wsb_tb_pkg;

  // response status codes
  localparam logic [1:0] STATUS_COMMIT = 2'd0;
  localparam logic [1:0] STATUS_RETRY  = 2'd1;
  localparam logic [1:0] STATUS_ERROR  = 2'd2;

  // register map
  localparam logic [11:0] REG_ID           = 12'h000;
  localparam logic [11:0] REG_STATUS       = 12'h004;
  localparam logic [11:0] REG_EPOCH        = 12'h008;
  localparam logic [11:0] REG_CHAN_CREDITS = 12'h00C;
  localparam logic [11:0] REG_SLICE_BASE   = 12'h100;
  localparam int          SLICE_STRIDE     = 'h40;

  localparam int CNT_ARRIVALS     = 0;
  localparam int CNT_ISSUES       = 1;
  localparam int CNT_COMMITS      = 2;
  localparam int CNT_RETRIES      = 3;
  localparam int CNT_ERRORS       = 4;
  localparam int CNT_DROPPED_ACKS = 5;
  localparam int CNT_TIMEOUTS     = 6;
  localparam int CNT_HELD         = 7;
  localparam int CNT_FLOWS_OPENED = 8;
  localparam int COUNTERS         = 9;

  localparam logic [31:0] ID_VALUE    = 32'h5753_0100;
  localparam int          EPOCH_RESET = 1023;

  // link constants
  localparam int PLANE_CREDITS = 4;
  localparam int PARK_LIMIT    = 60;
  localparam int LATENCY_LIMIT = 9;
  localparam int RESET_CYCLES  = 6;
  localparam int RESET_DELAY   = 3;
  localparam int CLEAR_CYCLES  = 128;
  localparam int CREDIT_DELAY  = 8;

  // request states
  typedef enum logic [2:0] {
    REQ_FREE,
    REQ_QUEUED,
    REQ_SENT,
    REQ_RETRIED,
    REQ_ISSUED,
    REQ_ACKED
  } req_state_t;

  function automatic logic [11:0] counter_addr(input int slice, input int counter);
    return REG_SLICE_BASE + 12'(slice * SLICE_STRIDE + counter * 4);
  endfunction

  function automatic logic [14:0] flow_hash(input logic [39:0] addr);
    return addr[14:0] ^ addr[29:15] ^ {5'b0, addr[39:30]};
  endfunction

  function automatic logic [21:0] flow_key(input logic [6:0] src, input logic [39:0] addr);
    return {src, flow_hash(addr)};
  endfunction

  function automatic logic [8:0] mixed_low(input logic [21:0] key);
    logic [12:0] upper;
    upper = key[21:9];
    return key[8:0] ^ upper[8:0] ^ {upper[12:9], upper[12:8]};
  endfunction

  function automatic int slice_of(input logic [21:0] key);
    logic [8:0] low;
    low = mixed_low(key);
    return int'(low[8:7]);
  endfunction

  function automatic int bucket_of(input logic [21:0] key);
    logic [8:0] low;
    low = mixed_low(key);
    return int'(low[6:0]);
  endfunction

  // Build a line address whose flow lands in the given slice and bucket.
  // The tag part is {src, hash[14:9]}, so hash_high picks one of 64 flows of a source per bucket.
  function automatic logic [39:0] bucket_addr(input logic [6:0] src, input int slice, input int bucket,
                                              input logic [5:0] hash_high, input logic [24:0] line_high);
    logic [12:0] upper;
    logic [8:0]  low;
    logic [8:0]  hash_low;
    logic [14:0] hash;
    logic [39:0] addr;
    upper = {src, hash_high};
    low = {2'(slice), 7'(bucket)};
    hash_low = low ^ upper[8:0] ^ {upper[12:9], upper[12:8]};
    hash = {hash_high, hash_low};
    addr[39:15] = line_high;
    addr[14:0] = hash ^ addr[29:15] ^ {5'b0, addr[39:30]};
    return addr;
  endfunction

  // Move a line address into another slice by flipping the address bits that feed the slice select
  function automatic logic [39:0] steer_addr(input logic [6:0] src, input logic [39:0] addr, input int slice);
    logic [39:0] moved;
    int now;
    now = slice_of(flow_key(src, addr));
    moved = addr;
    moved[8:7] = addr[8:7] ^ 2'(now) ^ 2'(slice);
    return moved;
  endfunction

  function automatic logic [95:0] make_header(input logic [39:0] addr, input logic [6:0] src,
                                              input logic [7:0] seq, input bit head, input bit write,
                                              input logic [5:0] stag, input logic [31:0] be);
    return {addr, src, seq, head, 1'b0, write, stag, be};
  endfunction

  function automatic string status_name(input logic [1:0] status);
    case (status)
      STATUS_COMMIT: return "commit";
      STATUS_RETRY:  return "retry";
      STATUS_ERROR:  return "error";
      default:       return "invalid";
    endcase
  endfunction

  // small xorshift generator, so that runs repeat exactly from their seed
  function automatic logic [63:0] xorshift(input logic [63:0] state);
    logic [63:0] x;
    x = state;
    x = x ^ (x << 13);
    x = x ^ (x >> 7);
    x = x ^ (x << 17);
    return x;
  endfunction

endpackage
