// Wagga-SB shared definitions

package wsb_pkg;

  // plane header fields
  localparam int HDR_W      = 96;
  localparam int ADDR_W     = 40;
  localparam int SRC_W      = 7;
  localparam int SEQ_W      = 8;
  localparam int STAG_W     = 6;
  localparam int BE_W       = 32;
  localparam int BEAT_W     = 128;
  localparam int LINE_W     = 256;

  localparam int HDR_ADDR_LSB = 56;
  localparam int HDR_SRC_LSB  = 49;
  localparam int HDR_SEQ_LSB  = 41;
  localparam int HDR_HEAD_BIT = 40;
  localparam int HDR_OP_LSB   = 38;
  localparam int HDR_STAG_LSB = 32;

  // flow key and its mix
  localparam int HASH_W   = 15;
  localparam int KEY_W    = 22;
  localparam int TAG_W    = 13;
  localparam int BUCKET_W = 7;
  localparam int WAYS     = 4;

  // plane buffer rows and channel tags
  localparam int ROW_W  = 8;
  localparam int CTAG_W = 5;

  // response status codes
  localparam logic [1:0] RSP_COMMIT = 2'd0;
  localparam logic [1:0] RSP_RETRY  = 2'd1;
  localparam logic [1:0] RSP_ERROR  = 2'd2;

  localparam int RSP_W = SRC_W + STAG_W + 2;

  // header from the ingress to a slice arrival queue
  typedef struct packed {
    logic [ROW_W-1:0]    row;
    logic [BE_W-1:0]     be;
    logic [ADDR_W-1:0]   addr;
    logic [STAG_W-1:0]   stag;
    logic [SRC_W-1:0]    src;
    logic                write;
    logic                head;
    logic [SEQ_W-1:0]    seq;
    logic [TAG_W-1:0]    tag;
    logic [BUCKET_W-1:0] bucket;
  } arr_hdr_t;

  localparam int ARR_W = $bits(arr_hdr_t);

  // channel request, as on the chN_req pins
  typedef struct packed {
    logic [ADDR_W-1:0] addr;
    logic [1:0]        opcode;
    logic [BE_W-1:0]   be;
    logic [SRC_W-1:0]  src;
    logic [STAG_W-1:0] stag;
    logic [CTAG_W-1:0] ctag;
  } chan_req_t;

  localparam int CREQ_W = $bits(chan_req_t);

  // plane response, as on the plN_rsp pins
  typedef struct packed {
    logic [SRC_W-1:0]  src;
    logic [STAG_W-1:0] stag;
    logic [1:0]        status;
  } plane_rsp_t;

  // fold of the line address that the sources compute alike
  function automatic logic [HASH_W-1:0] flow_hash(input logic [ADDR_W-1:0] addr);
    flow_hash = addr[14:0] ^ addr[29:15] ^ {5'b0, addr[39:30]};
  endfunction

  // invertible mix of the key: the tag is the upper part, slice and bucket the mixed lower part
  function automatic logic [KEY_W-1:0] key_mix(input logic [KEY_W-1:0] key);
    logic [TAG_W-1:0] upper;
    upper = key[KEY_W-1:9];
    key_mix = {upper, key[8:0] ^ upper[8:0] ^ {upper[12:9], upper[12:8]}};
  endfunction

  // slice sizes and credits
  localparam int ARR_DEPTH     = 4;
  localparam int ISS_CREDITS   = 12;
  localparam int RSP_CREDITS   = 12;
  localparam int PARK_LIMIT    = 60;
  localparam int TRACK_ENTRIES = 32;
  localparam int TABLE_ROWS    = 128;
  localparam int HOLD_ROWS     = 64;
  localparam int HOLD_IDX_W    = 6;
  localparam int HELD_W        = 6;
  localparam int EPOCH_W       = 16;
  localparam logic [EPOCH_W-1:0] EPOCH_RESET = 16'd1023;

  // flow entry, one way of a bucket row
  typedef struct packed {
    logic                valid;
    logic [TAG_W-1:0]    tag;
    logic [SEQ_W-1:0]    expected;
    logic                known;
    logic                inflight;
    logic [HELD_W-1:0]   held;
    logic [1:0]          stamp;
  } flow_entry_t;

  // parked header as kept in the hold RAMs
  typedef struct packed {
    logic [1:0]          plane;
    logic [ROW_W-1:0]    row;
    logic                write;
    logic [STAG_W-1:0]   stag;
    logic [SRC_W-1:0]    src;
    logic [BE_W-1:0]     be;
    logic [ADDR_W-1:0]   addr;
  } held_header_t;

  localparam int HELD_HDR_W = $bits(held_header_t);

  // tag array entry of a parked header
  typedef struct packed {
    logic [BUCKET_W-1:0] bucket;
    logic [1:0]          way;
    logic [SEQ_W-1:0]    seq;
    logic                write;
    logic [1:0]          plane;
  } held_tag_t;

  // in-flight tracker entry
  typedef struct packed {
    logic [BUCKET_W-1:0] bucket;
    logic [1:0]          way;
    logic [SEQ_W-1:0]    next_seq;
    logic [1:0]          plane;
    logic [SRC_W-1:0]    src;
    logic [STAG_W-1:0]   stag;
  } track_entry_t;

endpackage
