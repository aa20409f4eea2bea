// Wagga-SB top-level testbench

`timescale 1ns/1ps

module wagga_sb_tb;

  import wsb_tb_pkg::*;

  // clock and cycle count
  real  period_ns = 1.111;
  logic clk = 1'b0;
  int   cycle = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // block ports
  logic              rst_n = 1'b1;
  logic              block_rst_n = 1'b1;
  logic [3:0]        pl_hdr_valid;
  logic [3:0][95:0]  pl_hdr;
  logic [3:0]        pl_hdr_credit;
  logic [3:0]        pl_dat_valid;
  logic [3:0][127:0] pl_dat;
  logic [3:0]        pl_dat_credit;
  logic [3:0]        pl_rsp_valid;
  logic [3:0][14:0]  pl_rsp;
  logic [3:0]        ch_req_valid;
  logic [3:0][91:0]  ch_req;
  logic [3:0]        ch_req_credit;
  logic [3:0]        ch_dat_valid;
  logic [3:0][127:0] ch_dat;
  logic [3:0]        ch_ack_valid;
  logic [3:0][4:0]   ch_ack_tag;
  logic              ahb_hsel;
  logic [11:0]       ahb_haddr;
  logic [1:0]        ahb_htrans;
  logic              ahb_hwrite;
  logic [2:0]        ahb_hsize;
  logic [31:0]       ahb_hwdata;
  logic              ahb_hready;
  logic              ahb_hreadyout;
  logic              ahb_hresp;
  logic [31:0]       ahb_hrdata;
  logic              scan_en = 1'b0;
  logic              test_mode = 1'b0;
  logic [19:0]       scan_in = '0;
  logic [19:0]       scan_out;

  // model outputs, replaced by noise before the first reset
  logic              scramble = 1'b0;
  logic              link_rst_n = 1'b0;
  logic [3:0]        send_hdr_valid;
  logic [3:0][95:0]  send_hdr;
  logic [3:0]        send_dat_valid;
  logic [3:0][127:0] send_dat;
  logic [3:0]        ctrl_credit;
  logic [3:0]        ctrl_ack_valid;
  logic [3:0][4:0]   ctrl_ack_tag;
  logic              master_hsel;
  logic [11:0]       master_haddr;
  logic [1:0]        master_htrans;
  logic              master_hwrite;
  logic [2:0]        master_hsize;
  logic [31:0]       master_hwdata;

  logic [3:0]        noise_hdr_valid;
  logic [3:0][95:0]  noise_hdr;
  logic [3:0]        noise_dat_valid;
  logic [3:0][127:0] noise_dat;
  logic [3:0]        noise_credit;
  logic [3:0]        noise_ack_valid;
  logic [3:0][4:0]   noise_ack_tag;
  logic [52:0]       noise_ahb;
  logic [21:0]       noise_test;
  logic [21:0]       test_value;

  // The resets and the scan inputs are variables written next to rst_n: a continuous assignment from a
  // variable written by the test process is only settled at the next edge in Verilator, one cycle late.
  // A late scan_en made the final netlist's scan flops shift at the first reset edge.
  assign pl_hdr_valid  = scramble ? noise_hdr_valid : send_hdr_valid;
  assign pl_hdr        = scramble ? noise_hdr : send_hdr;
  assign pl_dat_valid  = scramble ? noise_dat_valid : send_dat_valid;
  assign pl_dat        = scramble ? noise_dat : send_dat;
  assign ch_req_credit = scramble ? noise_credit : ctrl_credit;
  assign ch_ack_valid  = scramble ? noise_ack_valid : ctrl_ack_valid;
  assign ch_ack_tag    = scramble ? noise_ack_tag : ctrl_ack_tag;
  assign ahb_hsel      = scramble ? noise_ahb[0] : master_hsel;
  assign ahb_haddr     = scramble ? noise_ahb[12:1] : master_haddr;
  assign ahb_htrans    = scramble ? noise_ahb[14:13] : master_htrans;
  assign ahb_hwrite    = scramble ? noise_ahb[15] : master_hwrite;
  assign ahb_hsize     = scramble ? noise_ahb[18:16] : master_hsize;
  assign ahb_hwdata    = scramble ? noise_ahb[50:19] : master_hwdata;
  assign ahb_hready    = scramble ? noise_ahb[51] : ahb_hreadyout;

  wagga_sb dut (
    .clk            (clk),
    .rst_n          (block_rst_n),
    .pl0_hdr_valid  (pl_hdr_valid[0]),
    .pl0_hdr        (pl_hdr[0]),
    .pl0_hdr_credit (pl_hdr_credit[0]),
    .pl0_dat_valid  (pl_dat_valid[0]),
    .pl0_dat        (pl_dat[0]),
    .pl0_dat_credit (pl_dat_credit[0]),
    .pl0_rsp_valid  (pl_rsp_valid[0]),
    .pl0_rsp        (pl_rsp[0]),
    .pl1_hdr_valid  (pl_hdr_valid[1]),
    .pl1_hdr        (pl_hdr[1]),
    .pl1_hdr_credit (pl_hdr_credit[1]),
    .pl1_dat_valid  (pl_dat_valid[1]),
    .pl1_dat        (pl_dat[1]),
    .pl1_dat_credit (pl_dat_credit[1]),
    .pl1_rsp_valid  (pl_rsp_valid[1]),
    .pl1_rsp        (pl_rsp[1]),
    .pl2_hdr_valid  (pl_hdr_valid[2]),
    .pl2_hdr        (pl_hdr[2]),
    .pl2_hdr_credit (pl_hdr_credit[2]),
    .pl2_dat_valid  (pl_dat_valid[2]),
    .pl2_dat        (pl_dat[2]),
    .pl2_dat_credit (pl_dat_credit[2]),
    .pl2_rsp_valid  (pl_rsp_valid[2]),
    .pl2_rsp        (pl_rsp[2]),
    .pl3_hdr_valid  (pl_hdr_valid[3]),
    .pl3_hdr        (pl_hdr[3]),
    .pl3_hdr_credit (pl_hdr_credit[3]),
    .pl3_dat_valid  (pl_dat_valid[3]),
    .pl3_dat        (pl_dat[3]),
    .pl3_dat_credit (pl_dat_credit[3]),
    .pl3_rsp_valid  (pl_rsp_valid[3]),
    .pl3_rsp        (pl_rsp[3]),
    .ch0_req_valid  (ch_req_valid[0]),
    .ch0_req        (ch_req[0]),
    .ch0_req_credit (ch_req_credit[0]),
    .ch0_dat_valid  (ch_dat_valid[0]),
    .ch0_dat        (ch_dat[0]),
    .ch0_ack_valid  (ch_ack_valid[0]),
    .ch0_ack_tag    (ch_ack_tag[0]),
    .ch1_req_valid  (ch_req_valid[1]),
    .ch1_req        (ch_req[1]),
    .ch1_req_credit (ch_req_credit[1]),
    .ch1_dat_valid  (ch_dat_valid[1]),
    .ch1_dat        (ch_dat[1]),
    .ch1_ack_valid  (ch_ack_valid[1]),
    .ch1_ack_tag    (ch_ack_tag[1]),
    .ch2_req_valid  (ch_req_valid[2]),
    .ch2_req        (ch_req[2]),
    .ch2_req_credit (ch_req_credit[2]),
    .ch2_dat_valid  (ch_dat_valid[2]),
    .ch2_dat        (ch_dat[2]),
    .ch2_ack_valid  (ch_ack_valid[2]),
    .ch2_ack_tag    (ch_ack_tag[2]),
    .ch3_req_valid  (ch_req_valid[3]),
    .ch3_req        (ch_req[3]),
    .ch3_req_credit (ch_req_credit[3]),
    .ch3_dat_valid  (ch_dat_valid[3]),
    .ch3_dat        (ch_dat[3]),
    .ch3_ack_valid  (ch_ack_valid[3]),
    .ch3_ack_tag    (ch_ack_tag[3]),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hready     (ahb_hready),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hresp      (ahb_hresp),
    .ahb_hrdata     (ahb_hrdata),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // link partners
  logic [3:0] hdr_stall = '0;
  logic [3:0] dat_stall = '0;
  int         chan_depth [4] = '{8, 8, 8, 8};
  int         ack_min [4] = '{16, 16, 16, 16};
  int         ack_max [4] = '{48, 48, 48, 48};
  logic [3:0] hold_acks = '0;
  logic [3:0] hold_credits = '0;
  logic [3:0] late_acks = '0;
  int         echo_delay [4] = '{0, 0, 0, 0};

  for (genvar p = 0; p < 4; p++) begin : g_plane
    wsb_tb_plane #(.PLANE(p)) u_plane (
      .clk        (clk),
      .rst_n      (link_rst_n),
      .cycle      (cycle),
      .hdr_valid  (send_hdr_valid[p]),
      .hdr        (send_hdr[p]),
      .hdr_credit (pl_hdr_credit[p]),
      .dat_valid  (send_dat_valid[p]),
      .dat        (send_dat[p]),
      .dat_credit (pl_dat_credit[p]),
      .hdr_stall  (hdr_stall[p]),
      .dat_stall  (dat_stall[p])
    );
  end

  for (genvar c = 0; c < 4; c++) begin : g_chan
    wsb_tb_channel #(.CHANNEL(c)) u_chan (
      .clk          (clk),
      .rst_n        (link_rst_n),
      .cycle        (cycle),
      .req_valid    (ch_req_valid[c]),
      .req          (ch_req[c]),
      .req_credit   (ctrl_credit[c]),
      .ack_valid    (ctrl_ack_valid[c]),
      .ack_tag      (ctrl_ack_tag[c]),
      .depth        (chan_depth[c]),
      .ack_min      (ack_min[c]),
      .ack_max      (ack_max[c]),
      .hold_acks    (hold_acks[c]),
      .hold_credits (hold_credits[c]),
      .late_acks    (late_acks[c]),
      .echo_delay   (echo_delay[c])
    );
  end

  wsb_tb_ahb ahb (
    .clk       (clk),
    .cycle     (cycle),
    .hsel      (master_hsel),
    .haddr     (master_haddr),
    .htrans    (master_htrans),
    .hwrite    (master_hwrite),
    .hsize     (master_hsize),
    .hwdata    (master_hwdata),
    .hreadyout (ahb_hreadyout),
    .hresp     (ahb_hresp),
    .hrdata    (ahb_hrdata)
  );

  wsb_tb_scoreboard sb (
    .clk        (clk),
    .rst_n      (rst_n),
    .cycle      (cycle),
    .hdr_valid  (pl_hdr_valid),
    .hdr        (pl_hdr),
    .dat_valid  (pl_dat_valid),
    .dat        (pl_dat),
    .rsp_valid  (pl_rsp_valid),
    .rsp        (pl_rsp),
    .req_valid  (ch_req_valid),
    .req        (ch_req),
    .cdat_valid (ch_dat_valid),
    .cdat       (ch_dat),
    .ack_valid  (ch_ack_valid),
    .ack_tag    (ch_ack_tag),
    .hdr_credit (pl_hdr_credit),
    .dat_credit (pl_dat_credit),
    .req_credit (ch_req_credit),
    .hreadyout  (ahb_hreadyout),
    .scan_out   (scan_out)
  );

  // earliest pin cycle of a header queued now
  localparam int LEAD = 3;

  // run settings
  string test_name = "workload";
  int    seed_value = 1;
  int    watchdog = 200000;
  int    errors = 0;
  bit    finished = 0;
  logic [63:0] random_state;
  int    line_words = 8;
  int    scratch_rid;
  int    plane_span = 4;

  // traffic settings
  bit traffic_on = 0;
  int traffic_load = 100;
  int repeat_pct = 20;
  int write_pct = 50;
  int queue_target = 2;
  bit auto_resend = 1;
  int resend_delay = 6;
  logic [3:0] resend_planes = 4'hf;
  logic [3:0] traffic_planes = 4'hf;
  bit slices_in_turn = 0;
  int plane_count [4] = '{0, 0, 0, 0};
  logic [6:0]  pool_src [4][16];
  logic [39:0] pool_addr [4][16];
  int pool_fill [4] = '{0, 0, 0, 0};
  int pool_next [4] = '{0, 0, 0, 0};
  int src_next = 0;
  int bucket_next [4] = '{0, 0, 0, 0};


  function automatic void fail(input string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  function automatic int total_errors();
    return errors + sb.errors + ahb.errors
         + g_plane[0].u_plane.errors + g_plane[1].u_plane.errors
         + g_plane[2].u_plane.errors + g_plane[3].u_plane.errors
         + g_chan[0].u_chan.errors + g_chan[1].u_chan.errors
         + g_chan[2].u_chan.errors + g_chan[3].u_chan.errors;
  endfunction

  // Random numbers

  function automatic logic [31:0] random32();
    random_state = xorshift(random_state);
    return random_state[31:0];
  endfunction

  function automatic int pick(input int low, input int high);
    return low + int'(random32() % 32'(high - low + 1));
  endfunction

  function automatic bit chance(input int percent);
    return pick(1, 100) <= percent;
  endfunction

  function automatic logic [255:0] random_line();
    logic [255:0] line;
    line = '0;
    for (int i = 0; i < line_words; i++)
      line = {line[223:0], random32()};
    return line;
  endfunction

  function automatic logic [39:0] random_addr();
    return {8'(random32()), random32()};
  endfunction

  // Model access

  function automatic void plane_header(input int p, input logic [95:0] value, input int at);
    case (p)
      0: g_plane[0].u_plane.push_header(value, at);
      1: g_plane[1].u_plane.push_header(value, at);
      2: g_plane[2].u_plane.push_header(value, at);
      default: g_plane[3].u_plane.push_header(value, at);
    endcase
  endfunction

  function automatic void plane_beat(input int p, input logic [127:0] value, input int at);
    case (p)
      0: g_plane[0].u_plane.push_beat(value, at);
      1: g_plane[1].u_plane.push_beat(value, at);
      2: g_plane[2].u_plane.push_beat(value, at);
      default: g_plane[3].u_plane.push_beat(value, at);
    endcase
  endfunction

  function automatic int plane_pending(input int p);
    case (p)
      0: return g_plane[0].u_plane.pending_headers() + g_plane[0].u_plane.pending_beats();
      1: return g_plane[1].u_plane.pending_headers() + g_plane[1].u_plane.pending_beats();
      2: return g_plane[2].u_plane.pending_headers() + g_plane[2].u_plane.pending_beats();
      default: return g_plane[3].u_plane.pending_headers() + g_plane[3].u_plane.pending_beats();
    endcase
  endfunction

  function automatic int plane_headers_queued(input int p);
    case (p)
      0: return g_plane[0].u_plane.pending_headers();
      1: return g_plane[1].u_plane.pending_headers();
      2: return g_plane[2].u_plane.pending_headers();
      default: return g_plane[3].u_plane.pending_headers();
    endcase
  endfunction

  function automatic int plane_credits(input int p);
    case (p)
      0: return g_plane[0].u_plane.hdr_credits + 16 * g_plane[0].u_plane.dat_credits;
      1: return g_plane[1].u_plane.hdr_credits + 16 * g_plane[1].u_plane.dat_credits;
      2: return g_plane[2].u_plane.hdr_credits + 16 * g_plane[2].u_plane.dat_credits;
      default: return g_plane[3].u_plane.hdr_credits + 16 * g_plane[3].u_plane.dat_credits;
    endcase
  endfunction

  function automatic int plane_first_credit(input int p);
    case (p)
      0: return g_plane[0].u_plane.first_hdr_credit;
      1: return g_plane[1].u_plane.first_hdr_credit;
      2: return g_plane[2].u_plane.first_hdr_credit;
      default: return g_plane[3].u_plane.first_hdr_credit;
    endcase
  endfunction

  function automatic int plane_first_header(input int p);
    case (p)
      0: return g_plane[0].u_plane.first_header;
      1: return g_plane[1].u_plane.first_header;
      2: return g_plane[2].u_plane.first_header;
      default: return g_plane[3].u_plane.first_header;
    endcase
  endfunction

  function automatic bit chan_ack(input int c, input int rid, input int at);
    case (c)
      0: return g_chan[0].u_chan.ack_request(7'(rid >> 6), 6'(rid & 63), at);
      1: return g_chan[1].u_chan.ack_request(7'(rid >> 6), 6'(rid & 63), at);
      2: return g_chan[2].u_chan.ack_request(7'(rid >> 6), 6'(rid & 63), at);
      default: return g_chan[3].u_chan.ack_request(7'(rid >> 6), 6'(rid & 63), at);
    endcase
  endfunction

  function automatic void chan_release(input int c);
    case (c)
      0: g_chan[0].u_chan.release_acks();
      1: g_chan[1].u_chan.release_acks();
      2: g_chan[2].u_chan.release_acks();
      default: g_chan[3].u_chan.release_acks();
    endcase
  endfunction

  function automatic void chan_grant(input int c, input int count);
    case (c)
      0: g_chan[0].u_chan.grant(count);
      1: g_chan[1].u_chan.grant(count);
      2: g_chan[2].u_chan.grant(count);
      default: g_chan[3].u_chan.grant(count);
    endcase
  endfunction

  function automatic void chan_refund(input int c, input bit on);
    case (c)
      0: g_chan[0].u_chan.set_refund(on);
      1: g_chan[1].u_chan.set_refund(on);
      2: g_chan[2].u_chan.set_refund(on);
      default: g_chan[3].u_chan.set_refund(on);
    endcase
  endfunction

  function automatic void chan_inject(input int c, input int tag);
    case (c)
      0: g_chan[0].u_chan.inject_ack(tag);
      1: g_chan[1].u_chan.inject_ack(tag);
      2: g_chan[2].u_chan.inject_ack(tag);
      default: g_chan[3].u_chan.inject_ack(tag);
    endcase
  endfunction

  function automatic void chan_stray(input int c, input int tag, input int at);
    case (c)
      0: g_chan[0].u_chan.stray_ack(tag, at);
      1: g_chan[1].u_chan.stray_ack(tag, at);
      2: g_chan[2].u_chan.stray_ack(tag, at);
      default: g_chan[3].u_chan.stray_ack(tag, at);
    endcase
  endfunction

  function automatic int chan_credits(input int c);
    case (c)
      0: return g_chan[0].u_chan.credits_held;
      1: return g_chan[1].u_chan.credits_held;
      2: return g_chan[2].u_chan.credits_held;
      default: return g_chan[3].u_chan.credits_held;
    endcase
  endfunction

  function automatic int chan_outstanding(input int c);
    case (c)
      0: return g_chan[0].u_chan.outstanding();
      1: return g_chan[1].u_chan.outstanding();
      2: return g_chan[2].u_chan.outstanding();
      default: return g_chan[3].u_chan.outstanding();
    endcase
  endfunction

  function automatic int chan_first_credit(input int c);
    case (c)
      0: return g_chan[0].u_chan.first_credit;
      1: return g_chan[1].u_chan.first_credit;
      2: return g_chan[2].u_chan.first_credit;
      default: return g_chan[3].u_chan.first_credit;
    endcase
  endfunction

  function automatic int chan_orphans(input int c);
    case (c)
      0: return g_chan[0].u_chan.orphan_acks;
      1: return g_chan[1].u_chan.orphan_acks;
      2: return g_chan[2].u_chan.orphan_acks;
      default: return g_chan[3].u_chan.orphan_acks;
    endcase
  endfunction

  // Sources

  function automatic logic [6:0] new_src();
    src_next = (src_next + 1) % 128;
    return 7'(src_next);
  endfunction

  function automatic int new_bucket(input int slice);
    bucket_next[slice] = (bucket_next[slice] + 1) % 128;
    return bucket_next[slice];
  endfunction

  function automatic logic [39:0] flow_addr(input logic [6:0] src, input int slice, input int bucket);
    return bucket_addr(src, slice, bucket, 6'(random32()), 25'(random32()));
  endfunction

  // Queue a request on a plane. Times are the earliest pin cycles of the header and of each beat;
  // head_mode -1 lets the source work head out now, 0 and 1 force it.
  function automatic void post_send(input int rid, input int plane, input int hdr_at, input int beat0_at,
                                    input int beat1_at, input int head_mode);
    bit head;
    logic [95:0] value;
    if (rid < 0)
      return;
    head = head_mode < 0 ? sb.head_now(rid) : head_mode[0];
    value = sb.header_of(rid, head);
    value[39] = 1'(random32());
    sb.queued(rid, plane, head);
    plane_header(plane, value, hdr_at);
    if (sb.r[rid].write) begin
      plane_beat(plane, sb.r[rid].data[127:0], beat0_at);
      plane_beat(plane, sb.r[rid].data[255:128], beat1_at);
    end
  endfunction

  // The test tasks reach the scoreboard and the senders through this one process. Verilator copies a
  // function into every caller, and this keeps the bench quick to build.
  bit          service_request = 0;
  int          service_kind = 0;
  logic [6:0]  service_src;
  logic [39:0] service_addr;
  bit          service_write;
  int          service_seq;
  int          service_rid;
  int          service_plane;
  int          service_at [3];
  int          service_head;

  always begin
    wait (service_request);
    if (service_kind == 0) begin
      service_rid = sb.allocate(service_src, service_addr, service_write, random32(), random_line(), service_seq);
      if (service_rid < 0)
        fail($sformatf("bench: no tag or window for source %0d", service_src));
    end else if (service_kind == 2) begin
      service_rid = sb.allocate_ahead(service_src, service_addr, service_write, random32(), random_line(), service_seq);
      if (service_rid < 0)
        fail($sformatf("bench: no tag for source %0d", service_src));
    end else begin
      post_send(service_rid, service_plane, service_at[0], service_at[1], service_at[2], service_head);
    end
    service_request = 0;
  end

  task automatic make_copy(input logic [6:0] src, input logic [39:0] addr, input bit write, input int seq,
                           output int rid);
    service_kind = 0;
    service_src = src;
    service_addr = addr;
    service_write = write;
    service_seq = seq;
    service_request = 1;
    wait (!service_request);
    rid = service_rid;
  endtask

  // a request of the flow that many sequences beyond the next one; the source fills the gap later
  task automatic reserve_ahead(input logic [6:0] src, input logic [39:0] addr, input bit write, input int distance,
                               output int rid);
    service_kind = 2;
    service_src = src;
    service_addr = addr;
    service_write = write;
    service_seq = distance;
    service_request = 1;
    wait (!service_request);
    rid = service_rid;
  endtask

  task automatic make_request(input logic [6:0] src, input logic [39:0] addr, input bit write, output int rid);
    make_copy(src, addr, write, -1, rid);
  endtask

  task automatic send_at(input int rid, input int plane, input int hdr_at, input int beat0_at,
                         input int beat1_at, input int head_mode);
    service_kind = 1;
    service_rid = rid;
    service_plane = plane;
    service_at[0] = hdr_at;
    service_at[1] = beat0_at;
    service_at[2] = beat1_at;
    service_head = head_mode;
    service_request = 1;
    wait (!service_request);
  endtask

  task automatic send(input int rid, input int plane);
    send_at(rid, plane, cycle + LEAD, cycle + LEAD, cycle + LEAD, -1);
  endtask

  task automatic send_new(input logic [6:0] src, input logic [39:0] addr, input bit write, input int plane,
                          output int rid);
    make_request(src, addr, write, rid);
    if (rid >= 0)
      send(rid, plane);
  endtask

  // Sustained traffic: every new request picks its slice at random, as a hash of random addresses
  // does. With +slices=in_turn, plane p sends its k-th new request to slice (k + p) mod 4 instead.
  function automatic void top_up(input int plane);
    int slice;
    int index;
    logic [6:0] src;
    logic [39:0] addr;
    bit fresh;
    int rid;
    slice = slices_in_turn ? (plane_count[plane] + plane) % 4 : pick(0, 3);
    fresh = 1;
    if (pool_fill[slice] > 0 && chance(repeat_pct)) begin
      index = pick(0, pool_fill[slice] - 1);
      src = pool_src[slice][index];
      addr = pool_addr[slice][index];
      fresh = !sb.window_open(flow_key(src, addr)) || sb.flow_live(flow_key(src, addr)) >= 8;
    end
    if (fresh) begin
      src = 7'(random32());
      addr = steer_addr(src, random_addr(), slice);
      pool_src[slice][pool_next[slice]] = src;
      pool_addr[slice][pool_next[slice]] = addr;
      pool_next[slice] = (pool_next[slice] + 1) % 16;
      if (pool_fill[slice] < 16)
        pool_fill[slice]++;
    end
    rid = sb.allocate(src, addr, chance(write_pct), random32(), random_line(), -1);
    if (rid < 0)
      return;
    post_send(rid, plane, cycle + LEAD, cycle + LEAD, cycle + LEAD, -1);
    plane_count[plane]++;
  endfunction

  function automatic int resend_plane();
    int plane;
    plane = pick(0, 3);
    for (int i = 0; i < plane_span; i++)
      if (resend_planes[(plane + i) % 4])
        return (plane + i) % 4;
    return 0;
  endfunction

  always @(posedge clk) begin
    if (rst_n && link_rst_n && !finished) begin
      if (traffic_on)
        for (int p = 0; p < 4; p++)
          if (traffic_planes[p] && plane_headers_queued(p) < queue_target && chance(traffic_load))
            top_up(p);
      if (auto_resend) begin
        int rid;
        for (int i = 0; i < 4; i++) begin
          rid = sb.next_retry(resend_delay);
          if (rid < 0)
            break;
          post_send(rid, resend_plane(), cycle + LEAD, cycle + LEAD, cycle + LEAD, -1);
        end
      end
    end
  end

  // Random start: drive every input at random before the first reset
  always @(posedge clk) begin
    if (scramble) begin
      block_rst_n <= random32() % 4 != 0;
      for (int p = 0; p < 4; p++) begin
        noise_hdr_valid[p] <= 1'(random32());
        noise_hdr[p] <= {random32(), random32(), random32()};
        noise_dat_valid[p] <= 1'(random32());
        noise_dat[p] <= {random32(), random32(), random32(), random32()};
        noise_credit[p] <= 1'(random32());
        noise_ack_valid[p] <= 1'(random32());
        noise_ack_tag[p] <= 5'(random32());
      end
      noise_ahb <= {21'(random32()), random32()};
      test_value = 22'(random32());
      noise_test <= test_value;
      scan_en <= test_value[0];
      test_mode <= test_value[1];
      scan_in <= test_value[21:2];
    end
  end

  always @(posedge clk) begin
    if (!finished && cycle >= watchdog) begin
      fail($sformatf("watchdog: run still going at cycle %0d", cycle));
      finish_run();
    end
    if (!finished && total_errors() >= 50) begin
      $display("stopping after %0d errors", total_errors());
      finish_run();
    end
  end

  function automatic void finish_run();
    int count;
    finished = 1;
    count = total_errors();
    $display("%s: %0d cycles, %0d arrivals, %0d issues, %0d commits, %0d retries, %0d errors, %0d cancelled",
             test_name, cycle, sb.total_arrivals, sb.total_issues, sb.total_commits, sb.total_retries,
             sb.total_errors, sb.cancelled);
    $display("FIGURE cycles %0d", cycle);
    if (count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endfunction

  // Common steps

  task automatic step(input int count);
      repeat (count) @(posedge clk);
  endtask

  task automatic reset_block(input int low_cycles);
      @(posedge clk);
    scramble <= 1'b0;
    rst_n <= 1'b0;
    block_rst_n <= 1'b0;
    link_rst_n <= 1'b0;
    scan_en <= 1'b0;
    test_mode <= 1'b0;
    scan_in <= '0;
    repeat (low_cycles) @(posedge clk);
    rst_n <= 1'b1;
    block_rst_n <= 1'b1;
    link_rst_n <= 1'b1;
    wait (!sb.in_reset);
  endtask

  task automatic wait_ready();
      int limit;
    int expected;
    limit = cycle + RESET_DELAY + CLEAR_CYCLES + 100;
    while (1) begin
      bit ready;
      ready = 1;
      for (int p = 0; p < 4; p++)
        if (plane_credits(p) != PLANE_CREDITS * 17)
          ready = 0;
      for (int c = 0; c < 4; c++)
        if (chan_credits(c) != chan_depth[c])
          ready = 0;
      if (ready)
        break;
      @(posedge clk);
      if (cycle > limit) begin
        fail("plane or channel credits incomplete after reset");
        break;
      end
    end
    ahb.expect_read(REG_STATUS, 32'd1, "STATUS");
    expected = 0;
    for (int c = 0; c < 4; c++)
      expected |= chan_credits(c) << (8 * c);
    ahb.expect_read(REG_CHAN_CREDITS, 32'(expected), "CHAN_CREDITS");
  endtask

  task automatic start_block();
      reset_block(RESET_CYCLES + pick(0, 4));
    wait_ready();
  endtask

  task automatic set_epoch(input int value);
      ahb.write(REG_EPOCH, 32'(value));
    ahb.expect_read(REG_EPOCH, 32'(value), "EPOCH");
  endtask

  function automatic bit quiet();
    if (sb.live_requests != 0)
      return 0;
    for (int p = 0; p < 4; p++)
      if (plane_pending(p) != 0)
        return 0;
    return 1;
  endfunction

  // Waiting is done by a clocked watcher, so that the tasks stay small
  int    watch_kind = 0;
  int    watch_rid = 0;
  int    watch_count = 0;
  int    watch_limit = 0;
  string watch_name = "";
  bit    watching = 0;

  always @(posedge clk) begin
    if (watching) begin
      bit met;
      case (watch_kind)
        0: met = quiet();
        1: met = sb.r[watch_rid].iss_cycle >= 0;
        default: met = sb.r[watch_rid].responses >= watch_count;
      endcase
      if (met) begin
        watching = 0;
      end else if (cycle >= watch_limit) begin
        case (watch_kind)
          0: begin
            fail($sformatf("%s: %0d requests still open", watch_name, sb.live_requests));
            sb.dump_live(8);
          end
          1: fail($sformatf("%s: %s not issued", watch_name, sb.describe(watch_rid)));
          default: fail($sformatf("%s: %s has no response", watch_name, sb.describe(watch_rid)));
        endcase
        watching = 0;
      end
    end
  end

  task automatic watch(input int kind, input int rid, input int count, input int limit, input string name);
    watch_kind = kind;
    watch_rid = rid;
    watch_count = count;
    watch_limit = cycle + limit;
    watch_name = name;
    watching = 1;
    wait (!watching);
  endtask

  // slices of the responses on one plane, in the order of the pins
  bit turn_watch = 0;
  int turn_plane = 0;
  int turn_slices [$];

  always @(posedge clk)
    if (turn_watch && pl_rsp_valid[turn_plane])
      turn_slices.push_back(slice_of(sb.r[int'(pl_rsp[turn_plane][14:2])].key));

  // wait until every request has its final answer
  task automatic drain(input int limit, input string phase);
    watch(0, 0, 0, limit, phase);
    step(24);
  endtask

  task automatic wait_issue(input int rid, input int limit);
    watch(1, rid, 0, limit, "issue");
  endtask

  task automatic wait_response(input int rid, input int count, input int limit);
    watch(2, rid, count, limit, "response");
  endtask

  function automatic void expect_first(input int rid, input logic [1:0] status, input string what);
    if (sb.r[rid].first_status != int'(status))
      fail($sformatf("%s: %s got %s first, expected %s", what, sb.describe(rid),
                     sb.r[rid].first_status < 0 ? "nothing" : status_name(2'(sb.r[rid].first_status)),
                     status_name(status)));
  endfunction

  task automatic read_counter(input int slice, input int counter, output logic [31:0] value);
      ahb.read(counter_addr(slice, counter), value);
  endtask

  // Compare the block's counters with the scoreboard once traffic has drained
  task automatic audit(input string phase);
      logic [31:0] value [COUNTERS];
    for (int s = 0; s < 4; s++) begin
      for (int k = 0; k < COUNTERS; k++)
        read_counter(s, k, value[k]);
      if (value[CNT_ARRIVALS] != 32'(sb.arrivals[s]))
        fail($sformatf("%s: slice %0d ARRIVALS %0d, expected %0d", phase, s, value[CNT_ARRIVALS], sb.arrivals[s]));
      if (value[CNT_ISSUES] != 32'(sb.issues[s]))
        fail($sformatf("%s: slice %0d ISSUES %0d, expected %0d", phase, s, value[CNT_ISSUES], sb.issues[s]));
      if (value[CNT_COMMITS] != 32'(sb.commits[s]))
        fail($sformatf("%s: slice %0d COMMITS %0d, expected %0d", phase, s, value[CNT_COMMITS], sb.commits[s]));
      if (value[CNT_RETRIES] != 32'(sb.retries[s]))
        fail($sformatf("%s: slice %0d RETRIES %0d, expected %0d", phase, s, value[CNT_RETRIES], sb.retries[s]));
      if (value[CNT_ERRORS] != 32'(sb.errors_sent[s]))
        fail($sformatf("%s: slice %0d ERRORS %0d, expected %0d", phase, s, value[CNT_ERRORS], sb.errors_sent[s]));
      if (value[CNT_DROPPED_ACKS] != 32'(sb.dropped[s]))
        fail($sformatf("%s: slice %0d DROPPED_ACKS %0d, expected %0d", phase, s, value[CNT_DROPPED_ACKS], sb.dropped[s]));
      if (value[CNT_TIMEOUTS] > value[CNT_RETRIES])
        fail($sformatf("%s: slice %0d TIMEOUTS %0d above RETRIES %0d", phase, s, value[CNT_TIMEOUTS], value[CNT_RETRIES]));
      if (value[CNT_HELD] != 0)
        fail($sformatf("%s: slice %0d HELD %0d with no traffic", phase, s, value[CNT_HELD]));
      if (value[CNT_FLOWS_OPENED] > value[CNT_ARRIVALS])
        fail($sformatf("%s: slice %0d FLOWS_OPENED %0d above ARRIVALS %0d", phase, s, value[CNT_FLOWS_OPENED], value[CNT_ARRIVALS]));
      $display("%s: slice %0d arrivals %0d issues %0d commits %0d retries %0d errors %0d dropped %0d timeouts %0d opened %0d",
               phase, s, value[CNT_ARRIVALS], value[CNT_ISSUES], value[CNT_COMMITS], value[CNT_RETRIES],
               value[CNT_ERRORS], value[CNT_DROPPED_ACKS], value[CNT_TIMEOUTS], value[CNT_FLOWS_OPENED]);
    end
  endtask

  task automatic counter_sum(input int counter, output int total);
      logic [31:0] value;
    total = 0;
    for (int s = 0; s < 4; s++) begin
      read_counter(s, counter, value);
      total += int'(value);
    end
  endtask

  // workload: sustained, evenly hashed traffic on all four planes

  task automatic test_workload();
      int run_cycles;
    int window_start;
    int window_end;
    int arrivals_start;
    int rate;
    if (!$value$plusargs("cycles=%d", run_cycles))
      run_cycles = 8000;
    start_block();
    set_epoch(255);
    $display("workload: %0d cycles of traffic, ack latency %0d to %0d, %0d channel credits",
             run_cycles, ack_min[0], ack_max[0], chan_depth[0]);
    traffic_on = 1;
    step(1000);
    window_start = cycle;
    arrivals_start = sb.total_arrivals;
    while (cycle < window_start + run_cycles - 1000) begin
      step(1000);
      $display("workload: cycle %0d, %0d arrivals, %0d commits, %0d retries, %0d open",
               cycle, sb.total_arrivals, sb.total_commits, sb.total_retries, sb.live_requests);
    end
    window_end = cycle;
    rate = (sb.total_arrivals - arrivals_start) * 1000 / (window_end - window_start);
    traffic_on = 0;
    drain(20000, "workload");
    audit("workload");
    $display("workload: %0d headers per 1000 cycles over cycles %0d to %0d", rate, window_start, window_end);
    // The sign-off's goals check holds this figure to the specification's 1,980. The run itself does not
    // fail on it, because the sign-off takes figures from passing runs only.
    $display("FIGURE headers_per_kcycle %0d", rate);
  endtask

  // latency: lone requests on every plane and channel

  task automatic test_latency();
      int worst_read;
    int worst_write;
    int rid;
    int latency;
    start_block();
    worst_read = 0;
    worst_write = 0;
    for (int p = 0; p < 4; p++) begin
      for (int c = 0; c < 4; c++) begin
        for (int write = 0; write < 2; write++) begin
          logic [6:0] src;
          src = new_src();
          make_request(src, flow_addr(src, c, new_bucket(c)), write[0], rid);
          send_at(rid, p, cycle + 2, cycle + 2, cycle + 3, -1);
          wait_issue(rid, 100);
          latency = sb.r[rid].iss_cycle - sb.r[rid].arr_cycle;
          $display("latency: %s from plane %0d to channel %0d, %0d cycles", write != 0 ? "write" : "read", p, c, latency);
          if (latency > LATENCY_LIMIT)
            fail($sformatf("%s took %0d cycles from plane %0d to channel %0d, limit %0d",
                           write != 0 ? "write" : "read", latency, p, c, LATENCY_LIMIT));
          if (write != 0)
            worst_write = latency > worst_write ? latency : worst_write;
          else
            worst_read = latency > worst_read ? latency : worst_read;
          drain(200, "latency");
        end
      end
    end
    $display("latency: read %0d cycles, write %0d cycles", worst_read, worst_write);
    $display("FIGURE latency_read_cycles %0d", worst_read);
    $display("FIGURE latency_write_cycles %0d", worst_write);
    audit("latency");
  endtask

  // reorder: cross-plane order, then same-bucket neighbours in the bucket pipeline

  task automatic check_opened(input int slice, input logic [31:0] baseline, input int count, input string what);
      logic [31:0] after;
    read_counter(slice, CNT_FLOWS_OPENED, after);
    if (after - baseline != 32'(count))
      fail($sformatf("%s: slice %0d opened %0d flows, expected %0d", what, slice, after - baseline, count));
  endtask

  // two arrivals in one bucket, gap ops apart (0: same cycle on two planes), with fillers between
  task automatic bucket_arrivals(input int kind, input int gap);
      int slice;
    int bucket;
    logic [6:0] src_a;
    logic [6:0] src_b;
    logic [39:0] addr_a;
    logic [39:0] addr_b;
    int first;
    int second;
    int third;
    int late;
    int opened;
    int t;
    logic [31:0] baseline;
    string what;
    what = $sformatf("arrivals kind %0d gap %0d", kind, gap);
    slice = (kind + gap) % 4;
    bucket = new_bucket(slice);
    src_a = new_src();
    src_b = new_src();
    addr_a = flow_addr(src_a, slice, bucket);
    addr_b = flow_addr(src_b, slice, bucket);
    read_counter(slice, CNT_FLOWS_OPENED, baseline);
    late = -1;
    opened = 1;
    case (kind)
      0: begin
        make_request(src_a, addr_a, 0, first);
        make_request(src_b, addr_b, 1, second);
        opened = 2;
      end
      1: begin
        make_request(src_a, addr_a, 1, first);
        make_request(src_a, addr_a, 0, second);
      end
      2: begin
        make_request(src_a, addr_a, 0, second);
        make_request(src_a, addr_a, 1, first);
      end
      3: begin
        make_request(src_a, addr_a, 0, late);
        make_request(src_a, addr_a, 1, second);
        make_request(src_a, addr_a, 0, first);
      end
      default: begin
        make_request(src_a, addr_a, 1, late);
        make_request(src_a, addr_a, 0, first);
        make_request(src_b, addr_b, 0, second);
        opened = 2;
      end
    endcase
    t = cycle + 4;
    send_at(first, 0, t, t, t, -1);
    for (int i = 1; i < gap; i++) begin
      logic [6:0] src;
      src = new_src();
      make_request(src, flow_addr(src, slice, (bucket + 64) % 128), 0, third);
      send_at(third, 0, t + i, t + i, t + i, -1);
      opened++;
    end
    send_at(second, gap == 0 ? 1 : 0, t + gap, t + gap, t + gap, -1);
    if (late >= 0)
      send_at(late, 2, t + gap + 20, t + gap + 20, t + gap + 20, -1);
    drain(400, what);
    check_opened(slice, baseline, opened, what);
  endtask

  // an acknowledgement d cycles after an arrival in the same bucket
  task automatic commit_near_arrival(input int kind, input int d);
      int slice;
    int bucket;
    logic [6:0] src_a;
    logic [6:0] src_b;
    logic [39:0] addr_a;
    int busy;
    int parked;
    int arriving;
    int opened;
    int t;
    logic [31:0] baseline;
    string what;
    what = $sformatf("commit kind %0d offset %0d", kind, d);
    slice = (kind + d + 8) % 4;
    bucket = new_bucket(slice);
    src_a = new_src();
    src_b = new_src();
    addr_a = flow_addr(src_a, slice, bucket);
    read_counter(slice, CNT_FLOWS_OPENED, baseline);
    hold_acks[slice] = 1'b1;
    make_request(src_a, addr_a, kind == 1, busy);
    send(busy, 0);
    wait_issue(busy, 100);
    opened = 1;
    parked = -1;
    case (kind)
      0: make_request(src_a, addr_a, 1, arriving);
      1: begin
        make_request(src_b, flow_addr(src_b, slice, bucket), 0, arriving);
        opened = 2;
      end
      default: begin
        make_request(src_a, addr_a, 0, parked);
        send(parked, 1);
        step(12);
        make_request(src_a, addr_a, 1, arriving);
      end
    endcase
    t = cycle + 10;
    send_at(arriving, 2, t, t, t + 1, -1);
    hold_acks[slice] = 1'b0;
    if (!chan_ack(slice, busy, t + d))
      fail($sformatf("%s: the controller does not hold %s", what, sb.describe(busy)));
    drain(400, what);
    check_opened(slice, baseline, opened, what);
  endtask

  // two or three commits in one bucket, each releasing a parked successor
  task automatic bucket_commits(input int gap, input bit fillers);
      int slice;
    int bucket;
    logic [6:0] src [3];
    logic [39:0] addr [3];
    int busy [3];
    int next [3];
    int t;
    string what;
    what = $sformatf("commits gap %0d%s", gap, fillers ? " with fillers" : "");
    slice = gap % 4;
    bucket = new_bucket(slice);
    hold_acks[slice] = 1'b1;
    for (int i = 0; i < 3; i++) begin
      src[i] = new_src();
      addr[i] = flow_addr(src[i], slice, i == 2 ? (bucket + 64) % 128 : bucket);
      make_request(src[i], addr[i], i == 1, busy[i]);
      make_request(src[i], addr[i], i != 1, next[i]);
      send(busy[i], i);
    end
    for (int i = 0; i < 3; i++)
      wait_issue(busy[i], 100);
    for (int i = 0; i < 3; i++)
      send(next[i], 3);
    step(20);
    hold_acks[slice] = 1'b0;
    t = cycle + 4;
    void'(chan_ack(slice, busy[0], t));
    if (fillers && gap > 1)
      void'(chan_ack(slice, busy[2], t + 1));
    void'(chan_ack(slice, busy[1], t + gap));
    if (!(fillers && gap > 1))
      void'(chan_ack(slice, busy[2], t + gap + 10));
    drain(400, what);
  endtask

  task automatic test_reorder();
      logic [31:0] value;
    int total;
    start_block();
    set_epoch(4095);
    for (int s = 0; s < 4; s++)
      bucket_next[s] = pick(0, 127);

    $display("reorder: flows spread over planes in random order");
    for (int f = 0; f < 32; f++) begin
      logic [6:0] src;
      logic [39:0] addr;
      int count;
      int rid [6];
      int slice;
      slice = f % 4;
      src = new_src();
      addr = flow_addr(src, slice, new_bucket(slice));
      count = pick(2, 6);
      for (int i = 0; i < count; i++)
        make_request(src, addr, chance(50), rid[i]);
      for (int i = count - 1; i >= 0; i--) begin
        int at;
        at = cycle + 2 + pick(0, 8);
        send_at(rid[i], (i + f) % 4, at, at, at, -1);
      end
      step(pick(1, 3));
    end
    drain(2000, "reorder planes");

    $display("reorder: arrivals in one bucket at gaps of 0 to 3 ops");
    for (int kind = 0; kind < 5; kind++)
      for (int gap = 0; gap < 4; gap++)
        bucket_arrivals(kind, gap);

    $display("reorder: acknowledgements from 6 cycles before to 6 cycles after an arrival");
    for (int kind = 0; kind < 3; kind++)
      for (int d = -6; d <= 6; d++)
        commit_near_arrival(kind, d);

    $display("reorder: commits in one bucket at gaps of 1 to 3 ops");
    for (int gap = 1; gap <= 3; gap++) begin
      bucket_commits(gap, 0);
      bucket_commits(gap, 1);
    end

    drain(2000, "reorder");
    for (int s = 0; s < 4; s++) begin
      read_counter(s, CNT_HELD, value);
      if (value != 0)
        fail($sformatf("reorder: slice %0d HELD reads %0d after the traffic drained", s, value));
    end
    counter_sum(CNT_TIMEOUTS, total);
    if (total != 0)
      fail($sformatf("reorder: %0d parked headers timed out", total));
    if (sb.total_retries != 0)
      fail($sformatf("reorder: %0d retries with room in every bucket and hold buffer", sb.total_retries));
    audit("reorder");
  endtask

  // head: a refusal at every phase of a short epoch, then both resend orders

  task automatic test_head();
      set_epoch_and_start(7);
    for (int order = 0; order < 2; order++) begin
      $display("head: refusals at every phase of an 8-cycle epoch, %s resent first", order == 0 ? "successor" : "refused header");
      for (int phase = 0; phase < 8; phase++) begin
        int slice;
        int bucket;
        int blocker [4];
        logic [6:0] src;
        logic [39:0] addr;
        int first;
        int second;
        int t;
        string what;
        what = $sformatf("head order %0d phase %0d", order, phase);
        slice = phase % 4;
        bucket = new_bucket(slice);
        auto_resend = 0;
        hold_acks[slice] = 1'b1;
        for (int i = 0; i < 4; i++) begin
          logic [6:0] other;
          other = new_src();
          send_new(other, flow_addr(other, slice, bucket), 1'(i % 2), i, blocker[i]);
        end
        for (int i = 0; i < 4; i++)
          wait_issue(blocker[i], 100);
        src = new_src();
        addr = flow_addr(src, slice, bucket);
        make_request(src, addr, 1, first);
        make_request(src, addr, 0, second);
        t = ((cycle + 16) / 8) * 8 + phase;
        send_at(first, 0, t, t, t + 1, -1);
        wait_response(first, 1, 100);
        expect_first(first, STATUS_RETRY, what);
        void'(chan_ack(slice, blocker[0], cycle + 2));
        wait_response(blocker[0], 1, 100);
        if (order == 0) begin
          send(second, 1);
          step(10);
          auto_resend = 1;
        end else begin
          auto_resend = 1;
          step(resend_delay + 6);
          send(second, 1);
        end
        hold_acks[slice] = 1'b0;
        chan_release(slice);
        drain(1000, what);
      end
    end
    audit("head");
  endtask

  task automatic set_epoch_and_start(input int epoch);
      start_block();
    set_epoch(epoch);
    for (int s = 0; s < 4; s++)
      bucket_next[s] = pick(0, 127);
  endtask

  // full: hold buffer, held count, bucket and the parked-write limit

  task automatic test_full();
      logic [31:0] value;
    set_epoch_and_start(65535);
    resend_delay = 30;
    resend_planes = 4'b0111;

    $display("full: one hot flow with its predecessor stalled on plane 3, hold buffer full");
    begin
      logic [6:0] src;
      logic [39:0] addr;
      int rid;
      int sent;
      hdr_stall[3] = 1'b1;

      // ten parks of other flows, so that the hot flow meets a full hold buffer
      for (int f = 0; f < 5; f++) begin
        logic [6:0] other;
        logic [39:0] other_addr;
        other = new_src();
        other_addr = flow_addr(other, 0, new_bucket(0));
        make_request(other, other_addr, 0, rid);
        send(rid, 3);
        for (int i = 0; i < 2; i++) begin
          make_request(other, other_addr, chance(50), rid);
          send(rid, i);
        end
        step(1);
      end

      // a source has 64 tags, so the hot flow holds at most 64 unanswered requests
      src = new_src();
      addr = flow_addr(src, 0, new_bucket(0));
      make_request(src, addr, 0, rid);
      send(rid, 3);
      sent = 1;
      while (sent < 64) begin
        for (int p = 0; p < 3 && sent < 64; p++) begin
          make_request(src, addr, chance(50), rid);
          send(rid, p);
          sent++;
        end
        step(1);
      end
      step(300);
      read_counter(0, CNT_HELD, value);
      $display("full: slice 0 holds %0d headers, %0d retries so far", value, sb.total_retries);
      if (value != 64)
        fail($sformatf("full: slice 0 HELD %0d with its hold buffer full, expected 64", value));
      if (sb.total_retries < 9)
        fail($sformatf("full: %0d retries with 73 headers for 64 hold entries", sb.total_retries));
      hdr_stall[3] = 1'b0;
      while (sent < 320) begin
        if (sb.window_open(flow_key(src, addr)) && sb.flow_live(flow_key(src, addr)) < 60) begin
          make_request(src, addr, chance(50), rid);
          send(rid, pick(0, 3));
          sent++;
        end
        step(1);
      end
      drain(8000, "full hot flow");
    end

    $display("full: hold buffer of slice 1 filled by 16 flows");
    begin
      logic [6:0] src [17];
      logic [39:0] addr [17];
      int head_rid [17];
      int extra;
      int other;
      logic [31:0] baseline;
      read_counter(1, CNT_FLOWS_OPENED, baseline);
      hdr_stall[3] = 1'b1;
      for (int f = 0; f < 17; f++) begin
        src[f] = new_src();
        addr[f] = flow_addr(src[f], 1, new_bucket(1));
        make_request(src[f], addr[f], 0, head_rid[f]);
        send(head_rid[f], 3);
      end
      for (int f = 0; f < 16; f++) begin
        for (int i = 0; i < 4; i++) begin
          make_request(src[f], addr[f], chance(50), scratch_rid);
          send(scratch_rid, i % 3);
        end
        step(2);
      end
      step(60);
      read_counter(1, CNT_HELD, value);
      if (value != 64)
        fail($sformatf("full: slice 1 HELD %0d after 64 parks, expected 64", value));
      check_opened(1, baseline, 16, "full hold buffer");
      auto_resend = 0;
      make_request(src[16], addr[16], 1, extra);
      send(extra, 0);
      make_request(src[0], addr[0], 0, other);
      send(other, 1);
      wait_response(extra, 1, 100);
      wait_response(other, 1, 100);
      expect_first(extra, STATUS_RETRY, "full hold buffer, new flow");
      expect_first(other, STATUS_RETRY, "full hold buffer, known flow");
      check_opened(1, baseline, 16, "full hold buffer after a refused flow");
      auto_resend = 1;
      step(100);
      hdr_stall[3] = 1'b0;
      drain(4000, "full hold buffer");
    end

    $display("full: bucket of slice 2 with four busy flows");
    begin
      int bucket;
      int blocker [4];
      logic [6:0] src;
      logic [39:0] addr;
      int with_head;
      int without_head;
      bucket = new_bucket(2);
      hold_acks[2] = 1'b1;
      for (int i = 0; i < 4; i++) begin
        src = new_src();
        send_new(src, flow_addr(src, 2, bucket), 1, i, blocker[i]);
      end
      for (int i = 0; i < 4; i++)
        wait_issue(blocker[i], 100);
      auto_resend = 0;
      src = new_src();
      addr = flow_addr(src, 2, bucket);
      make_request(src, addr, 0, with_head);
      src = new_src();
      addr = flow_addr(src, 2, bucket);
      make_request(src, addr, 1, without_head);
      send_at(with_head, 0, cycle + 2, cycle + 2, cycle + 2, 1);
      send_at(without_head, 1, cycle + 2, cycle + 2, cycle + 2, 0);
      wait_response(with_head, 1, 100);
      wait_response(without_head, 1, 100);
      expect_first(with_head, STATUS_RETRY, "full bucket, head");
      expect_first(without_head, STATUS_RETRY, "full bucket, no head");
      auto_resend = 1;
      hold_acks[2] = 1'b0;
      chan_release(2);
      drain(2000, "full bucket");
    end

    $display("full: %0d parked writes from plane 0 in slice 3", PARK_LIMIT);
    begin
      logic [6:0] src;
      logic [39:0] addr;
      int rid [PARK_LIMIT + 4];
      int refused;
      int answered;
      src = new_src();
      addr = flow_addr(src, 3, new_bucket(3));
      hdr_stall[3] = 1'b1;
      auto_resend = 0;
      make_request(src, addr, 0, rid[0]);
      send(rid[0], 3);
      for (int i = 1; i <= PARK_LIMIT + 1; i++) begin
        make_request(src, addr, 1, rid[i]);
        send(rid[i], 0);
        if (i % 8 == 0)
          step(1);
      end
      refused = PARK_LIMIT + 1;
      make_request(src, addr, 0, rid[PARK_LIMIT + 2]);
      send(rid[PARK_LIMIT + 2], 0);
      make_request(src, addr, 1, rid[PARK_LIMIT + 3]);
      send(rid[PARK_LIMIT + 3], 1);
      wait_response(rid[refused], 1, 600);
      step(40);
      expect_first(rid[refused], STATUS_RETRY, "write beyond the parked-write limit of plane 0");
      answered = 0;
      for (int i = 1; i < PARK_LIMIT + 4; i++)
        if (i != refused && sb.r[rid[i]].responses != 0)
          answered++;
      if (answered != 0)
        fail($sformatf("full: %0d headers answered while their flow waits for its head", answered));
      read_counter(3, CNT_HELD, value);
      if (value != PARK_LIMIT + 2)
        fail($sformatf("full: slice 3 HELD %0d, expected %0d", value, PARK_LIMIT + 2));
      auto_resend = 1;
      step(100);
      hdr_stall[3] = 1'b0;
      drain(4000, "full parked writes");
    end

    // Check each plane twice, because a write that is not counted down when it leaves shows only in
    // the next round.
    $display("full: %0d parked writes from each plane in slice 0, twice for each plane", PARK_LIMIT);
    for (int c = 0; c < 4; c++) begin
      ack_min[c] = 2;
      ack_max[c] = 6;
    end
    for (int round = 0; round < 8; round++) begin
      int plane;
      int stalled;
      logic [6:0] src [7];
      logic [39:0] addr [7];
      int lost [7];
      int rid [PARK_LIMIT + 4];
      int count;
      int answered;
      string what;
      plane = round % 4;
      stalled = plane == 3 ? 2 : 3;
      what = $sformatf("parked writes of plane %0d, round %0d", plane, round / 4);
      hdr_stall[stalled] = 1'b1;
      auto_resend = 0;
      for (int f = 0; f < 7; f++) begin
        src[f] = new_src();
        addr[f] = flow_addr(src[f], 0, new_bucket(0));
        make_request(src[f], addr[f], 0, lost[f]);
        send(lost[f], stalled);
      end

      // park three reads and 60 writes
      count = 0;
      for (int i = 0; i < 3; i++) begin
        make_request(src[0], addr[0], 0, rid[count]);
        send(rid[count], plane);
        count++;
      end
      for (int i = 0; i < PARK_LIMIT; i++) begin
        make_request(src[1 + i % 6], addr[1 + i % 6], 1, rid[count]);
        send(rid[count], plane);
        count++;
        if (i % 8 == 7)
          step(1);
      end
      while (plane_headers_queued(plane) > 0)
        step(1);
      step(40);
      expect_held(0, 3 + PARK_LIMIT, what);

      // refuse the next write, park a read
      make_request(src[1], addr[1], 1, rid[count]);
      send(rid[count], plane);
      wait_response(rid[count], 1, 200);
      expect_first(rid[count], STATUS_RETRY, $sformatf("%s, write beyond the limit", what));
      count++;
      make_request(src[2], addr[2], 0, rid[count]);
      send(rid[count], plane);
      count++;
      step(40);
      expect_held(0, 4 + PARK_LIMIT, what);
      answered = 0;
      for (int i = 0; i < count; i++)
        if (i != count - 2 && sb.r[rid[i]].responses != 0)
          answered++;
      if (answered != 0)
        fail($sformatf("full: %s, %0d parked headers answered while their flows wait for their heads", what, answered));
      hdr_stall[stalled] = 1'b0;
      auto_resend = 1;
      drain(4000, what);
    end
    for (int c = 0; c < 4; c++) begin
      ack_min[c] = 16;
      ack_max[c] = 48;
    end
    resend_planes = 4'hf;
    audit("full");
  endtask

  // wrap: sequences past 255, and headers behind the expected sequence

  task automatic test_wrap();
      logic [6:0] src [4];
    logic [39:0] addr [4];
    int sent [4];
    int rid;
    set_epoch_and_start(1023);
    for (int c = 0; c < 4; c++) begin
      ack_min[c] = 2;
      ack_max[c] = 8;
    end

    $display("wrap: four flows from sequence 138 through 255 to 2");
    for (int f = 0; f < 4; f++) begin
      src[f] = new_src();
      addr[f] = flow_addr(src[f], f, new_bucket(f));
      sb.set_next_seq(flow_key(src[f], addr[f]), 8'd138);
      sent[f] = 0;
    end
    while (sent[0] < 120 || sent[1] < 120 || sent[2] < 120 || sent[3] < 120) begin
      for (int f = 0; f < 4; f++) begin
        if (sent[f] < 120 && sb.flow_live(flow_key(src[f], addr[f])) < 6 && chance(40)) begin
          make_request(src[f], addr[f], chance(50), rid);
          send_at(rid, pick(0, 3), cycle + 2 + pick(0, 3), cycle + 2, cycle + 3, -1);
          sent[f]++;
        end
      end
      step(1);
    end
    drain(3000, "wrap");

    $display("wrap: copies behind the expected sequence get error");
    begin
      logic [7:0] expected;
      int behind [6];
      int busy;
      int copy;
      expected = sb.next_seq_of(flow_key(src[1], addr[1]));
      if (expected != 8'd2)
        fail($sformatf("wrap: flow expects %0d, bench assumed 2", expected));
      hold_acks[1] = 1'b1;
      make_request(src[1], addr[1], 1, busy);
      send(busy, 0);
      wait_issue(busy, 100);
      make_copy(src[1], addr[1], 1, int'(expected), copy);
      send_at(copy, 1, cycle + 2, cycle + 2, cycle + 2, 0);
      wait_response(copy, 1, 100);
      expect_first(copy, STATUS_ERROR, "copy of the request in flight");
      hold_acks[1] = 1'b0;
      chan_release(1);
      drain(400, "wrap copy");
      expected = expected + 8'd1;
      make_copy(src[1], addr[1], 0, int'(8'(expected - 8'd1)), behind[0]);
      make_copy(src[1], addr[1], 1, int'(8'(expected - 8'd128)), behind[1]);
      make_copy(src[1], addr[1], 0, int'(8'(expected + 8'd129)), behind[2]);
      make_copy(src[1], addr[1], 0, 250, behind[3]);
      make_copy(src[1], addr[1], 1, int'(8'(expected - 8'd5)), behind[4]);
      make_copy(src[1], addr[1], 0, int'(8'(expected - 8'd100)), behind[5]);
      for (int i = 0; i < 6; i++)
        send_at(behind[i], i % 4, cycle + 2 + i, cycle + 2 + i, cycle + 2 + i, 0);
      for (int i = 0; i < 6; i++) begin
        wait_response(behind[i], 1, 200);
        expect_first(behind[i], STATUS_ERROR, "behind the expected sequence");
      end
      drain(400, "wrap behind");
    end

    $display("wrap: a header 127 ahead parks until its 127 predecessors commit");
    begin
      int last;
      int next;
      // The predecessors take about 1,800 cycles, so a 1,024-cycle epoch would let the parked
      // header time out for some phases of the epoch tick. Lengthen the epoch to rule that out.
      set_epoch(4095);
      reserve_ahead(src[2], addr[2], 1, 127, last);
      send(last, 0);
      step(20);
      next = 0;
      while (next < 127) begin
        if (sb.flow_live(flow_key(src[2], addr[2])) < 12) begin
          make_request(src[2], addr[2], chance(50), rid);
          send(rid, pick(0, 3));
          next++;
        end
        step(1);
      end
      drain(4000, "wrap ahead");
      if (sb.r[last].responses != 1 || sb.r[last].last_status != int'(STATUS_COMMIT))
        fail("wrap: the header 127 ahead was not committed once");
    end
    audit("wrap");
  endtask

  // Count the requests that a slice issues without channel credits, then issue exactly that many
  // again, so that the next header waits for an issue credit while its predecessor commits.
  task automatic commit_without_credits(input int slice);
    logic [31:0] start_count;
    logic [31:0] end_count;
    int capacity;
    int fillers;
    int busy;
    int next;
    int limit;
    logic [6:0] src;
    logic [39:0] addr;
    $display("credits: commit of a request while channel %0d withholds its credits and its successor waits", slice);
    hold_credits[slice] = 1'b1;
    read_counter(slice, CNT_ISSUES, start_count);
    capacity = -chan_credits(slice);
    for (int i = 0; i < 40; i++) begin
      src = new_src();
      send_new(src, flow_addr(src, slice, new_bucket(slice)), 0, 1 + i % 3, scratch_rid);
      if (i % 4 == 3)
        step(1);
    end
    step(200);
    read_counter(slice, CNT_ISSUES, end_count);
    capacity += int'(end_count - start_count);
    $display("credits: slice %0d issues %0d requests beyond the block's channel credits", slice, capacity);
    if (capacity <= 0 || end_count - start_count >= 32'd40)
      fail($sformatf("credits: slice %0d issued %0d of 40 requests with no channel credit returned", slice,
                     end_count - start_count));
    hold_credits[slice] = 1'b0;
    drain(2000, "issue capacity");

    hold_acks[slice] = 1'b1;
    src = new_src();
    addr = flow_addr(src, slice, new_bucket(slice));
    make_request(src, addr, 0, busy);
    make_request(src, addr, 0, next);
    send(busy, 0);
    wait_issue(busy, 100);
    hold_credits[slice] = 1'b1;
    step(20);
    read_counter(slice, CNT_ISSUES, start_count);
    fillers = capacity + chan_credits(slice);
    for (int i = 0; i < fillers; i++) begin
      logic [6:0] other;
      other = new_src();
      send_new(other, flow_addr(other, slice, new_bucket(slice)), 0, 1 + i % 3, scratch_rid);
      if (i % 4 == 3)
        step(1);
    end
    limit = cycle + 300;
    do begin
      step(10);
      read_counter(slice, CNT_ISSUES, end_count);
    end while (end_count - start_count != 32'(fillers) && cycle < limit);
    if (end_count - start_count != 32'(fillers))
      fail($sformatf("credits: slice %0d issued %0d of %0d requests", slice, end_count - start_count, fillers));
    send(next, 0);
    step(20);
    if (!chan_ack(slice, busy, cycle + 2))
      fail($sformatf("credits: the controller does not hold %s", sb.describe(busy)));
    wait_response(busy, 1, 40);
    expect_first(busy, STATUS_COMMIT, $sformatf("commit with the credits of channel %0d withheld", slice));
    hold_credits[slice] = 1'b0;
    hold_acks[slice] = 1'b0;
    chan_release(slice);
    drain(2000, "commit without channel credits");
  endtask

  // Commits of all four slices meet on one plane, 12 a slice, acknowledged in the same cycles on every
  // channel. The plane takes one response a cycle from the slices in turn, so until the first slice
  // has sent its last, every four responses in a row come from four different slices.
  task automatic response_turns(input int plane);
    int rid [48];
    int sent [4];
    int limit;
    string order;
    $display("credits: commits of all four slices meet on plane %0d", plane);
    hold_acks = 4'hf;
    for (int i = 0; i < 48; i++) begin
      logic [6:0] src;
      src = new_src();
      send_new(src, flow_addr(src, i % 4, new_bucket(i % 4)), 0, plane, rid[i]);
      if (i % 4 == 3)
        step(1);
    end
    for (int i = 0; i < 48; i++)
      wait_issue(rid[i], 400);
    step(10);

    // acknowledge all 48 together and log the slice of each response
    for (int i = 0; i < 48; i++)
      void'(chan_ack(i % 4, rid[i], cycle + 10));
    hold_acks = '0;
    turn_slices.delete();
    turn_plane = plane;
    turn_watch = 1;
    drain(2000, $sformatf("commit turns on plane %0d", plane));
    turn_watch = 0;

    // check the turns up to the first slice that has sent all 12
    sent = '{0, 0, 0, 0};
    limit = turn_slices.size();
    foreach (turn_slices[i]) begin
      sent[turn_slices[i]]++;
      if (sent[turn_slices[i]] == 12 && limit == turn_slices.size())
        limit = i + 1;
    end
    order = "";
    foreach (turn_slices[i])
      order = {order, $sformatf("%0d", turn_slices[i])};
    $display("credits: slices of the responses on plane %0d: %s", plane, order);
    if (turn_slices.size() != 48)
      fail($sformatf("credits: %0d of 48 commits seen on plane %0d", turn_slices.size(), plane));
    for (int i = 3; i < limit; i++) begin
      logic [3:0] seen;
      seen = '0;
      for (int k = i - 3; k <= i; k++)
        seen[turn_slices[k]] = 1'b1;
      if (seen != 4'hf) begin
        fail($sformatf("credits: responses %0d to %0d on plane %0d are not from four slices in turn (%s)",
                       i - 3, i, plane, order));
        break;
      end
    end
  endtask

  // credits: channel credit stalls, beat timing, and a retried write with late beats

  task automatic test_credits();
      logic [31:0] value;
    int expected;
    set_epoch_and_start(1023);

    $display("credits: channel 1 withholds its credits under traffic");
    traffic_on = 1;
    traffic_load = 60;
    step(300);
    hold_credits[1] = 1'b1;
    step(500);
    ahb.read(REG_CHAN_CREDITS, value);
    if (int'(value[15:8]) != chan_credits(1))
      fail($sformatf("credits: CHAN_CREDITS shows %0d for channel 1, the controller counts %0d",
                     value[15:8], chan_credits(1)));
    if (chan_credits(1) != 0)
      fail($sformatf("credits: block holds %0d credits of channel 1 after a long stall", chan_credits(1)));
    hold_credits[1] = 1'b0;
    step(400);
    hold_credits[0] = 1'b1;
    hold_credits[3] = 1'b1;
    step(300);
    hold_credits = '0;
    traffic_on = 0;
    traffic_load = 100;
    drain(6000, "credit stall");
    expected = 0;
    for (int c = 0; c < 4; c++)
      expected |= chan_credits(c) << (8 * c);
    ahb.expect_read(REG_CHAN_CREDITS, 32'(expected), "CHAN_CREDITS after the stall");

    // commit while the channel withholds its credits, in every slice
    for (int c = 0; c < 4; c++)
      commit_without_credits(c);

    $display("credits: channel 3 holding 255 credits");
    chan_grant(3, 255 - chan_credits(3));
    step(300);
    ahb.read(REG_CHAN_CREDITS, value);
    if (value[31:24] != 8'd255 || chan_credits(3) != 255)
      fail($sformatf("credits: channel 3 shows %0d credits, controller gave 255", value[31:24]));
    for (int i = 0; i < 8; i++) begin
      logic [6:0] src;
      src = new_src();
      send_new(src, flow_addr(src, 3, new_bucket(3)), 1'(i % 2), i % 4, scratch_rid);
    end
    drain(400, "credits 255");

    $display("credits: beats before, with and after their header");
    for (int p = 0; p < 4; p++) begin
      int offsets [7][3] = '{'{4, 0, 1}, '{0, 0, 1}, '{1, 0, 2}, '{0, 1, 2}, '{0, 5, 6}, '{0, 3, 12}, '{6, 0, 15}};
      for (int k = 0; k < 7; k++) begin
        logic [6:0] src;
        int rid;
        int t;
        src = new_src();
        make_request(src, flow_addr(src, (p + k) % 4, new_bucket((p + k) % 4)), 1, rid);
        t = cycle + 2;
        send_at(rid, p, t + offsets[k][0], t + offsets[k][1], t + offsets[k][2], -1);
        wait_issue(rid, 100);
        drain(200, "beat timing");
      end
    end
    begin
      int rid [3];
      int t;
      logic [6:0] src;
      t = cycle + 2;
      for (int i = 0; i < 3; i++) begin
        src = new_src();
        make_request(src, flow_addr(src, i, new_bucket(i)), 1, rid[i]);
        send_at(rid[i], 2, t + i, t + 4 + 8 * i, t + 8 + 8 * i, -1);
      end
      drain(300, "trickled beats");
    end

    $display("credits: retried writes whose beats come after the retry");
    for (int variant = 0; variant < 2; variant++) begin
      int bucket;
      int blocker [4];
      logic [6:0] src;
      int refused;
      int other;
      string what;
      what = $sformatf("late beats variant %0d", variant);
      bucket = new_bucket(2);
      hold_acks[2] = 1'b1;
      for (int i = 0; i < 4; i++) begin
        src = new_src();
        send_new(src, flow_addr(src, 2, bucket), 0, i, blocker[i]);
      end
      for (int i = 0; i < 4; i++)
        wait_issue(blocker[i], 100);
      auto_resend = 0;
      dat_stall[0] = 1'b1;
      src = new_src();
      make_request(src, flow_addr(src, 2, bucket), 1, refused);
      send(refused, 0);
      step(1);
      src = new_src();
      make_request(src, flow_addr(src, variant == 0 ? 0 : 2, new_bucket(variant == 0 ? 0 : 2)), 1, other);
      send(other, 0);
      wait_response(refused, 1, 100);
      expect_first(refused, STATUS_RETRY, what);
      if (variant == 1) begin
        send(refused, 0);
        step(10);
      end
      dat_stall[0] = 1'b0;
      wait_issue(other, 200);
      hold_acks[2] = 1'b0;
      chan_release(2);
      auto_resend = 1;
      drain(1000, what);
    end

    $display("credits: second beat of a refused write at each cycle around its retry");
    begin
      int bucket;
      int blocker [4];
      logic [6:0] src;
      int refused;
      int other;
      int t;
      bucket = new_bucket(2);
      hold_acks[2] = 1'b1;
      for (int i = 0; i < 4; i++) begin
        src = new_src();
        send_new(src, flow_addr(src, 2, bucket), 0, i, blocker[i]);
      end
      for (int i = 0; i < 4; i++)
        wait_issue(blocker[i], 100);
      auto_resend = 0;

      // follow each refused write with a write of another slice on the same plane
      for (int offset = 0; offset < 16; offset++) begin
        src = new_src();
        make_request(src, flow_addr(src, 2, bucket), 1, refused);
        t = cycle + 2;
        send_at(refused, 0, t, t, t + offset, -1);
        src = new_src();
        make_request(src, flow_addr(src, offset % 2, new_bucket(offset % 2)), 1, other);
        send_at(other, 0, t + 1, t + offset + 1, t + offset + 2, -1);
        wait_response(refused, 1, 100);
        expect_first(refused, STATUS_RETRY, $sformatf("write with its second beat %0d cycles late", offset));
        wait_issue(other, 100);
      end
      hold_acks[2] = 1'b0;
      chan_release(2);
      auto_resend = 1;
      drain(2000, "second beat around the retry");
    end

    // meet the commits of all slices on plane 0
    $display("credits: commits of all four slices to plane 0 while planes 1 to 3 keep sending");
    begin
      int rid [80];
      hold_acks = 4'hf;
      for (int i = 0; i < 80; i++) begin
        logic [6:0] src;
        src = new_src();
        send_new(src, flow_addr(src, i % 4, new_bucket(i % 4)), 0, 0, rid[i]);
        if (i % 4 == 3)
          step(1);
      end
      for (int i = 0; i < 80; i++)
        wait_issue(rid[i], 400);
      for (int i = 0; i < 80; i++)
        void'(chan_ack(i % 4, rid[i], cycle + 30));
      hold_acks = '0;
      traffic_planes = 4'b1110;
      traffic_on = 1;
      step(300);
      traffic_on = 0;
      traffic_planes = 4'hf;
      drain(6000, "commit burst on plane 0");
    end

    // every plane takes the slices in turn
    for (int p = 0; p < 4; p++)
      response_turns(p);

    // 240 parked writes leave 16 of the 256 rows of plane 0, so a row lost by any case above shows here
    $display("credits: %0d parked writes from plane 0 in every slice, then 16 writes that can issue", PARK_LIMIT);
    set_epoch(4095);
    begin
      logic [6:0] src [4];
      logic [39:0] addr [4];
      int head_rid [4];
      int extra [4];
      int total_before;
      int total_after;
      hdr_stall[3] = 1'b1;
      for (int s = 0; s < 4; s++) begin
        src[s] = new_src();
        addr[s] = flow_addr(src[s], s, new_bucket(s));
        make_request(src[s], addr[s], 0, head_rid[s]);
        send(head_rid[s], 3);
      end
      for (int i = 0; i < PARK_LIMIT; i++) begin
        for (int s = 0; s < 4; s++) begin
          make_request(src[s], addr[s], 1, scratch_rid);
          send(scratch_rid, 0);
        end
        step(1);
      end
      while (plane_headers_queued(0) > 0 && cycle < 100000)
        step(1);
      step(50);
      for (int s = 0; s < 4; s++)
        expect_held(s, PARK_LIMIT, "parked writes of plane 0");

      // the next write of each flow gets retry and gives back one of the last free rows
      auto_resend = 0;
      for (int s = 0; s < 4; s++) begin
        make_request(src[s], addr[s], 1, extra[s]);
        send(extra[s], 0);
      end
      for (int s = 0; s < 4; s++) begin
        wait_response(extra[s], 1, 200);
        expect_first(extra[s], STATUS_RETRY, "write beyond the parked-write limit of plane 0");
      end
      step(20);

      // use up the block's channel credits, so that issued writes keep their rows
      hold_credits = 4'hf;
      for (int c = 0; c < 4; c++) begin
        int count;
        count = chan_credits(c);
        for (int i = 0; i < count; i++) begin
          logic [6:0] other;
          other = new_src();
          send_new(other, flow_addr(other, c, new_bucket(c)), 0, 1 + i % 2, scratch_rid);
          step(1);
        end
      end
      for (int c = 0; c < 4; c++) begin
        int limit;
        limit = cycle + 1000;
        while (chan_credits(c) != 0 && cycle < limit)
          step(1);
        if (chan_credits(c) != 0)
          fail($sformatf("credits: channel %0d still has %0d credits in the block", c, chan_credits(c)));
      end
      step(20);
      counter_sum(CNT_ISSUES, total_before);
      for (int i = 0; i < 16; i++) begin
        logic [6:0] other;
        other = new_src();
        send_new(other, flow_addr(other, i % 4, new_bucket(i % 4)), 1, 0, scratch_rid);
        step(1);
      end
      step(150);
      counter_sum(CNT_ISSUES, total_after);
      $display("credits: %0d of 16 writes issued beside %0d parked writes of plane 0", total_after - total_before,
               4 * PARK_LIMIT);
      if (total_after - total_before != 16)
        fail($sformatf("credits: %0d of 16 writes issued with 16 rows of plane 0 free", total_after - total_before));
      hold_credits = '0;
      hdr_stall[3] = 1'b0;
      auto_resend = 1;
      drain(8000, "parked writes of plane 0 in every slice");
    end
    set_epoch(1023);
    audit("credits");
  endtask

  // regs: register map over AHB-Lite

  task automatic expect_error_transfer(input bit write, input logic [11:0] addr, input logic [2:0] size,
                                       input string what);
      ahb.set_op(0, write, addr, size, 32'h0000_0001);
    ahb.run(1);
    if (!ahb.op_error[0])
      fail($sformatf("regs: %s at 0x%03h size %0d got OKAY, expected ERROR", what, addr, size));
  endtask

  task automatic test_regs();
      logic [31:0] value;
    logic [11:0] unmapped [10] = '{12'h010, 12'h014, 12'h0fc, 12'h124, 12'h13c, 12'h164, 12'h1fc, 12'h200, 12'h808, 12'hffc};
    start_block();

    $display("regs: reset values");
    ahb.expect_read(REG_ID, ID_VALUE, "ID");
    ahb.expect_read(REG_STATUS, 32'd1, "STATUS");
    ahb.read(REG_EPOCH, value);
    if (value[15:0] != 16'(EPOCH_RESET))
      fail($sformatf("regs: EPOCH resets to %0d, expected %0d", value[15:0], EPOCH_RESET));
    ahb.expect_read(REG_CHAN_CREDITS, 32'h0808_0808, "CHAN_CREDITS");
    for (int s = 0; s < 4; s++)
      for (int k = 0; k < COUNTERS; k++)
        ahb.expect_read(counter_addr(s, k), 32'd0, $sformatf("slice %0d counter %0d after reset", s, k));

    $display("regs: unmapped addresses");
    for (int i = 0; i < 10; i++) begin
      ahb.write(unmapped[i], 32'hffff_ffff);
      ahb.expect_read(unmapped[i], 32'd0, "unmapped address");
    end
    ahb.expect_read(REG_ID, ID_VALUE, "ID after unmapped writes");
    ahb.read(REG_EPOCH, value);
    if (value[15:0] != 16'(EPOCH_RESET))
      fail($sformatf("regs: EPOCH %0d after writes to unmapped addresses", value[15:0]));

    $display("regs: EPOCH and read-only registers");
    ahb.write(REG_EPOCH, 32'h0000_1234);
    ahb.read(REG_EPOCH, value);
    if (value[15:0] != 16'h1234)
      fail($sformatf("regs: EPOCH reads 0x%04h after writing 0x1234", value[15:0]));
    ahb.write(REG_EPOCH, 32'habcd_0321);
    ahb.read(REG_EPOCH, value);
    if (value[15:0] != 16'h0321)
      fail($sformatf("regs: EPOCH reads 0x%04h after writing 0x0321", value[15:0]));
    ahb.write(REG_ID, 32'd0);
    ahb.write(REG_STATUS, 32'd0);
    ahb.write(REG_CHAN_CREDITS, 32'd0);
    ahb.write(counter_addr(2, CNT_HELD), 32'd5);
    ahb.expect_read(REG_ID, ID_VALUE, "ID after a write");
    ahb.expect_read(REG_STATUS, 32'd1, "STATUS after a write");
    ahb.expect_read(REG_CHAN_CREDITS, 32'h0808_0808, "CHAN_CREDITS after a write");
    ahb.expect_read(counter_addr(2, CNT_HELD), 32'd0, "HELD after a write");

    $display("regs: transfers that are not words get ERROR");
    expect_error_transfer(0, REG_ID, 3'd0, "byte read");
    expect_error_transfer(0, REG_EPOCH, 3'd1, "halfword read");
    expect_error_transfer(1, REG_EPOCH, 3'd1, "halfword write");
    expect_error_transfer(1, REG_EPOCH, 3'd0, "byte write");
    expect_error_transfer(1, REG_EPOCH, 3'd3, "doubleword write");
    expect_error_transfer(1, 12'h00a, 3'd2, "misaligned word write");
    expect_error_transfer(0, 12'h106, 3'd2, "misaligned counter read");
    ahb.read(REG_EPOCH, value);
    if (value[15:0] != 16'h0321)
      fail($sformatf("regs: EPOCH changed to 0x%04h by a refused transfer", value[15:0]));

    $display("regs: back-to-back transfers");
    ahb.set_op(0, 0, REG_ID, 3'd2, 0);
    ahb.set_op(1, 0, REG_STATUS, 3'd2, 0);
    ahb.set_op(2, 1, REG_EPOCH, 3'd2, 32'd200);
    ahb.set_op(3, 0, counter_addr(1, CNT_ARRIVALS), 3'd2, 0);
    ahb.set_op(4, 0, REG_EPOCH, 3'd2, 0);
    ahb.set_op(5, 0, REG_EPOCH, 3'd0, 0);
    ahb.set_op(6, 0, REG_ID, 3'd2, 0);
    ahb.set_op(7, 0, counter_addr(3, CNT_HELD), 3'd2, 0);
    ahb.run(8);
    if (ahb.op_rdata[0] != ID_VALUE || ahb.op_rdata[1] != 32'd1 || ahb.op_rdata[3] != 32'd0
        || ahb.op_rdata[4][15:0] != 16'd200 || ahb.op_rdata[6] != ID_VALUE || ahb.op_rdata[7] != 32'd0)
      fail("regs: wrong data in a back-to-back sequence");
    for (int i = 0; i < 8; i++)
      if (ahb.op_error[i] != (i == 5))
        fail($sformatf("regs: transfer %0d of a back-to-back sequence had the wrong response", i));

    $display("regs: counters follow a known set of requests");
    set_epoch(1023);
    begin
      int bucket;
      int blocker [4];
      logic [6:0] src;
      logic [39:0] addr;
      int rid;
      int refused;
      int copy;
      for (int i = 0; i < 10; i++) begin
        src = new_src();
        send_new(src, flow_addr(src, i % 4, new_bucket(i % 4)), 1'(i % 2), i % 4, scratch_rid);
      end
      drain(400, "regs requests");
      bucket = new_bucket(2);
      hold_acks[2] = 1'b1;
      for (int i = 0; i < 4; i++) begin
        src = new_src();
        send_new(src, flow_addr(src, 2, bucket), 0, i, blocker[i]);
      end
      for (int i = 0; i < 4; i++)
        wait_issue(blocker[i], 100);
      src = new_src();
      send_new(src, flow_addr(src, 2, bucket), 1, 0, refused);
      wait_response(refused, 1, 100);
      hold_acks[2] = 1'b0;
      chan_release(2);
      src = new_src();
      addr = flow_addr(src, 0, new_bucket(0));
      send_new(src, addr, 0, 1, rid);
      drain(400, "regs retry");
      make_copy(src, addr, 0, int'(sb.r[rid].seq), copy);
      send_at(copy, 2, cycle + 2, cycle + 2, cycle + 2, 0);
      chan_inject(1, 7);
      chan_inject(1, 19);
      chan_inject(3, 0);
      drain(400, "regs error");
      step(40);
    end

    // repeat every acknowledgement of channel 0
    $display("regs: every acknowledgement of channel 0 repeated 1 to 5 cycles later");
    for (int delay = 1; delay <= 5; delay++) begin
      int rid [32];
      hold_acks[0] = 1'b1;
      for (int i = 0; i < 32; i++) begin
        logic [6:0] src;
        src = new_src();
        send_new(src, flow_addr(src, 0, new_bucket(0)), 1'(i % 2), i % 4, rid[i]);
        if (i % 4 == 3)
          step(1);
      end
      for (int i = 0; i < 32; i++)
        wait_issue(rid[i], 400);
      echo_delay[0] = delay;
      for (int i = 0; i < 32; i++)
        if (!chan_ack(0, rid[i], cycle + 4 + 8 * i))
          fail($sformatf("regs: the controller does not hold %s", sb.describe(rid[i])));
      hold_acks[0] = 1'b0;
      drain(800, $sformatf("repeated acknowledgements %0d cycles apart", delay));
      echo_delay[0] = 0;
    end
    audit("regs");

    $display("regs: counters clear on a write");
    for (int s = 0; s < 4; s++)
      for (int k = 0; k < COUNTERS; k++)
        if (k != CNT_HELD)
          ahb.write(counter_addr(s, k), 32'(pick(0, 1000)));
    sb.clear_counts();
    for (int s = 0; s < 4; s++)
      for (int k = 0; k < COUNTERS; k++)
        ahb.expect_read(counter_addr(s, k), 32'd0, $sformatf("slice %0d counter %0d after a clear", s, k));
    begin
      logic [6:0] src;
      for (int i = 0; i < 8; i++) begin
        src = new_src();
        send_new(src, flow_addr(src, i % 4, new_bucket(i % 4)), 1'(i % 2), (i + 1) % 4, scratch_rid);
      end
      drain(400, "regs after clear");
    end
    audit("regs after clear");
  endtask

  // reset: random start, minimum length, mid-traffic with late acknowledgements

  task automatic probe_after_reset(input string what);
      logic [31:0] value;
    int expected;
    int first [4];

    // present a transfer at once; the port must hold it until hreadyout rises
    if (sb.hreadyout_high >= 0)
      fail($sformatf("%s: ahb_hreadyout already high in the cycle rst_n rose", what));
    ahb.read(REG_STATUS, value);
    if (sb.hreadyout_high != sb.reset_rise + RESET_DELAY)
      fail($sformatf("%s: ahb_hreadyout rose %0d cycles after rst_n, expected %0d", what,
                     sb.hreadyout_high - sb.reset_rise, RESET_DELAY));
    if (ahb.op_accept[0] != sb.hreadyout_high)
      fail($sformatf("%s: first AHB transfer not taken in the first cycle of ahb_hreadyout", what));
    if (value != 32'd0)
      fail($sformatf("%s: STATUS reads %0d while the tables clear", what, value));
    ahb.expect_read(REG_ID, ID_VALUE, "ID after reset");

    // a header waits in every sender for the first credit
    for (int p = 0; p < 4; p++) begin
      logic [6:0] src;
      src = new_src();
      send_new(src, flow_addr(src, p, new_bucket(p)), 1'(p % 2), p, first[p]);
    end
    while (plane_first_header(0) < 0 || plane_first_header(1) < 0 || plane_first_header(2) < 0
           || plane_first_header(3) < 0) begin
      @(posedge clk);
      if (cycle > sb.reset_rise + 400) begin
        fail($sformatf("%s: no plane credit 400 cycles after reset", what));
        break;
      end
    end
    for (int p = 0; p < 4; p++) begin
      if (plane_first_header(p) != plane_first_credit(p) + 1)
        fail($sformatf("%s: plane %0d first header not in the cycle after its first credit", what, p));
      $display("%s: plane %0d first credit %0d cycles after rst_n rose", what, p, plane_first_credit(p) - sb.reset_rise);
    end
    for (int c = 0; c < 4; c++)
      if (chan_first_credit(c) != sb.reset_rise + CREDIT_DELAY)
        fail($sformatf("%s: channel %0d first credit in cycle %0d after rst_n rose", what, c,
                       chan_first_credit(c) - sb.reset_rise));
    for (int p = 0; p < 4; p++)
      wait_response(first[p], 1, 200);

    // check the counters after the reset
    for (int s = 0; s < 4; s++) begin
      logic [31:0] counts [COUNTERS];
      for (int k = 0; k < COUNTERS; k++)
        read_counter(s, k, counts[k]);
      if (counts[CNT_ARRIVALS] != 1 || counts[CNT_ISSUES] != 1 || counts[CNT_COMMITS] != 1
          || counts[CNT_FLOWS_OPENED] != 1)
        fail($sformatf("%s: slice %0d counts arrivals %0d issues %0d commits %0d opened %0d for one request",
                       what, s, counts[CNT_ARRIVALS], counts[CNT_ISSUES], counts[CNT_COMMITS],
                       counts[CNT_FLOWS_OPENED]));
      if (counts[CNT_RETRIES] != 0 || counts[CNT_ERRORS] != 0 || counts[CNT_TIMEOUTS] != 0 || counts[CNT_HELD] != 0)
        fail($sformatf("%s: slice %0d retries %0d errors %0d timeouts %0d held %0d after its first request", what,
                       s, counts[CNT_RETRIES], counts[CNT_ERRORS], counts[CNT_TIMEOUTS], counts[CNT_HELD]));

      // Old tags are still being acknowledged, and the counter lags the pins by a few cycles.
      if (counts[CNT_DROPPED_ACKS] > 32'(sb.dropped[s]))
        fail($sformatf("%s: slice %0d DROPPED_ACKS %0d, only %0d dropped since the reset", what, s,
                       counts[CNT_DROPPED_ACKS], sb.dropped[s]));
    end
    ahb.read(REG_EPOCH, value);
    if (value[15:0] != 16'(EPOCH_RESET))
      fail($sformatf("%s: EPOCH reads %0d after the reset, expected %0d", what, value[15:0], EPOCH_RESET));
    ahb.expect_read(REG_STATUS, 32'd1, "STATUS after the table clear");
    expected = 0;
    for (int c = 0; c < 4; c++)
      expected |= chan_credits(c) << (8 * c);
    ahb.expect_read(REG_CHAN_CREDITS, 32'(expected), "CHAN_CREDITS after reset");
  endtask

  task automatic test_reset();
    int baseline [4];
    int in_use;
    int outstanding;
    int timeouts;
    int total;

    $display("reset: random inputs, then a reset of the minimum length");
    @(posedge clk);
    scramble <= 1'b1;
    step(40);
    reset_block(RESET_CYCLES);
    probe_after_reset("reset 1");
    drain(400, "reset 1");

    for (int round = 2; round <= 4; round++) begin
      int low;
      string what;
      what = $sformatf("reset %0d", round);
      late_acks = '1;
      for (int c = 0; c < 4; c++) begin
        ack_min[c] = 30;
        ack_max[c] = 90;
      end
      // time out some headers before the reset
      set_epoch(63);
      counter_sum(CNT_TIMEOUTS, timeouts);
      traffic_on = 1;
      step(pick(300, 600));
      counter_sum(CNT_TIMEOUTS, total);
      if (total == timeouts)
        fail($sformatf("%s: no parked header timed out before the reset", what));
      in_use = 0;
      outstanding = 0;
      for (int p = 0; p < 4; p++)
        in_use += 2 * PLANE_CREDITS - plane_credits(p) % 16 - plane_credits(p) / 16;
      for (int c = 0; c < 4; c++)
        outstanding += chan_outstanding(c);
      $display("%s: %0d plane credits in use, %0d channel tags outstanding, %0d requests open",
               what, in_use, outstanding, sb.live_requests);
      if (in_use == 0 || outstanding == 0)
        fail($sformatf("%s: traffic too light to test a reset with credits in use", what));
      low = round == 3 ? RESET_CYCLES + pick(1, 6) : RESET_CYCLES;
      traffic_on = 0;
      for (int c = 0; c < 4; c++)
        baseline[c] = chan_orphans(c);
      reset_block(low);
      probe_after_reset(what);
      late_acks = '0;
      in_use = 0;
      for (int c = 0; c < 4; c++) begin
        $display("%s: channel %0d sent %0d acknowledgements of tags from before the reset", what, c,
                 chan_orphans(c) - baseline[c]);
        in_use += chan_orphans(c) - baseline[c];
      end
      if (in_use == 0)
        fail($sformatf("%s: the controllers sent no late acknowledgement after the reset", what));
      traffic_on = 1;
      step(400);
      traffic_on = 0;
      drain(6000, what);
      audit(what);
    end
  endtask

  // Three flows of a bucket are at the controller and the fourth went idle in the current epoch, so a
  // new flow must take the idle way although no way is older. The new flow's second header, sent while
  // its first is in flight, must find it and not open it again.
  task automatic reuse_in_current_epoch(input int slice);
    int bucket;
    logic [6:0] src [5];
    logic [39:0] addr [5];
    int rid [5];
    int next;
    int probe;
    logic [31:0] opened;
    $display("timeout: slice %0d, a new flow takes the one idle way, used in the current epoch", slice);
    bucket = new_bucket(slice);
    for (int i = 0; i < 5; i++) begin
      src[i] = new_src();
      addr[i] = flow_addr(src[i], slice, bucket);
    end
    send_new(src[3], addr[3], 0, 0, rid[3]);
    drain(200, "idle flow of the current epoch");

    // hold three flows at the controller, then open the new one
    hold_acks[slice] = 1'b1;
    for (int i = 0; i < 3; i++) begin
      send_new(src[i], addr[i], 1'(i % 2), i + 1, rid[i]);
      wait_issue(rid[i], 100);
    end
    read_counter(slice, CNT_FLOWS_OPENED, opened);
    send_new(src[4], addr[4], 1, 0, rid[4]);
    wait_issue(rid[4], 100);
    make_request(src[4], addr[4], 0, next);
    send(next, 2);
    step(20);
    expect_held(slice, 1, "second header of the new flow");
    check_opened(slice, opened, 1, "new flow beside three busy flows and one idle flow");

    // release the acknowledgements, then the busy flows must still know their next sequence
    hold_acks[slice] = 1'b0;
    chan_release(slice);
    drain(400, "new flow in the idle way");
    auto_resend = 0;
    for (int i = 0; i < 3; i++) begin
      make_request(src[i], addr[i], 0, probe);
      send_at(probe, i, cycle + 2, cycle + 2, cycle + 2, 0);
      wait_response(probe, 1, 200);
      expect_first(probe, STATUS_COMMIT, "busy flow kept in the bucket");
    end
    auto_resend = 1;
    drain(400, "flows kept beside the new flow");
  endtask

  // timeout: parked headers of unknown flows, and reuse of the oldest idle way

  task automatic test_timeout();
    logic [31:0] baseline [4];
    logic [31:0] after;
    int retries_before [4];
    set_epoch_and_start(63);
    for (int c = 0; c < 4; c++) begin
      ack_min[c] = 4;
      ack_max[c] = 8;
    end

    $display("timeout: parked headers whose flow is not known, epoch of 64 cycles");
    begin
      int lost [8];
      int parked [8];
      int wait_cycles;
      for (int s = 0; s < 4; s++) begin
        read_counter(s, CNT_TIMEOUTS, baseline[s]);
        retries_before[s] = sb.retries[s];
      end
      hdr_stall[3] = 1'b1;
      auto_resend = 0;
      for (int k = 0; k < 8; k++) begin
        logic [6:0] src;
        logic [39:0] addr;
        src = new_src();
        addr = flow_addr(src, k % 4, new_bucket(k % 4));
        make_request(src, addr, 0, lost[k]);
        make_request(src, addr, 1'(k % 2), parked[k]);
        send(lost[k], 3);
        send_at(parked[k], k % 3, cycle + 2 + 9 * k, cycle + 2 + 9 * k, cycle + 3 + 9 * k, -1);
      end
      for (int k = 0; k < 8; k++) begin
        wait_response(parked[k], 1, 400);
        expect_first(parked[k], STATUS_RETRY, "parked header of an unknown flow");
        wait_cycles = sb.r[parked[k]].rsp_cycle - sb.r[parked[k]].arr_cycle;
        $display("timeout: header %0d answered %0d cycles after it arrived", k, wait_cycles);
        if (wait_cycles < 64 || wait_cycles > 2 * 64 + 24)
          fail($sformatf("timeout: retry %0d cycles after arrival, expected two ticks of 64 cycles", wait_cycles));
      end
      step(10);
      for (int s = 0; s < 4; s++) begin
        read_counter(s, CNT_TIMEOUTS, after);
        if (after - baseline[s] != 32'(sb.retries[s] - retries_before[s]))
          fail($sformatf("timeout: slice %0d TIMEOUTS rose by %0d for %0d timed-out headers", s,
                         after - baseline[s], sb.retries[s] - retries_before[s]));
      end
      hdr_stall[3] = 1'b0;
      auto_resend = 1;
      drain(1000, "timeout");
    end

    $display("timeout: a full bucket of idle flows gives up its oldest way");
    set_epoch(255);
    begin
      int slice;
      int bucket;
      logic [6:0] src [5];
      logic [39:0] addr [5];
      int probe [5];
      logic [31:0] opened;
      slice = 1;
      bucket = new_bucket(slice);
      for (int i = 0; i < 5; i++) begin
        src[i] = new_src();
        addr[i] = flow_addr(src[i], slice, bucket);
      end
      for (int i = 0; i < 4; i++)
        send_new(src[i], addr[i], 1'(i % 2), i, scratch_rid);
      drain(200, "idle flows");
      step(300);
      for (int i = 0; i < 4; i++)
        if (i != 2)
          send_new(src[i], addr[i], 0, i, scratch_rid);
      drain(200, "idle flows touched");
      step(300);
      read_counter(slice, CNT_FLOWS_OPENED, opened);
      send_new(src[4], addr[4], 1, 0, scratch_rid);
      drain(200, "new flow in a full bucket");
      check_opened(slice, opened, 1, "new flow in a bucket of idle flows");
      auto_resend = 0;
      for (int i = 0; i < 4; i++) begin
        if (i != 2) begin
          make_request(src[i], addr[i], 0, probe[i]);
          send_at(probe[i], i, cycle + 2, cycle + 2, cycle + 2, 0);
          wait_response(probe[i], 1, 200);
          expect_first(probe[i], STATUS_COMMIT, "flow kept in the bucket");
        end
      end
      set_epoch(63);
      make_request(src[2], addr[2], 0, probe[2]);
      send_at(probe[2], 2, cycle + 2, cycle + 2, cycle + 2, 0);
      wait_response(probe[2], 1, 400);
      expect_first(probe[2], STATUS_RETRY, "flow whose way was reused");
      auto_resend = 1;
      drain(1000, "reused flow");
    end

    // An epoch of 65536 cycles keeps every flow of these cases in the current epoch.
    set_epoch(65535);
    for (int c = 0; c < 4; c++)
      reuse_in_current_epoch(c);

    // Flows last used one epoch apart keep their order of age across the wrap of the epoch number. Each
    // round starts 9 epochs after the one before, so the four rounds see all four epoch numbers.
    $display("timeout: oldest idle ways across the wrap of the epoch number, epoch of 128 cycles");
    set_epoch(127);
    begin
      int span;
      int start;
      logic [6:0] src [5];
      logic [39:0] addr [5];
      int rid [5];
      int probe [4];
      span = 128;
      start = cycle + 200;
      for (int round = 0; round < 4; round++) begin
        int base;
        int bucket;
        string what;
        what = $sformatf("epoch wrap round %0d", round);
        base = start + 9 * span * round;
        if (cycle > base - 100)
          fail($sformatf("bench: %s starts late", what));
        bucket = new_bucket(2);
        hold_acks[2] = 1'b1;
        for (int i = 0; i < 5; i++) begin
          src[i] = new_src();
          addr[i] = flow_addr(src[i], 2, bucket);
        end

        // open four flows and commit them one epoch apart, the last two together
        for (int i = 0; i < 4; i++) begin
          send_new(src[i], addr[i], 1'(i % 2), i, rid[i]);
          wait_issue(rid[i], 100);
        end
        while (cycle < base - 4)
          step(1);
        void'(chan_ack(2, rid[0], base));
        void'(chan_ack(2, rid[1], base + span));
        void'(chan_ack(2, rid[2], base + 2 * span));
        void'(chan_ack(2, rid[3], base + 2 * span + 3));
        wait_response(rid[3], 1, 3 * span);

        // a new flow takes the oldest way
        send_new(src[4], addr[4], 1, 0, rid[4]);
        wait_issue(rid[4], 100);
        hold_acks[2] = 1'b0;
        chan_release(2);
        drain(200, what);

        // the newer three keep their expected sequence, the oldest lost it
        auto_resend = 0;
        for (int i = 3; i >= 0; i--) begin
          make_request(src[i], addr[i], 0, probe[i]);
          send_at(probe[i], i, cycle + 2, cycle + 2, cycle + 2, 0);
          if (i > 0) begin
            wait_response(probe[i], 1, 200);
            expect_first(probe[i], STATUS_COMMIT, $sformatf("%s, flow %0d from the oldest", what, i));
          end
        end
        wait_response(probe[0], 1, 4 * span);
        expect_first(probe[0], STATUS_RETRY, $sformatf("%s, oldest flow", what));
        auto_resend = 1;
        drain(1000, what);
      end
    end

    // time out a full hold buffer
    $display("timeout: a full hold buffer in slice 0 of flows that are not known, epoch of 64 cycles");
    set_epoch(63);
    begin
      int lost [16];
      int parked [64];
      int wait_cycles;
      logic [31:0] start_count;
      logic [31:0] end_count;
      read_counter(0, CNT_TIMEOUTS, start_count);
      hdr_stall[3] = 1'b1;
      auto_resend = 0;
      for (int f = 0; f < 16; f++) begin
        logic [6:0] src;
        logic [39:0] addr;
        src = new_src();
        addr = flow_addr(src, 0, new_bucket(0));
        make_request(src, addr, 0, lost[f]);
        send(lost[f], 3);
        for (int i = 0; i < 4; i++) begin
          make_request(src, addr, 1'(i % 2), parked[4 * f + i]);
          send(parked[4 * f + i], (f + i) % 3);
        end
        step(1);
      end

      // One retry leaves a cycle at most, so the last of the 64 may leave 64 cycles after the first.
      for (int k = 0; k < 64; k++) begin
        wait_response(parked[k], 1, 400);
        expect_first(parked[k], STATUS_RETRY, "parked header in a full hold buffer");
        wait_cycles = sb.r[parked[k]].rsp_cycle - sb.r[parked[k]].arr_cycle;
        if (wait_cycles < 64 || wait_cycles > 2 * 64 + 24 + 64)
          fail($sformatf("timeout: retry of hold entry %0d %0d cycles after arrival, expected two ticks of 64 cycles",
                         k, wait_cycles));
      end
      step(10);
      read_counter(0, CNT_TIMEOUTS, end_count);
      if (end_count - start_count != 32'd64)
        fail($sformatf("timeout: slice 0 TIMEOUTS rose by %0d for 64 timed-out headers", end_count - start_count));
      expect_held(0, 0, "hold buffer after every header timed out");
      hdr_stall[3] = 1'b0;
      auto_resend = 1;
      drain(2000, "full hold buffer timed out");
    end

    // free the way of a flow that was never known, in each way
    $display("timeout: the way of a flow that was never known is free after its header times out");
    for (int position = 0; position < 4; position++) begin
      int bucket;
      logic [6:0] src [5];
      logic [39:0] addr [5];
      int lost;
      int parked;
      int known [3];
      int fresh;
      int probe;
      logic [31:0] opened;
      string what;
      what = $sformatf("flow not known after %0d known flows", position);
      bucket = new_bucket(0);
      for (int i = 0; i < 5; i++) begin
        src[i] = new_src();
        addr[i] = flow_addr(src[i], 0, bucket);
      end
      hdr_stall[3] = 1'b1;
      auto_resend = 0;

      // Touch the known flows next to the park, so that their age cannot wrap by the timeout.
      for (int i = 0; i < position; i++)
        send_new(src[i], addr[i], 1'(i % 2), i, known[i]);
      for (int i = 0; i < position; i++)
        wait_response(known[i], 1, 200);
      make_request(src[3], addr[3], 0, lost);
      send(lost, 3);
      make_request(src[3], addr[3], 1, parked);
      send(parked, 0);
      step(8);
      for (int i = position; i < 3; i++)
        send_new(src[i], addr[i], 1'(i % 2), i, known[i]);
      for (int i = 0; i < 3; i++) begin
        wait_response(known[i], 1, 200);
        expect_first(known[i], STATUS_COMMIT, $sformatf("%s, known flow %0d", what, i));
      end

      wait_response(parked, 1, 400);
      expect_first(parked, STATUS_RETRY, $sformatf("%s, its only parked header", what));
      read_counter(0, CNT_FLOWS_OPENED, opened);
      send_new(src[4], addr[4], 1, 1, fresh);
      wait_response(fresh, 1, 200);
      expect_first(fresh, STATUS_COMMIT, $sformatf("%s, new flow", what));
      check_opened(0, opened, 1, what);
      for (int i = 0; i < 3; i++) begin
        make_request(src[i], addr[i], 0, probe);
        send_at(probe, i, cycle + 2, cycle + 2, cycle + 2, 0);
        wait_response(probe, 1, 400);
        expect_first(probe, STATUS_COMMIT, $sformatf("%s, known flow %0d kept", what, i));
      end
      hdr_stall[3] = 1'b0;
      auto_resend = 1;
      drain(1000, what);
    end

    // Start each case on a multiple of 16 cycles, so that the tick keeps its phase and the offsets
    // of the acknowledgement cover it.
    $display("timeout: commit of a predecessor at every cycle around its successor's timeout, epoch of 16 cycles");
    set_epoch(15);
    for (int d = 8; d < 48; d++) begin
      logic [6:0] src;
      logic [39:0] addr;
      int busy;
      int next;
      int t;
      src = new_src();
      addr = flow_addr(src, 0, new_bucket(0));
      hold_acks[0] = 1'b1;
      make_request(src, addr, 1'(d % 2), busy);
      send(busy, d % 4);
      wait_issue(busy, 100);
      make_request(src, addr, 1'((d + 1) % 2), next);
      while (cycle % 16 != 0)
        step(1);
      t = cycle + 8;
      send_at(next, (d + 1) % 4, t, t, t + 1, -1);
      hold_acks[0] = 1'b0;
      if (!chan_ack(0, busy, t + d))
        fail($sformatf("timeout: the controller does not hold %s", sb.describe(busy)));
      drain(400, $sformatf("commit %0d cycles after its successor", d));
    end
    audit("timeout");
  endtask

  // window: the edges of the sequence window, the held limit of one flow, and behind headers with head

  task automatic make_known(input logic [6:0] src, input logic [39:0] addr, input logic [7:0] start);
    int rid;
    sb.set_next_seq(flow_key(src, addr), start);
    make_request(src, addr, 0, rid);
    send(rid, 0);
    wait_response(rid, 1, 200);
    expect_first(rid, STATUS_COMMIT, "first request of a flow");
  endtask

  task automatic send_copy(input logic [6:0] src, input logic [39:0] addr, input logic [7:0] seq, input bit head,
                           input int plane, input string what);
    int copy;
    make_copy(src, addr, 0, int'(seq), copy);
    send_at(copy, plane, cycle + 2, cycle + 2, cycle + 2, head ? 1 : 0);
    wait_response(copy, 1, 200);
    expect_first(copy, STATUS_ERROR, what);
  endtask

  task automatic expect_held(input int slice, input int count, input string what);
    logic [31:0] value;
    read_counter(slice, CNT_HELD, value);
    if (value != 32'(count))
      fail($sformatf("%s: slice %0d HELD %0d, expected %0d", what, slice, value, count));
  endtask

  task automatic test_window();
    logic [6:0] src;
    logic [39:0] addr;
    logic [7:0] expected;
    int rid;
    set_epoch_and_start(65535);
    for (int c = 0; c < 4; c++) begin
      ack_min[c] = 2;
      ack_max[c] = 10;
    end

    for (int round = 0; round < 2; round++) begin
      int far [2];
      int sent;
      $display("window: headers 127 and 128 ahead of a flow that starts at %0d", round == 0 ? 101 : 201);
      src = new_src();
      addr = flow_addr(src, round, new_bucket(round));
      make_known(src, addr, round == 0 ? 8'd100 : 8'd200);
      expected = sb.next_seq_of(flow_key(src, addr));

      // park the header 127 ahead, and refuse the one behind it
      reserve_ahead(src, addr, 1, 127, far[0]);
      send(far[0], 1);
      step(20);
      expect_held(round, 1, "header 127 ahead");
      send_copy(src, addr, expected + 8'd128, 0, 2, "header 128 ahead");
      send_copy(src, addr, expected + 8'd255, 0, 3, "header one behind");
      send_copy(src, addr, expected + 8'd128, 1, 2, "header 128 ahead with head, flow holding a header");

      // once the oldest commits, the window slides by one
      make_request(src, addr, 0, rid);
      send(rid, 0);
      wait_response(rid, 1, 200);
      expect_first(rid, STATUS_COMMIT, "oldest of the window");
      reserve_ahead(src, addr, 0, 127, far[1]);
      send(far[1], 3);
      step(20);
      expect_held(round, 2, "header 127 ahead after the window slid");
      send_copy(src, addr, expected + 8'd129, 0, 1, "header 128 ahead after the window slid");

      // fill the gap
      sent = 0;
      while (sent < 126) begin
        if (sb.flow_live(flow_key(src, addr)) < 14) begin
          make_request(src, addr, chance(50), rid);
          send(rid, pick(0, 3));
          sent++;
        end
        step(1);
      end
      drain(4000, "window gap");
      for (int i = 0; i < 2; i++)
        if (sb.r[far[i]].responses != 1 || sb.r[far[i]].last_status != int'(STATUS_COMMIT))
          fail($sformatf("window: the header %0d ahead was not committed once", 127 + i));

      // the source skips the two it sent ahead, and the flow must expect the one after them
      sb.set_next_seq(flow_key(src, addr), expected + 8'd129);
      make_request(src, addr, 0, rid);
      send_at(rid, 2, cycle + 2, cycle + 2, cycle + 2, 0);
      wait_response(rid, 1, 200);
      expect_first(rid, STATUS_COMMIT, "first header after the window");
    end

    $display("window: 63 parked headers of one flow, and the 64th refused");
    begin
      int ahead [65];
      int first;
      logic [6:0] other_src;
      logic [39:0] other_addr;
      int other_first;
      int other_next;
      src = new_src();
      addr = flow_addr(src, 2, new_bucket(2));
      make_known(src, addr, 8'(pick(0, 255)));
      drain(400, "held limit start");
      expect_held(2, 0, "held limit start");
      auto_resend = 0;

      // The source has 64 tags, so it takes the 64 sequences after the expected one and holds the expected one back.
      for (int i = 1; i <= 64; i++)
        reserve_ahead(src, addr, i % 3 == 0, i, ahead[i]);
      for (int i = 1; i <= 63; i++) begin
        send(ahead[i], i % 4);
        if (i % 4 == 0)
          step(1);
      end
      step(60);
      expect_held(2, 63, "63 parked headers of one flow");
      send(ahead[64], 1);
      wait_response(ahead[64], 1, 200);
      expect_first(ahead[64], STATUS_RETRY, "64th parked header of one flow");

      // a header of another flow still finds a hold entry
      other_src = new_src();
      other_addr = flow_addr(other_src, 2, new_bucket(2));
      make_request(other_src, other_addr, 0, other_first);
      make_request(other_src, other_addr, 1, other_next);
      send(other_next, 2);
      step(30);
      expect_held(2, 64, "another flow beside a flow at its held limit");
      if (sb.r[other_next].responses != 0)
        fail("window: a header of another flow was answered beside a flow at its held limit");

      // lend the refused header's tag to the expected sequence, which releases the other 63 in order
      sb.lend_tag(ahead[64]);
      make_request(src, addr, 0, first);
      if (first != ahead[64])
        fail("bench: the expected sequence did not get the lent tag");
      send(first, 0);
      wait_response(first, 1, 200);
      expect_first(first, STATUS_COMMIT, "expected sequence of a flow at its held limit");
      sb.reclaim_tag(ahead[64]);
      auto_resend = 1;
      send(other_first, 3);
      drain(4000, "held limit");
      for (int i = 1; i <= 63; i++)
        expect_first(ahead[i], STATUS_COMMIT, $sformatf("parked header %0d ahead", i));
    end

    $display("window: headers behind the expected sequence that carry head");
    begin
      src = new_src();
      addr = flow_addr(src, 3, new_bucket(3));
      make_known(src, addr, 8'd250);

      // an idle flow takes a head header at any sequence and expects the one after it
      for (int k = 0; k < 3; k++) begin
        int next;
        expected = sb.next_seq_of(flow_key(src, addr));
        sb.set_next_seq(flow_key(src, addr), k == 0 ? expected - 8'd1 : k == 1 ? expected + 8'd128 : expected - 8'd37);
        make_request(src, addr, 1'(k), rid);
        send_at(rid, k, cycle + 2, cycle + 2, cycle + 3, 1);
        wait_response(rid, 1, 200);
        expect_first(rid, STATUS_COMMIT, $sformatf("behind header %0d with head on an idle flow", k));
        make_request(src, addr, 0, next);
        send_at(next, 3, cycle + 2, cycle + 2, cycle + 2, 0);
        wait_response(next, 1, 200);
        expect_first(next, STATUS_COMMIT, "successor of a behind header with head");
      end

      // with a request in flight it is an error
      hold_acks[3] = 1'b1;
      make_request(src, addr, 1, rid);
      send(rid, 0);
      wait_issue(rid, 100);
      send_copy(src, addr, sb.r[rid].seq, 1, 1, "copy with head of the request in flight");
      send_copy(src, addr, sb.r[rid].seq - 8'd6, 1, 2, "behind header with head, one in flight");
      hold_acks[3] = 1'b0;
      chan_release(3);
      drain(400, "behind with head in flight");

      // and with a header parked
      expected = sb.next_seq_of(flow_key(src, addr));
      reserve_ahead(src, addr, 0, 2, rid);
      send(rid, 1);
      step(20);
      expect_held(3, 1, "header 2 ahead");
      send_copy(src, addr, expected - 8'd1, 1, 2, "behind header with head, one parked");
      send_copy(src, addr, expected + 8'd200, 1, 0, "behind header with head, one parked");
      for (int i = 0; i < 2; i++) begin
        make_request(src, addr, 1'(i), rid);
        send(rid, 3 - i);
      end
      drain(400, "behind with head parked");
    end
    audit("window");
  endtask

  // stray_ack: acknowledgements of channel tags whose requests have not left on the channel

  // Hold 31 requests of a slice at its controller, so that the slice has exactly one channel tag left.
  task automatic leave_one_tag(input int slice, output int tag);
    int rid [31];
    logic [31:0] used;
    hold_acks[slice] = 1'b1;
    for (int i = 0; i < 31; i++) begin
      logic [6:0] src;
      src = new_src();
      send_new(src, flow_addr(src, slice, new_bucket(slice)), 1'(i % 2), i % 4, rid[i]);
      if (i % 4 == 3)
        step(1);
    end
    used = '0;
    for (int i = 0; i < 31; i++) begin
      wait_issue(rid[i], 400);
      if (sb.r[rid[i]].ctag >= 0)
        used[sb.r[rid[i]].ctag] = 1'b1;
    end
    tag = -1;
    for (int t = 0; t < 32; t++)
      if (!used[t])
        tag = t;
    if ($countones(used) != 31)
      fail($sformatf("stray_ack: channel %0d shows %0d different tags for 31 requests", slice, $countones(used)));
    $display("stray_ack: channel %0d holds 31 requests, channel tag %0d is free", slice, tag);
  endtask

  // The next request of the slice gets its one free tag, which the controller acknowledges offset cycles
  // after the header is on the plane, before the request can leave on the channel.
  task automatic ack_before_request(input int slice, input int tag, input int offset, input string what);
    logic [6:0] src;
    int rid;
    int t;
    src = new_src();
    make_request(src, flow_addr(src, slice, new_bucket(slice)), 1'(offset % 2), rid);
    t = cycle + 4;
    send_at(rid, offset % 4, t, t, t + 1, -1);
    chan_stray(slice, tag, t + offset);
    wait_issue(rid, 100);
    if (sb.r[rid].ctag != tag)
      fail($sformatf("bench: %s: %s took channel tag %0d, not the free tag %0d", what, sb.describe(rid),
                     sb.r[rid].ctag, tag));
    if (sb.r[rid].iss_cycle <= t + offset)
      fail($sformatf("bench: %s: request on channel %0d in cycle %0d, not after the acknowledgement in cycle %0d",
                     what, slice, sb.r[rid].iss_cycle, t + offset));
    step(20);
    if (sb.r[rid].responses != 0)
      fail($sformatf("%s: %s got %s before the acknowledgement of its request", what, sb.describe(rid),
                     status_name(2'(sb.r[rid].first_status))));
    $display("%s: header in cycle %0d, tag %0d acknowledged in cycle %0d, request on channel %0d in cycle %0d",
             what, t, tag, t + offset, slice, sb.r[rid].iss_cycle);
    void'(chan_ack(slice, rid, cycle + 2));
    wait_response(rid, 1, 100);
    expect_first(rid, STATUS_COMMIT, what);
  endtask

  task automatic expect_dropped(input int slice, input logic [31:0] baseline, input int count, input string what);
    logic [31:0] value;
    read_counter(slice, CNT_DROPPED_ACKS, value);
    $display("%s: slice %0d DROPPED_ACKS rose by %0d", what, slice, value - baseline);
    if (value - baseline != 32'(count))
      fail($sformatf("%s: slice %0d DROPPED_ACKS rose by %0d for %0d acknowledgements without a request outstanding",
                     what, slice, value - baseline, count));
  endtask

  // Every channel tag of every channel waits in the channel port while a stray acknowledgement of it
  // arrives. The controller returns a credit only on command, and each step keeps the requests of the
  // steps before it at the controller, so the 32 steps of a channel take its 32 tags.
  task automatic stray_ack_all_tags();
    string what;
    logic [6:0] src;
    logic [31:0] value;
    logic [31:0] used [4];
    logic [31:0] baseline [4];
    int rid [4];
    int strays [4];
    int t;

    what = "stray_ack: every tag";
    $display("%s: every channel tag acknowledged while its request waits for a credit, on every channel", what);
    for (int c = 0; c < 4; c++) begin
      chan_depth[c] = 0;
      chan_refund(c, 0);
      hold_acks[c] = 1'b1;
    end
    start_block();

    // set and clear every outstanding bit once
    for (int c = 0; c < 4; c++)
      chan_grant(c, 32);
    for (int i = 0; i < 32; i++) begin
      for (int c = 0; c < 4; c++) begin
        src = new_src();
        send_new(src, flow_addr(src, c, new_bucket(c)), 1'(i % 2), (c + i) % 4, scratch_rid);
      end
      step(1);
    end
    t = cycle + 400;
    while (chan_outstanding(0) + chan_outstanding(1) + chan_outstanding(2) + chan_outstanding(3) < 128 && cycle < t)
      step(1);
    for (int c = 0; c < 4; c++) begin
      if (chan_outstanding(c) != 32)
        fail($sformatf("%s: channel %0d holds %0d requests, expected 32", what, c, chan_outstanding(c)));
      hold_acks[c] = 1'b0;
      chan_release(c);
    end
    drain(2000, $sformatf("%s, every tag once", what));
    $display("%s: every tag of every channel used and acknowledged once", what);

    for (int c = 0; c < 4; c++) begin
      hold_acks[c] = 1'b1;
      used[c] = '0;
      strays[c] = 0;
      read_counter(c, CNT_DROPPED_ACKS, baseline[c]);
    end
    for (int k = 0; k < 32; k++) begin
      for (int c = 0; c < 4; c++) begin
        src = new_src();
        make_request(src, flow_addr(src, c, new_bucket(c)), 1'(k % 2), rid[c]);
      end
      t = cycle + 4;
      for (int c = 0; c < 4; c++)
        send_at(rid[c], (c + k) % 4, t, t, t + 1, -1);
      while (cycle < t + 12)
        step(1);

      // the slice has issued the request, which waits in the channel port
      for (int c = 0; c < 4; c++) begin
        read_counter(c, CNT_ISSUES, value);
        if (value != 32'(sb.issues[c] + 1) || sb.r[rid[c]].iss_cycle >= 0)
          fail($sformatf("%s: slice %0d ISSUES %0d with %0d requests on channel %0d, expected one waiting (step %0d)",
                         what, c, value, sb.issues[c], c, k));
      end

      // acknowledge every tag that is not at the controller, then give one credit
      t = cycle + 2;
      for (int c = 0; c < 4; c++) begin
        int count;
        count = 0;
        for (int tag = 0; tag < 32; tag++)
          if (!used[c][tag]) begin
            chan_stray(c, tag, t + count);
            count++;
          end
        strays[c] += count;
      end
      while (cycle < t + 32 - k + 8)
        step(1);
      for (int c = 0; c < 4; c++) begin
        if (sb.r[rid[c]].responses != 0)
          fail($sformatf("%s: %s got %s while its request waited for a credit", what, sb.describe(rid[c]),
                         status_name(2'(sb.r[rid[c]].first_status))));
        chan_grant(c, 1);
      end
      for (int c = 0; c < 4; c++) begin
        wait_issue(rid[c], 100);
        if (sb.r[rid[c]].ctag >= 0)
          used[c][sb.r[rid[c]].ctag] = 1'b1;
      end
      if (k % 8 == 7)
        $display("%s: step %0d, tags on channels 0 to 3 %0d %0d %0d %0d", what, k, sb.r[rid[0]].ctag,
                 sb.r[rid[1]].ctag, sb.r[rid[2]].ctag, sb.r[rid[3]].ctag);
    end

    // every tag waited once, and the requests commit only after their own acknowledgements
    for (int c = 0; c < 4; c++) begin
      if (used[c] != '1)
        fail($sformatf("%s: channel %0d used tags %08h, expected all 32", what, c, used[c]));
      expect_dropped(c, baseline[c], strays[c], $sformatf("%s, channel %0d", what, c));
      hold_acks[c] = 1'b0;
      chan_release(c);
    end
    drain(2000, what);
    for (int c = 0; c < 4; c++) begin
      chan_refund(c, 1);
      chan_depth[c] = 8;
      chan_grant(c, 8);
    end
  endtask

  task automatic test_stray_ack();
    logic [31:0] baseline;
    logic [6:0] src;
    logic [39:0] addr;
    int first;
    int second;
    int tag;
    int t;
    string what;

    // channel 1 gives no request credit until told to
    chan_depth[1] = 0;
    start_block();

    what = "stray_ack: channel 1 without credits";
    $display("%s: every channel tag acknowledged while sequence 97 waits for a credit", what);
    src = new_src();
    addr = flow_addr(src, 1, new_bucket(1));
    sb.set_next_seq(flow_key(src, addr), 8'd97);
    make_request(src, addr, 0, first);
    make_request(src, addr, 0, second);
    t = cycle + 4;
    send_at(first, 0, t, t, t, -1);
    send_at(second, 2, t + 20, t + 20, t + 20, -1);
    for (int i = 0; i < 32; i++)
      chan_stray(1, (1 + i) % 32, t + 41 + i);
    while (cycle < t + 90)
      step(1);
    if (sb.r[first].responses != 0)
      fail($sformatf("%s: sequence 97 got %s before its request left on channel 1", what,
                     status_name(2'(sb.r[first].first_status))));
    if (sb.r[first].iss_cycle >= 0 || sb.r[second].iss_cycle >= 0)
      fail($sformatf("%s: a request left on channel 1 without a credit", what));
    expect_held(1, 1, $sformatf("%s, sequence 98 behind sequence 97", what));
    expect_dropped(1, 32'd0, 32, what);

    // credits from cycle 120
    while (cycle < t + 120)
      step(1);
    chan_grant(1, 8);
    wait_response(first, 1, 400);
    wait_response(second, 1, 400);
    expect_first(first, STATUS_COMMIT, $sformatf("%s, sequence 97", what));
    expect_first(second, STATUS_COMMIT, $sformatf("%s, sequence 98", what));
    $display("%s: sequence 97 on channel 1 in cycle %0d with tag %0d, answered in cycle %0d", what,
             sb.r[first].iss_cycle - t, sb.r[first].ctag, sb.r[first].rsp_cycle - t);
    $display("%s: sequence 98 on channel 1 in cycle %0d with tag %0d", what, sb.r[second].iss_cycle - t,
             sb.r[second].ctag);
    if (sb.r[first].ack_cycle < 0)
      fail($sformatf("%s: sequence 97 not acknowledged when sequence 98 was answered", what));
    else if (sb.r[second].iss_cycle <= sb.r[first].ack_cycle)
      fail($sformatf("%s: sequence 98 on channel 1 in cycle %0d, before sequence 97 was acknowledged in cycle %0d",
                     what, sb.r[second].iss_cycle - t, sb.r[first].ack_cycle - t));
    else
      $display("%s: sequence 97 acknowledged in cycle %0d, sequence 98 issued after it", what,
               sb.r[first].ack_cycle - t);
    drain(1000, what);

    $display("stray_ack: channel 2 with credits, the free tag acknowledged 1 to %0d cycles after the header (offset)",
             LATENCY_LIMIT - 1);
    read_counter(2, CNT_DROPPED_ACKS, baseline);
    leave_one_tag(2, tag);
    for (int offset = 1; offset <= LATENCY_LIMIT - 1; offset++)
      ack_before_request(2, tag, offset, $sformatf("stray_ack: channel 2, offset %0d", offset));
    expect_dropped(2, baseline, LATENCY_LIMIT - 1, "stray_ack: channel 2");
    hold_acks[2] = 1'b0;
    chan_release(2);
    drain(2000, "stray_ack channel 2");

    $display("stray_ack: after a reset, an old tag acknowledged 1 to %0d cycles after the header of its new request",
             LATENCY_LIMIT - 1);
    chan_depth[1] = 8;
    hold_acks[3] = 1'b1;
    for (int i = 0; i < 32; i++) begin
      src = new_src();
      send_new(src, flow_addr(src, 3, new_bucket(3)), 1'(i % 2), i % 4, scratch_rid);
      if (i % 4 == 3)
        step(1);
    end
    step(60);
    if (chan_outstanding(3) != 32)
      fail($sformatf("stray_ack: channel 3 holds %0d requests before the reset, expected 32", chan_outstanding(3)));
    reset_block(RESET_CYCLES);
    wait_ready();
    leave_one_tag(3, tag);
    for (int offset = 1; offset <= LATENCY_LIMIT - 1; offset++)
      ack_before_request(3, tag, offset, $sformatf("stray_ack: after a reset, offset %0d", offset));
    expect_dropped(3, 32'd0, LATENCY_LIMIT - 1, "stray_ack: after a reset");
    hold_acks[3] = 1'b0;
    chan_release(3);
    drain(2000, "stray_ack after a reset");

    stray_ack_all_tags();
    audit("stray_ack");
  endtask

  // hold_free: a park decided in the cycle after a release or a timeout has freed an entry or a count

  localparam int HOLD_EPOCH = 255;

  // first requests that their sources hold back, so that the headers behind them park
  int withheld [$];

  task automatic park_behind(input int slice, input int plane, input bit write, input int at, output int rid);
    logic [6:0] src;
    logic [39:0] addr;
    int first;
    src = new_src();
    addr = flow_addr(src, slice, new_bucket(slice));
    make_request(src, addr, 0, first);
    withheld.push_back(first);
    make_request(src, addr, write, rid);
    send_at(rid, plane, at, at, at + 1, -1);
  endtask

  task automatic wait_planes(input int limit);
    int stop;
    stop = cycle + limit;
    while (plane_pending(0) + plane_pending(1) + plane_pending(2) + plane_pending(3) > 0 && cycle < stop)
      step(1);
    if (cycle >= stop)
      fail("bench: plane senders still busy");
  endtask

  // park count headers of new flows, on planes 0 to 2 or all on one plane
  task automatic park_group(input int slice, input int count, input int plane, input bit writes);
    for (int i = 0; i < count; i++) begin
      park_behind(slice, plane < 0 ? i % 3 : plane, writes || i % 2 == 1, cycle + LEAD, scratch_rid);
      if (plane >= 0 || i % 3 == 2)
        step(1);
    end
    wait_planes(1000);
    step(20);
  endtask

  // send the held-back requests and let every flow drain
  task automatic release_withheld(input int slice, input string what);
    int rid;
    while (withheld.size() > 0) begin
      rid = withheld.pop_front();
      send(rid, pick(0, 3));
    end
    hold_acks[slice] = 1'b0;
    chan_release(slice);
    auto_resend = 1;
    drain(8000, what);
  endtask

  // parked, or the status of the response after the first answers ones
  function automatic string outcome(input int rid, input int answers);
    if (sb.r[rid].responses == answers)
      return "parked";
    return status_name(2'(sb.r[rid].last_status));
  endfunction

  // A request is at the channel and its successor is parked, with the hold buffer full (limit 0) or 60
  // writes of plane 1 parked (limit 1). The request is acknowledged offset cycles before a header of a
  // new flow is on the pins, and that header must park. With staged set, the successor comes on the pins
  // in the cycle before the acknowledgement and takes the last hold entry, so the commit in stage A a
  // cycle behind it releases it from stage C while no other entry is free.
  task automatic park_after_release(input int slice, input int limit, input int offset, input bit staged);
    string what;
    logic [6:0] src;
    logic [39:0] addr;
    int busy;
    int next;
    int control;
    int late;
    int t;
    string held;
    string freed;
    if (limit == 0) begin
      held = staged ? "hold buffer filled by the successor" : "hold buffer";
      freed = "a hold entry";
    end else begin
      held = "parked writes of plane 1";
      freed = "a parked write of plane 1";
    end
    what = $sformatf("hold_free: %s of slice %0d, offset %0d", held, slice, offset);
    auto_resend = 0;
    hold_acks[slice] = 1'b1;
    src = new_src();
    addr = flow_addr(src, slice, new_bucket(slice));
    make_request(src, addr, 0, busy);
    make_request(src, addr, limit == 1, next);
    send(busy, 0);
    wait_issue(busy, 100);
    if (!staged)
      send(next, 1);
    if (limit == 0) begin
      park_group(slice, 63, -1, 0);
      expect_held(slice, staged ? 63 : 64, what);
    end else begin
      park_group(slice, PARK_LIMIT - 1, 1, 1);
      expect_held(slice, PARK_LIMIT, what);
    end

    // with nothing freed, the next header is refused
    if (!staged) begin
      park_behind(slice, limit == 0 ? 3 : 1, limit == 1, cycle + LEAD, control);
      wait_response(control, 1, 100);
      expect_first(control, STATUS_RETRY, $sformatf("%s, header before the release", what));
    end

    // the commit releases the successor, and the header follows it
    t = cycle + 8;
    if (!chan_ack(slice, busy, t))
      fail($sformatf("bench: %s: the controller does not hold %s", what, sb.describe(busy)));
    if (staged)
      send_at(next, 1, t - 1, t - 1, t, -1);
    park_behind(slice, limit == 0 ? 3 : 1, limit == 1, t + offset, late);
    wait_issue(next, 100);
    step(30);
    if (sb.r[busy].ack_cycle != t || sb.r[late].arr_cycle != t + offset)
      fail($sformatf("bench: %s: acknowledgement in cycle %0d and header in cycle %0d, planned %0d and %0d", what,
                     sb.r[busy].ack_cycle, sb.r[late].arr_cycle, t, t + offset));
    if (staged && sb.r[next].arr_cycle != t - 1)
      fail($sformatf("bench: %s: successor in cycle %0d, planned %0d", what, sb.r[next].arr_cycle, t - 1));
    $display("%s: acknowledgement in cycle %0d, successor on channel %0d in cycle %0d, header %s", what, t, slice,
             sb.r[next].iss_cycle, outcome(late, 0));
    if (sb.r[late].responses != 0)
      fail($sformatf("%s: %s got %s, though the release freed %s", what, sb.describe(late), outcome(late, 0), freed));
    expect_held(slice, limit == 0 ? 64 : PARK_LIMIT, what);

    // the header took the last entry
    if (staged) begin
      park_behind(slice, 3, 0, cycle + LEAD, control);
      wait_response(control, 1, 100);
      expect_first(control, STATUS_RETRY, $sformatf("%s, header after the release", what));
    end
    release_withheld(slice, what);
  endtask

  // A lone parked header times out at the second epoch tick after it parks, so its retry gives the phase
  // of the ticks.
  task automatic find_tick(input int slice, output int retry_at);
    int probe;
    park_behind(slice, 0, 0, cycle + LEAD, probe);
    wait_response(probe, 1, 3 * (HOLD_EPOCH + 1));
    expect_first(probe, STATUS_RETRY, "hold_free: lone parked header");
    retry_at = sb.r[probe].rsp_cycle;
  endtask

  // The oldest parked header times out alone, with the hold buffer full (limit 0), its flow at 63 parked
  // headers (limit 1) or 60 writes of plane 1 parked (limit 2). A header that the limit refused before
  // must park when its stage A comes delta cycles after the timeout's.
  task automatic park_after_timeout(input int slice, input int limit, input int delta);
    string what;
    logic [6:0] src;
    logic [39:0] addr;
    int ahead [65];
    int probe_retry;
    int oldest;
    int control;
    int late;
    int gap;
    int evict_at;
    int planned;
    int plane;
    int count;
    int answers;
    string held;
    string freed;
    if (limit == 0) begin
      held = "hold buffer";
      freed = "a hold entry";
    end else if (limit == 1) begin
      held = "parked headers of one flow";
      freed = "a parked header of its flow";
    end else begin
      held = "parked writes of plane 1";
      freed = "a parked write of plane 1";
    end
    what = $sformatf("hold_free: %s of slice %0d, offset %0d", held, slice, delta);
    plane = limit == 0 ? 3 : 1;
    count = limit == 0 ? 64 : limit == 1 ? 63 : PARK_LIMIT;
    auto_resend = 0;
    find_tick(slice, probe_retry);

    // the oldest header parks in the epoch after that tick, the others in the next one
    if (limit == 1) begin
      src = new_src();
      addr = flow_addr(src, slice, new_bucket(slice));
      for (int i = 1; i <= 64; i++)
        reserve_ahead(src, addr, 1'(i % 2), i, ahead[i]);
      oldest = ahead[1];
      send(oldest, 1);
    end else begin
      park_behind(slice, 1, limit == 2, cycle + LEAD, oldest);
    end
    while (cycle < probe_retry + HOLD_EPOCH + 4)
      step(1);
    if (limit == 0) begin
      park_group(slice, count - 1, -1, 0);
    end else if (limit == 1) begin
      for (int i = 2; i < 64; i++) begin
        send(ahead[i], i % 3);
        if (i % 3 == 2)
          step(1);
      end
      wait_planes(1000);
      step(20);
    end else begin
      park_group(slice, count - 1, 1, 1);
    end
    expect_held(slice, count, what);

    // with nothing freed, the next header is refused
    if (limit == 1) begin
      control = ahead[64];
      send(control, plane);
    end else begin
      park_behind(slice, plane, limit == 2, cycle + LEAD, control);
    end
    wait_response(control, 1, 100);
    expect_first(control, STATUS_RETRY, $sformatf("%s, header before the timeout", what));

    // A response reaches the plane gap cycles after its op leaves stage A, and a header is in stage A three
    // cycles after it is on the pins. The oldest header's retry comes two epochs after the probe's.
    gap = sb.r[control].rsp_cycle - sb.r[control].arr_cycle - 3;
    evict_at = probe_retry + 2 * (HOLD_EPOCH + 1) - gap;
    planned = evict_at + delta - 3;
    if (planned <= cycle + 2)
      fail($sformatf("bench: %s: the header is planned for cycle %0d, which has passed", what, planned));
    if (limit == 1) begin
      late = control;
      send_at(late, plane, planned, planned, planned + 1, -1);
    end else begin
      park_behind(slice, plane, limit == 2, planned, late);
    end
    answers = sb.r[late].responses;
    wait_response(oldest, 1, 2 * (HOLD_EPOCH + 1));
    expect_first(oldest, STATUS_RETRY, $sformatf("%s, oldest header", what));
    step(30);
    evict_at = sb.r[oldest].rsp_cycle - gap;
    if (sb.r[late].arr_cycle + 3 - evict_at != delta)
      fail($sformatf("bench: %s: timeout in stage A in cycle %0d and header on the pins in cycle %0d, planned %0d apart",
                     what, evict_at, sb.r[late].arr_cycle, delta + 3));
    $display("%s: timeout in stage A in cycle %0d, header on the pins in cycle %0d, header %s", what, evict_at,
             sb.r[late].arr_cycle, outcome(late, answers));
    if (sb.r[late].responses != answers)
      fail($sformatf("%s: %s got %s, though the timeout freed %s", what, sb.describe(late), outcome(late, answers),
                     freed));
    expect_held(slice, count, what);

    // lend the oldest header's tag to the first sequence of the flow, which starts the flow again
    if (limit == 1) begin
      int start;
      sb.lend_tag(oldest);
      make_request(src, addr, 0, start);
      if (start != oldest)
        fail("bench: the first sequence did not get the lent tag");
      send(start, 0);
      wait_response(start, 1, 200);
      expect_first(start, STATUS_COMMIT, $sformatf("%s, first sequence of the flow", what));
      sb.reclaim_tag(oldest);
    end
    release_withheld(slice, what);
  endtask

  task automatic hold_free_stage_c();
    $display("%s %s", "hold_free: the successor takes the last hold entry a cycle ahead of its commit,",
             "a header of a new flow 0 to 2 cycles after the acknowledgement (offset)");
    for (int offset = 0; offset < 3; offset++)
      park_after_release((offset + 3) % 4, 0, offset, 1);
  endtask

  task automatic hold_free_start();
    set_epoch_and_start(65535);
    for (int c = 0; c < 4; c++) begin
      ack_min[c] = 2;
      ack_max[c] = 6;
    end
    resend_delay = 10;
  endtask

  task automatic test_hold_free();
    hold_free_start();

    $display("hold_free: hold buffer full, a header of a new flow 0 to 2 cycles after the acknowledgement (offset)");
    for (int offset = 0; offset < 3; offset++)
      park_after_release((offset + 1) % 4, 0, offset, 0);

    hold_free_stage_c();

    $display("hold_free: %0d parked writes of one plane, a write 0 to 2 cycles after the acknowledgement (offset)",
             PARK_LIMIT);
    for (int offset = 0; offset < 3; offset++)
      park_after_release((offset + 2) % 4, 1, offset, 0);

    $display("hold_free: epoch of %0d cycles, a header in stage A 0 or 1 cycles after a lone timeout (offset)",
             HOLD_EPOCH + 1);
    set_epoch(HOLD_EPOCH);
    for (int limit = 0; limit < 3; limit++)
      for (int delta = 0; delta < 2; delta++)
        park_after_timeout((limit + delta) % 4, limit, delta);
    set_epoch(65535);
    audit("hold_free");
  endtask

  initial begin
    logic [63:0] seed64;
    string slices_name;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed_value));
    void'($value$plusargs("watchdog=%d", watchdog));
    if ($value$plusargs("slices=%s", slices_name)) begin
      if (slices_name == "in_turn")
        slices_in_turn = 1;
      else if (slices_name != "random")
        fail($sformatf("unknown slice order %s", slices_name));
    end
    seed64 = 64'h6a09_e667_f3bc_c908 ^ (64'(seed_value) * 64'h9e37_79b9_7f4a_7c15);
    random_state = seed64 == 0 ? 64'h1 : seed64;
    sb.seed(seed_value);
    g_chan[0].u_chan.seed(seed_value);
    g_chan[1].u_chan.seed(seed_value + 1);
    g_chan[2].u_chan.seed(seed_value + 2);
    g_chan[3].u_chan.seed(seed_value + 3);
    src_next = pick(0, 127);
    $display("%s: seed %0d, clock period %0.3f ns, slices %s", test_name, seed_value, period_ns,
             slices_in_turn ? "in turn" : "at random");
    case (test_name)
      "workload": test_workload();
      "latency":  test_latency();
      "reorder":  test_reorder();
      "head":     test_head();
      "full":     test_full();
      "wrap":     test_wrap();
      "credits":  test_credits();
      "regs":     test_regs();
      "reset":    test_reset();
      "timeout":  test_timeout();
      "window":   test_window();
      "stray_ack": test_stray_ack();
      "hold_free": test_hold_free();
      "stray_ack_all_tags": begin
        stray_ack_all_tags();
        audit("stray_ack");
      end
      "hold_free_stage_c": begin
        hold_free_start();
        hold_free_stage_c();
        audit("hold_free");
      end
      "stray_ack_hold_free": begin
        test_stray_ack();
        test_hold_free();
      end
      default:    fail($sformatf("unknown test %s", test_name));
    endcase
    drain(20000, "end of run");
    if (!finished)
      finish_run();
  end

endmodule
