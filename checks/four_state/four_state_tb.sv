// Four-state reset testbench

`timescale 1ns/1ps

module four_state_tb;

  localparam int RESET_CYCLES = 6;
  localparam int RESET_ACTS = 4;
  localparam int IDLE_CYCLES = 400;
  localparam int CONTROLS = 23;

  logic clk = 1'b0;
  logic rst_n = 1'b1;

  logic [3:0]         plane_hdr_credit;
  logic [3:0]         plane_dat_credit;
  logic [3:0]         plane_rsp_valid;
  logic [3:0][14:0]   plane_rsp;
  logic [3:0]         chan_req_valid;
  logic [3:0][91:0]   chan_req;
  logic [3:0]         chan_dat_valid;
  logic [3:0][127:0]  chan_dat;
  logic               hreadyout;
  logic               hresp;
  logic [31:0]        hrdata;
  logic [19:0]        scan_out;

  wagga_sb u_dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .pl0_hdr_valid  (1'b0),
    .pl0_hdr        (96'd0),
    .pl0_hdr_credit (plane_hdr_credit[0]),
    .pl0_dat_valid  (1'b0),
    .pl0_dat        (128'd0),
    .pl0_dat_credit (plane_dat_credit[0]),
    .pl0_rsp_valid  (plane_rsp_valid[0]),
    .pl0_rsp        (plane_rsp[0]),
    .pl1_hdr_valid  (1'b0),
    .pl1_hdr        (96'd0),
    .pl1_hdr_credit (plane_hdr_credit[1]),
    .pl1_dat_valid  (1'b0),
    .pl1_dat        (128'd0),
    .pl1_dat_credit (plane_dat_credit[1]),
    .pl1_rsp_valid  (plane_rsp_valid[1]),
    .pl1_rsp        (plane_rsp[1]),
    .pl2_hdr_valid  (1'b0),
    .pl2_hdr        (96'd0),
    .pl2_hdr_credit (plane_hdr_credit[2]),
    .pl2_dat_valid  (1'b0),
    .pl2_dat        (128'd0),
    .pl2_dat_credit (plane_dat_credit[2]),
    .pl2_rsp_valid  (plane_rsp_valid[2]),
    .pl2_rsp        (plane_rsp[2]),
    .pl3_hdr_valid  (1'b0),
    .pl3_hdr        (96'd0),
    .pl3_hdr_credit (plane_hdr_credit[3]),
    .pl3_dat_valid  (1'b0),
    .pl3_dat        (128'd0),
    .pl3_dat_credit (plane_dat_credit[3]),
    .pl3_rsp_valid  (plane_rsp_valid[3]),
    .pl3_rsp        (plane_rsp[3]),
    .ch0_req_valid  (chan_req_valid[0]),
    .ch0_req        (chan_req[0]),
    .ch0_req_credit (1'b0),
    .ch0_dat_valid  (chan_dat_valid[0]),
    .ch0_dat        (chan_dat[0]),
    .ch0_ack_valid  (1'b0),
    .ch0_ack_tag    (5'd0),
    .ch1_req_valid  (chan_req_valid[1]),
    .ch1_req        (chan_req[1]),
    .ch1_req_credit (1'b0),
    .ch1_dat_valid  (chan_dat_valid[1]),
    .ch1_dat        (chan_dat[1]),
    .ch1_ack_valid  (1'b0),
    .ch1_ack_tag    (5'd0),
    .ch2_req_valid  (chan_req_valid[2]),
    .ch2_req        (chan_req[2]),
    .ch2_req_credit (1'b0),
    .ch2_dat_valid  (chan_dat_valid[2]),
    .ch2_dat        (chan_dat[2]),
    .ch2_ack_valid  (1'b0),
    .ch2_ack_tag    (5'd0),
    .ch3_req_valid  (chan_req_valid[3]),
    .ch3_req        (chan_req[3]),
    .ch3_req_credit (1'b0),
    .ch3_dat_valid  (chan_dat_valid[3]),
    .ch3_dat        (chan_dat[3]),
    .ch3_ack_valid  (1'b0),
    .ch3_ack_tag    (5'd0),
    .ahb_hsel       (1'b0),
    .ahb_haddr      (12'd0),
    .ahb_htrans     (2'd0),
    .ahb_hwrite     (1'b0),
    .ahb_hsize      (3'd2),
    .ahb_hwdata     (32'd0),
    .ahb_hready     (1'b1),
    .ahb_hreadyout  (hreadyout),
    .ahb_hresp      (hresp),
    .ahb_hrdata     (hrdata),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (20'd0),
    .scan_out       (scan_out)
  );

  // 900 MHz clock
  always #0.5555 clk = ~clk;

  // Control outputs, each with its name
  logic [19:0] control [CONTROLS];
  string name [CONTROLS];
  int bad_cycles [CONTROLS];
  int first_bad [CONTROLS];
  int high_cycles [CONTROLS];

  always_comb begin
    for (int n = 0; n < 4; n++) begin
      control[n]      = 20'(plane_hdr_credit[n]);
      control[4 + n]  = 20'(plane_dat_credit[n]);
      control[8 + n]  = 20'(plane_rsp_valid[n]);
      control[12 + n] = 20'(chan_req_valid[n]);
      control[16 + n] = 20'(chan_dat_valid[n]);
    end
    control[20] = 20'(hreadyout);
    control[21] = 20'(hresp);
    control[22] = scan_out;
  end

  function automatic bit unknown(logic [19:0] value);
    return $isunknown(value);
  endfunction

  initial begin
    int cycle;
    int failed;
    int data_unknown;
    int unknown_at_start;

    for (int n = 0; n < 4; n++) begin
      name[n]      = $sformatf("pl%0d_hdr_credit", n);
      name[4 + n]  = $sformatf("pl%0d_dat_credit", n);
      name[8 + n]  = $sformatf("pl%0d_rsp_valid", n);
      name[12 + n] = $sformatf("ch%0d_req_valid", n);
      name[16 + n] = $sformatf("ch%0d_dat_valid", n);
    end
    name[20] = "ahb_hreadyout";
    name[21] = "ahb_hresp";
    name[22] = "scan_out[19:0]";
    for (int k = 0; k < CONTROLS; k++) begin
      bad_cycles[k] = 0;
      first_bad[k] = -1;
      high_cycles[k] = 0;
    end

    // Run two cycles from the unknown start, then hold rst_n low for the minimum length
    repeat (2) @(negedge clk);
    unknown_at_start = 0;
    for (int k = 0; k < CONTROLS; k++) unknown_at_start += unknown(control[k]);
    $display("four-state: %0d of %0d control outputs unknown before reset", unknown_at_start, CONTROLS);
    rst_n = 1'b0;
    $display("four-state: rst_n low for %0d cycles", RESET_CYCLES);

    // Cycle 0 is the first with rst_n low. Each cycle is sampled in its second half.
    for (cycle = 1; cycle <= RESET_CYCLES + IDLE_CYCLES; cycle++) begin
      @(negedge clk);
      if (cycle == RESET_CYCLES) begin
        rst_n = 1'b1;
        $display("four-state: rst_n released in cycle %0d, %0d idle cycles follow", cycle, IDLE_CYCLES);
      end

      // Outputs take their reset values once the reset has passed the synchronizer and the
      // distribution register, in the fourth cycle after rst_n falls.
      if (cycle < RESET_ACTS) continue;
      for (int k = 0; k < CONTROLS; k++) begin
        if (unknown(control[k])) begin
          if (first_bad[k] < 0) begin
            first_bad[k] = cycle;
            $display("four-state: %s is %b in cycle %0d", name[k], control[k], cycle);
          end
          bad_cycles[k]++;
        end else if (control[k] != 0) begin
          high_cycles[k]++;
        end
      end
      if (cycle % 100 == 0) $display("four-state: cycle %0d", cycle);
    end

    // Report each control output
    failed = 0;
    for (int k = 0; k < CONTROLS; k++) begin
      if (bad_cycles[k] == 0) begin
        $display("four-state: %-15s known in cycles %0d to %0d, high in %0d", name[k], RESET_ACTS,
                 RESET_CYCLES + IDLE_CYCLES, high_cycles[k]);
      end else begin
        failed++;
        $display("four-state: %-15s FAIL, unknown in %0d cycles from cycle %0d on", name[k], bad_cycles[k], first_bad[k]);
      end
    end

    // Data outputs may be unknown while their valid is low, so they are only counted.
    data_unknown = 0;
    for (int n = 0; n < 4; n++) begin
      data_unknown += $isunknown(plane_rsp[n]) + $isunknown(chan_req[n]) + $isunknown(chan_dat[n]);
    end
    data_unknown += $isunknown(hrdata);
    $display("four-state: note, %0d of 13 data outputs hold unknown bits at the end", data_unknown);

    if (failed != 0) begin
      $display("four-state: FAIL, %0d of %0d control outputs unknown after reset", failed, CONTROLS);
      $fatal(1);
    end
    $display("four-state: PASS, %0d control outputs known after reset", CONTROLS);
    $finish;
  end

endmodule
