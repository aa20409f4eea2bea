// Wagga-SB top level

module wagga_sb
  import wsb_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,

  // plane 0 link
  input  logic          pl0_hdr_valid,
  input  logic [95:0]   pl0_hdr,
  output logic          pl0_hdr_credit,
  input  logic          pl0_dat_valid,
  input  logic [127:0]  pl0_dat,
  output logic          pl0_dat_credit,
  output logic          pl0_rsp_valid,
  output logic [14:0]   pl0_rsp,

  // plane 1 link
  input  logic          pl1_hdr_valid,
  input  logic [95:0]   pl1_hdr,
  output logic          pl1_hdr_credit,
  input  logic          pl1_dat_valid,
  input  logic [127:0]  pl1_dat,
  output logic          pl1_dat_credit,
  output logic          pl1_rsp_valid,
  output logic [14:0]   pl1_rsp,

  // plane 2 link
  input  logic          pl2_hdr_valid,
  input  logic [95:0]   pl2_hdr,
  output logic          pl2_hdr_credit,
  input  logic          pl2_dat_valid,
  input  logic [127:0]  pl2_dat,
  output logic          pl2_dat_credit,
  output logic          pl2_rsp_valid,
  output logic [14:0]   pl2_rsp,

  // plane 3 link
  input  logic          pl3_hdr_valid,
  input  logic [95:0]   pl3_hdr,
  output logic          pl3_hdr_credit,
  input  logic          pl3_dat_valid,
  input  logic [127:0]  pl3_dat,
  output logic          pl3_dat_credit,
  output logic          pl3_rsp_valid,
  output logic [14:0]   pl3_rsp,

  // channel port 0
  output logic          ch0_req_valid,
  output logic [91:0]   ch0_req,
  input  logic          ch0_req_credit,
  output logic          ch0_dat_valid,
  output logic [127:0]  ch0_dat,
  input  logic          ch0_ack_valid,
  input  logic [4:0]    ch0_ack_tag,

  // channel port 1
  output logic          ch1_req_valid,
  output logic [91:0]   ch1_req,
  input  logic          ch1_req_credit,
  output logic          ch1_dat_valid,
  output logic [127:0]  ch1_dat,
  input  logic          ch1_ack_valid,
  input  logic [4:0]    ch1_ack_tag,

  // channel port 2
  output logic          ch2_req_valid,
  output logic [91:0]   ch2_req,
  input  logic          ch2_req_credit,
  output logic          ch2_dat_valid,
  output logic [127:0]  ch2_dat,
  input  logic          ch2_ack_valid,
  input  logic [4:0]    ch2_ack_tag,

  // channel port 3
  output logic          ch3_req_valid,
  output logic [91:0]   ch3_req,
  input  logic          ch3_req_credit,
  output logic          ch3_dat_valid,
  output logic [127:0]  ch3_dat,
  input  logic          ch3_ack_valid,
  input  logic [4:0]    ch3_ack_tag,

  // register port
  input  logic          ahb_hsel,
  input  logic [11:0]   ahb_haddr,
  input  logic [1:0]    ahb_htrans,
  input  logic          ahb_hwrite,
  input  logic [2:0]    ahb_hsize,
  input  logic [31:0]   ahb_hwdata,
  input  logic          ahb_hready,
  output logic          ahb_hreadyout,
  output logic          ahb_hresp,
  output logic [31:0]   ahb_hrdata,

  // test
  input  logic          scan_en,
  input  logic          test_mode,
  input  logic [19:0]   scan_in,
  output logic [19:0]   scan_out
);

endmodule
