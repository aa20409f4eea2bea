// Issue and response registers

module wsb_slice_output
  import wsb_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // stage C
  input  logic              c_issue,
  input  logic              c_issue_ram,
  input  logic [CTAG_W-1:0] c_ctag,
  input  held_header_t      c_header,
  input  logic              c_resp,
  input  logic              c_resp_ram,
  input  logic [1:0]        c_status,
  input  logic [1:0]        c_resp_plane,
  input  logic [SRC_W-1:0]  c_resp_src,
  input  logic [STAG_W-1:0] c_resp_stag,
  input  logic              c_resp_write,
  input  logic [ROW_W-1:0]  c_resp_row,
  input  held_header_t      ram_header,

  // issue toward the channel port
  output logic              iss_valid,
  output logic [CREQ_W-1:0] iss_req,
  output logic [1:0]        iss_plane,
  output logic [ROW_W-1:0]  iss_row,

  // responses toward the planes
  output logic              rsp_valid,
  output logic [1:0]        rsp_plane,
  output logic [RSP_W-1:0]  rsp_data,
  output logic              rsp_write,
  output logic [ROW_W-1:0]  rsp_row
);

  held_header_t issue_header;
  chan_req_t    request;
  plane_rsp_t   response;
  logic         issue_clk;
  logic         resp_clk;

  // A released or timed-out header comes from the hold RAM read in stage B.
  assign issue_header = c_issue_ram ? ram_header : c_header;

  // build the channel request
  always_comb begin
    request.addr = issue_header.addr;
    request.opcode = {1'b0, issue_header.write};
    request.be = issue_header.be;
    request.src = issue_header.src;
    request.stag = issue_header.stag;
    request.ctag = c_ctag;
  end

  // build the plane response
  always_comb begin
    response.src = c_resp_ram ? ram_header.src : c_resp_src;
    response.stag = c_resp_ram ? ram_header.stag : c_resp_stag;
    response.status = c_status;
  end

  // register the valid bits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      iss_valid <= 1'b0;
      rsp_valid <= 1'b0;
    end else begin
      iss_valid <= c_issue;
      rsp_valid <= c_resp;
    end
  end

  // register the issue fields
  wsb_clock_gate u_issue_gate (
    .clk         (clk),
    .enable      (c_issue),
    .test_enable (scan_en),
    .gated_clk   (issue_clk)
  );

  always_ff @(posedge issue_clk) begin
    iss_req <= request;
    iss_plane <= issue_header.plane;
    iss_row <= issue_header.row;
  end

  // register the response fields
  wsb_clock_gate u_resp_gate (
    .clk         (clk),
    .enable      (c_resp),
    .test_enable (scan_en),
    .gated_clk   (resp_clk)
  );

  always_ff @(posedge resp_clk) begin
    rsp_data <= response;
    rsp_plane <= c_resp_ram ? ram_header.plane : c_resp_plane;
    rsp_write <= c_resp_ram ? ram_header.write : c_resp_write;
    rsp_row <= c_resp_ram ? ram_header.row : c_resp_row;
  end

endmodule
