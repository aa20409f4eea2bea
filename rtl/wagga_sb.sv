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

  localparam int HDR_CREDITS    = 4;
  localparam int DAT_CREDITS    = 4;
  localparam int PENDING_WRITES = 4;

  // plane link pins
  logic [3:0]              plane_hdr_valid;
  logic [3:0][HDR_W-1:0]   plane_hdr;
  logic [3:0]              plane_hdr_credit;
  logic [3:0]              plane_dat_valid;
  logic [3:0][BEAT_W-1:0]  plane_dat;
  logic [3:0]              plane_dat_credit;
  logic [3:0]              plane_rsp_valid;
  logic [3:0][RSP_W-1:0]   plane_rsp;

  // channel pins
  logic [3:0]              chan_req_valid;
  logic [3:0][CREQ_W-1:0]  chan_req;
  logic [3:0]              chan_req_credit;
  logic [3:0]              chan_dat_valid;
  logic [3:0][BEAT_W-1:0]  chan_dat;
  logic [3:0]              chan_ack_valid;
  logic [3:0][CTAG_W-1:0]  chan_ack_tag;

  // resets
  logic                    reset_sync_n;
  logic [3:0]              slice_reset_n;
  logic [3:0]              ingress_reset_n;
  logic [3:0]              buffer_reset_n;
  logic [3:0]              port_reset_n;
  logic                    router_reset_n;
  logic                    register_reset_n;
  logic                    control_reset_n;

  // start-up
  logic [3:0]              first_credit;
  logic [3:0]              slice_cleared;
  logic                    ready;
  logic [3:0]              ready_delay;

  // ingress to plane buffer
  logic [3:0]              offer_valid;
  logic [3:0][ROW_W-1:0]   offer_row;
  logic [3:0]              spare_valid;
  logic [3:0][ROW_W-1:0]   spare_row;
  logic [3:0]              row_take;
  logic [3:0]              beat_valid;
  logic [3:0][BEAT_W-1:0]  beat;

  // ingress to slices
  logic [3:0][3:0]         steer_valid;
  arr_hdr_t [3:0]          steer_hdr;
  logic [3:0][3:0]         slice_arr_valid;
  logic [3:0][3:0]         slice_arr_credit;
  logic [3:0][3:0]         plane_arr_credit;

  // slices to channel ports
  logic [3:0]              iss_valid;
  logic [3:0][CREQ_W-1:0]  iss_req;
  logic [3:0][1:0]         iss_plane;
  logic [3:0][ROW_W-1:0]   iss_row;
  logic [3:0]              iss_credit;
  logic [3:0]              cmt_valid;
  logic [3:0][CTAG_W-1:0]  cmt_tag;
  logic [3:0]              cmt_outstanding;

  // plane buffer reads
  logic [3:0][3:0]         port_read_request;
  logic [3:0][ROW_W-1:0]   port_read_row;
  logic [3:0][3:0]         port_read_grant;
  logic [3:0][3:0]         plane_read_request;
  logic [3:0][3:0]         plane_read_grant;
  logic [3:0][BEAT_W-1:0]  plane_beat;
  logic [3:0][3:0]         beat_select;
  logic [3:0][BEAT_W-1:0]  port_beat;
  logic [3:0][7:0]         credit_count;

  // slice responses
  logic [3:0]              rsp_valid;
  logic [3:0][1:0]         rsp_plane;
  logic [3:0][RSP_W-1:0]   rsp_data;
  logic [3:0]              rsp_write;
  logic [3:0][ROW_W-1:0]   rsp_row;
  logic [3:0]              rsp_credit;
  logic [3:0]              release_valid;
  logic [3:0][ROW_W-1:0]   release_row;

  // register bus
  logic [3:0]              cfg_valid;
  logic                    cfg_write;
  logic [5:0]              cfg_addr;
  logic [31:0]             cfg_wdata;
  logic [3:0]              cfg_rvalid;
  logic [3:0][31:0]        cfg_rdata;

  // gather the pins by plane and channel
  assign plane_hdr_valid = {pl3_hdr_valid, pl2_hdr_valid, pl1_hdr_valid, pl0_hdr_valid};
  assign plane_hdr       = {pl3_hdr, pl2_hdr, pl1_hdr, pl0_hdr};
  assign plane_dat_valid = {pl3_dat_valid, pl2_dat_valid, pl1_dat_valid, pl0_dat_valid};
  assign plane_dat       = {pl3_dat, pl2_dat, pl1_dat, pl0_dat};

  assign {pl3_hdr_credit, pl2_hdr_credit, pl1_hdr_credit, pl0_hdr_credit} = plane_hdr_credit;
  assign {pl3_dat_credit, pl2_dat_credit, pl1_dat_credit, pl0_dat_credit} = plane_dat_credit;
  assign {pl3_rsp_valid, pl2_rsp_valid, pl1_rsp_valid, pl0_rsp_valid}     = plane_rsp_valid;
  assign {pl3_rsp, pl2_rsp, pl1_rsp, pl0_rsp}                             = plane_rsp;

  assign chan_req_credit = {ch3_req_credit, ch2_req_credit, ch1_req_credit, ch0_req_credit};
  assign chan_ack_valid  = {ch3_ack_valid, ch2_ack_valid, ch1_ack_valid, ch0_ack_valid};
  assign chan_ack_tag    = {ch3_ack_tag, ch2_ack_tag, ch1_ack_tag, ch0_ack_tag};

  assign {ch3_req_valid, ch2_req_valid, ch1_req_valid, ch0_req_valid} = chan_req_valid;
  assign {ch3_req, ch2_req, ch1_req, ch0_req}                         = chan_req;
  assign {ch3_dat_valid, ch2_dat_valid, ch1_dat_valid, ch0_dat_valid} = chan_dat_valid;
  assign {ch3_dat, ch2_dat, ch1_dat, ch0_dat}                         = chan_dat;

  // synchronize the reset, then one register stage to every unit
  wsb_reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (reset_sync_n)
  );

  for (genvar unit = 0; unit < 4; unit++) begin : reset_stage
    wsb_reset_stage u_slice (
      .clk       (clk),
      .rst_in_n  (reset_sync_n),
      .rst_out_n (slice_reset_n[unit])
    );

    wsb_reset_stage u_ingress (
      .clk       (clk),
      .rst_in_n  (reset_sync_n),
      .rst_out_n (ingress_reset_n[unit])
    );

    wsb_reset_stage u_buffer (
      .clk       (clk),
      .rst_in_n  (reset_sync_n),
      .rst_out_n (buffer_reset_n[unit])
    );

    wsb_reset_stage u_port (
      .clk       (clk),
      .rst_in_n  (reset_sync_n),
      .rst_out_n (port_reset_n[unit])
    );
  end

  wsb_reset_stage u_router_reset (
    .clk       (clk),
    .rst_in_n  (reset_sync_n),
    .rst_out_n (router_reset_n)
  );

  wsb_reset_stage u_register_reset (
    .clk       (clk),
    .rst_in_n  (reset_sync_n),
    .rst_out_n (register_reset_n)
  );

  wsb_reset_stage u_control_reset (
    .clk       (clk),
    .rst_in_n  (reset_sync_n),
    .rst_out_n (control_reset_n)
  );

  // Open the plane links once every slice has cleared its table, which it shows by returning
  // its first arrival credits (plane 0's, which come with the others). STATUS follows when the
  // initial plane credits are all out.
  always_ff @(posedge clk) begin
    if (!control_reset_n) begin
      first_credit  <= '0;
      slice_cleared <= '0;
      ready         <= 1'b0;
      ready_delay   <= '0;
    end else begin
      first_credit  <= plane_arr_credit[0];
      slice_cleared <= slice_cleared | first_credit;
      ready         <= &slice_cleared;
      ready_delay   <= {ready_delay[2:0], ready};
    end
  end

  // swap plane and slice indices between the ingress and slice sides
  for (genvar plane = 0; plane < 4; plane++) begin : cross_index
    for (genvar other = 0; other < 4; other++) begin : cross_pair
      assign slice_arr_valid[other][plane]     = steer_valid[plane][other];
      assign plane_arr_credit[plane][other]    = slice_arr_credit[other][plane];
      assign plane_read_request[plane][other]  = port_read_request[other][plane];
      assign port_read_grant[other][plane]     = plane_read_grant[plane][other];
    end
  end

  // plane ingress and plane buffer
  for (genvar plane = 0; plane < 4; plane++) begin : plane_unit
    wsb_plane_ingress #(
      .HDR_CREDITS    (HDR_CREDITS),
      .DAT_CREDITS    (DAT_CREDITS),
      .PENDING_WRITES (PENDING_WRITES)
    ) u_ingress (
      .clk            (clk),
      .rst_n          (ingress_reset_n[plane]),
      .scan_en        (scan_en),
      .ready          (ready),
      .hdr_valid      (plane_hdr_valid[plane]),
      .hdr            (plane_hdr[plane]),
      .hdr_credit     (plane_hdr_credit[plane]),
      .dat_valid      (plane_dat_valid[plane]),
      .dat            (plane_dat[plane]),
      .dat_credit     (plane_dat_credit[plane]),
      .offer_valid    (offer_valid[plane]),
      .offer_row      (offer_row[plane]),
      .spare_valid    (spare_valid[plane]),
      .spare_row      (spare_row[plane]),
      .row_take       (row_take[plane]),
      .beat_valid     (beat_valid[plane]),
      .beat           (beat[plane]),
      .arrival_valid  (steer_valid[plane]),
      .arrival_hdr    (steer_hdr[plane]),
      .arrival_credit (plane_arr_credit[plane])
    );

    wsb_plane_buffer #(
      .PENDING_WRITES (PENDING_WRITES)
    ) u_buffer (
      .clk           (clk),
      .rst_n         (buffer_reset_n[plane]),
      .scan_en       (scan_en),
      .offer_valid   (offer_valid[plane]),
      .offer_row     (offer_row[plane]),
      .spare_valid   (spare_valid[plane]),
      .spare_row     (spare_row[plane]),
      .row_take      (row_take[plane]),
      .beat_valid    (beat_valid[plane]),
      .beat          (beat[plane]),
      .read_request  (plane_read_request[plane]),
      .read_row      (port_read_row),
      .read_grant    (plane_read_grant[plane]),
      .plane_beat    (plane_beat[plane]),
      .release_valid (release_valid[plane]),
      .release_row   (release_row[plane])
    );
  end

  // write lines to the channel ports
  wsb_data_crossbar u_crossbar (
    .plane_beat (plane_beat),
    .select     (beat_select),
    .port_beat  (port_beat)
  );

  // The upper opcode bit is reserved and always 0. Tie it here, because the slice's view has no
  // timing arc for a constant output and the register behind it would be left untimed.
  logic [3:0][CREQ_W-1:0] issue_req;

  always_comb begin
    for (int port = 0; port < 4; port++) begin
      issue_req[port] = iss_req[port];
      issue_req[port][CREQ_W-ADDR_W-1] = 1'b0;
    end
  end

  // channel ports
  for (genvar port = 0; port < 4; port++) begin : channel_unit
    wsb_channel_port u_port (
      .clk          (clk),
      .rst_n        (port_reset_n[port]),
      .scan_en      (scan_en),
      .issue_valid  (iss_valid[port]),
      .issue_req    (issue_req[port]),
      .issue_plane  (iss_plane[port]),
      .issue_row    (iss_row[port]),
      .issue_credit (iss_credit[port]),
      .commit_valid (cmt_valid[port]),
      .commit_tag   (cmt_tag[port]),
      .commit_outstanding (cmt_outstanding[port]),
      .read_request (port_read_request[port]),
      .read_row     (port_read_row[port]),
      .read_grant   (port_read_grant[port]),
      .beat_select  (beat_select[port]),
      .beat_in      (port_beat[port]),
      .req_valid    (chan_req_valid[port]),
      .req          (chan_req[port]),
      .req_credit   (chan_req_credit[port]),
      .dat_valid    (chan_dat_valid[port]),
      .dat          (chan_dat[port]),
      .ack_valid    (chan_ack_valid[port]),
      .ack_tag      (chan_ack_tag[port]),
      .credit_count (credit_count[port])
    );
  end

  // responses
  wsb_response_router u_router (
    .clk           (clk),
    .rst_n         (router_reset_n),
    .scan_en       (scan_en),
    .slice_valid   (rsp_valid),
    .slice_plane   (rsp_plane),
    .slice_data    (rsp_data),
    .slice_write   (rsp_write),
    .slice_row     (rsp_row),
    .slice_credit  (rsp_credit),
    .plane_valid   (plane_rsp_valid),
    .plane_data    (plane_rsp),
    .release_valid (release_valid),
    .release_row   (release_row)
  );

  // registers
  wsb_register_block u_registers (
    .clk          (clk),
    .rst_n        (register_reset_n),
    .rst_early_n  (reset_sync_n),
    .scan_en      (scan_en),
    .hsel         (ahb_hsel),
    .haddr        (ahb_haddr),
    .htrans       (ahb_htrans),
    .hwrite       (ahb_hwrite),
    .hsize        (ahb_hsize),
    .hwdata       (ahb_hwdata),
    .hready       (ahb_hready),
    .hreadyout    (ahb_hreadyout),
    .hresp        (ahb_hresp),
    .hrdata       (ahb_hrdata),
    .ready        (ready_delay[3]),
    .credit_count (credit_count),
    .cfg_valid    (cfg_valid),
    .cfg_write    (cfg_write),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_rvalid   (cfg_rvalid),
    .cfg_rdata    (cfg_rdata)
  );

  // scoreboard slices
  wsb_slice u_slice0 (
    .clk        (clk),
    .rst_n      (slice_reset_n[0]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[7:4]),
    .scan_out   (scan_out[7:4]),
    .arr_valid  (slice_arr_valid[0]),
    .arr_hdr    (steer_hdr),
    .arr_credit (slice_arr_credit[0]),
    .iss_valid  (iss_valid[0]),
    .iss_req    (iss_req[0]),
    .iss_plane  (iss_plane[0]),
    .iss_row    (iss_row[0]),
    .iss_credit (iss_credit[0]),
    .cmt_valid  (cmt_valid[0]),
    .cmt_tag    (cmt_tag[0]),
    .cmt_outstanding (cmt_outstanding[0]),
    .rsp_valid  (rsp_valid[0]),
    .rsp_plane  (rsp_plane[0]),
    .rsp_data   (rsp_data[0]),
    .rsp_write  (rsp_write[0]),
    .rsp_row    (rsp_row[0]),
    .rsp_credit (rsp_credit[0]),
    .cfg_valid  (cfg_valid[0]),
    .cfg_write  (cfg_write),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_rvalid (cfg_rvalid[0]),
    .cfg_rdata  (cfg_rdata[0])
  );

  wsb_slice u_slice1 (
    .clk        (clk),
    .rst_n      (slice_reset_n[1]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[11:8]),
    .scan_out   (scan_out[11:8]),
    .arr_valid  (slice_arr_valid[1]),
    .arr_hdr    (steer_hdr),
    .arr_credit (slice_arr_credit[1]),
    .iss_valid  (iss_valid[1]),
    .iss_req    (iss_req[1]),
    .iss_plane  (iss_plane[1]),
    .iss_row    (iss_row[1]),
    .iss_credit (iss_credit[1]),
    .cmt_valid  (cmt_valid[1]),
    .cmt_tag    (cmt_tag[1]),
    .cmt_outstanding (cmt_outstanding[1]),
    .rsp_valid  (rsp_valid[1]),
    .rsp_plane  (rsp_plane[1]),
    .rsp_data   (rsp_data[1]),
    .rsp_write  (rsp_write[1]),
    .rsp_row    (rsp_row[1]),
    .rsp_credit (rsp_credit[1]),
    .cfg_valid  (cfg_valid[1]),
    .cfg_write  (cfg_write),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_rvalid (cfg_rvalid[1]),
    .cfg_rdata  (cfg_rdata[1])
  );

  wsb_slice u_slice2 (
    .clk        (clk),
    .rst_n      (slice_reset_n[2]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[15:12]),
    .scan_out   (scan_out[15:12]),
    .arr_valid  (slice_arr_valid[2]),
    .arr_hdr    (steer_hdr),
    .arr_credit (slice_arr_credit[2]),
    .iss_valid  (iss_valid[2]),
    .iss_req    (iss_req[2]),
    .iss_plane  (iss_plane[2]),
    .iss_row    (iss_row[2]),
    .iss_credit (iss_credit[2]),
    .cmt_valid  (cmt_valid[2]),
    .cmt_tag    (cmt_tag[2]),
    .cmt_outstanding (cmt_outstanding[2]),
    .rsp_valid  (rsp_valid[2]),
    .rsp_plane  (rsp_plane[2]),
    .rsp_data   (rsp_data[2]),
    .rsp_write  (rsp_write[2]),
    .rsp_row    (rsp_row[2]),
    .rsp_credit (rsp_credit[2]),
    .cfg_valid  (cfg_valid[2]),
    .cfg_write  (cfg_write),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_rvalid (cfg_rvalid[2]),
    .cfg_rdata  (cfg_rdata[2])
  );

  wsb_slice u_slice3 (
    .clk        (clk),
    .rst_n      (slice_reset_n[3]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[19:16]),
    .scan_out   (scan_out[19:16]),
    .arr_valid  (slice_arr_valid[3]),
    .arr_hdr    (steer_hdr),
    .arr_credit (slice_arr_credit[3]),
    .iss_valid  (iss_valid[3]),
    .iss_req    (iss_req[3]),
    .iss_plane  (iss_plane[3]),
    .iss_row    (iss_row[3]),
    .iss_credit (iss_credit[3]),
    .cmt_valid  (cmt_valid[3]),
    .cmt_tag    (cmt_tag[3]),
    .cmt_outstanding (cmt_outstanding[3]),
    .rsp_valid  (rsp_valid[3]),
    .rsp_plane  (rsp_plane[3]),
    .rsp_data   (rsp_data[3]),
    .rsp_write  (rsp_write[3]),
    .rsp_row    (rsp_row[3]),
    .rsp_credit (rsp_credit[3]),
    .cfg_valid  (cfg_valid[3]),
    .cfg_write  (cfg_write),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_rvalid (cfg_rvalid[3]),
    .cfg_rdata  (cfg_rdata[3])
  );

  // The top's own chains are stitched in the flow, so their outputs are tied low here.
  assign scan_out[3:0] = 4'b0000;

endmodule
