// Scoreboard slice

module wsb_slice
  import wsb_pkg::*;
#(
  parameter int HELD_ENTRIES = 64
) (
  input  logic                    clk,
  input  logic                    rst_n,

  // scan
  input  logic                    scan_en,
  input  logic [3:0]              scan_in,
  output logic [3:0]              scan_out,

  // arrivals, one queue for each plane
  input  logic [3:0]              arr_valid,
  input  logic [4*ARR_W-1:0]      arr_hdr,
  output logic [3:0]              arr_credit,

  // issue toward the channel port
  output logic                    iss_valid,
  output logic [CREQ_W-1:0]       iss_req,
  output logic [1:0]              iss_plane,
  output logic [ROW_W-1:0]        iss_row,
  input  logic                    iss_credit,

  // channel acknowledgements
  input  logic                    cmt_valid,
  input  logic [CTAG_W-1:0]       cmt_tag,

  // responses toward the planes
  output logic                    rsp_valid,
  output logic [1:0]              rsp_plane,
  output logic [RSP_W-1:0]        rsp_data,
  output logic                    rsp_write,
  output logic [ROW_W-1:0]        rsp_row,
  input  logic                    rsp_credit,

  // register bus
  input  logic                    cfg_valid,
  input  logic                    cfg_write,
  input  logic [5:0]              cfg_addr,
  input  logic [31:0]             cfg_wdata,
  output logic                    cfg_rvalid,
  output logic [31:0]             cfg_rdata
);

endmodule
