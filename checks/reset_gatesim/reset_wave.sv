// Reset waveform probe

`timescale 1ns/1ps

module reset_wave;

  int          cycle;
  logic        scramble;
  logic        rst_n;
  logic        scan_en;
  logic        test_mode;
  logic        sync0;
  logic        sync1;
  logic        sync0_scan_in;
  logic [3:0]  stage_ingress;
  logic [3:0]  stage_slice;
  logic        stage_control;
  logic [3:0]  slice_rst_n;
  logic [3:0]  slice_clearing;
  logic [3:0]  slice0_arr_credit;
  logic        first_credit0;
  logic [3:0]  slice_cleared;
  logic        ready;
  logic [3:0]  hdr_credit;
  logic [3:0]  dat_credit;
  logic        hreadyout;
  int          wave = 0;

  // Sample every signal at the falling edge, where the values of the cycle have settled, so that
  // both builds are compared at the same point and the waveform shows one value per cycle.
  always @(negedge wagga_sb_tb.clk) begin
    cycle      = wagga_sb_tb.cycle;
    scramble   = wagga_sb_tb.scramble;
    rst_n      = wagga_sb_tb.dut.rst_n;
    scan_en    = wagga_sb_tb.dut.scan_en;
    test_mode  = wagga_sb_tb.dut.test_mode;
    hdr_credit = wagga_sb_tb.pl_hdr_credit;
    dat_credit = wagga_sb_tb.pl_dat_credit;
    hreadyout  = wagga_sb_tb.ahb_hreadyout;
`ifdef NETLIST
    // The flattened netlist keeps the value of each flop's D pin in a variable named after the
    // cell, so these names come from the netlist's comment on each reset flop.
    sync0              = wagga_sb_tb.dut._s56419_0;
    sync1              = wagga_sb_tb.dut._s56420_0;
    sync0_scan_in      = wagga_sb_tb.dut.n_so12913;
    stage_ingress      = {wagga_sb_tb.dut._s55874_0, wagga_sb_tb.dut._s55870_0,
                          wagga_sb_tb.dut._s55866_0, wagga_sb_tb.dut._s55862_0};
    stage_slice        = {wagga_sb_tb.dut._s55876_0, wagga_sb_tb.dut._s55872_0,
                          wagga_sb_tb.dut._s55868_0, wagga_sb_tb.dut._s55864_0};
    stage_control      = wagga_sb_tb.dut._s56272_0;
    first_credit0      = wagga_sb_tb.dut._s36703_0;
    slice_cleared      = {wagga_sb_tb.dut._s56263_0, wagga_sb_tb.dut._s56262_0,
                          wagga_sb_tb.dut._s56261_0, wagga_sb_tb.dut._s56260_0};
    ready              = wagga_sb_tb.dut._s55847_0;
    slice_rst_n        = {wagga_sb_tb.dut.u_u_slice3.rst_n, wagga_sb_tb.dut.u_u_slice2.rst_n,
                          wagga_sb_tb.dut.u_u_slice1.rst_n, wagga_sb_tb.dut.u_u_slice0.rst_n};
    slice_clearing     = {wagga_sb_tb.dut.u_u_slice3.clearing, wagga_sb_tb.dut.u_u_slice2.clearing,
                          wagga_sb_tb.dut.u_u_slice1.clearing, wagga_sb_tb.dut.u_u_slice0.clearing};
    slice0_arr_credit  = wagga_sb_tb.dut.u_u_slice0.arr_credit;
`else
    sync0              = wagga_sb_tb.dut.u_reset_sync.sync[0];
    sync1              = wagga_sb_tb.dut.u_reset_sync.sync[1];
    sync0_scan_in      = 1'b0;
    stage_ingress      = wagga_sb_tb.dut.ingress_reset_n;
    stage_slice        = wagga_sb_tb.dut.slice_reset_n;
    stage_control      = wagga_sb_tb.dut.control_reset_n;
    first_credit0      = wagga_sb_tb.dut.first_credit[0];
    slice_cleared      = wagga_sb_tb.dut.slice_cleared;
    ready              = wagga_sb_tb.dut.ready;
    slice_rst_n        = {wagga_sb_tb.dut.u_slice3.rst_n, wagga_sb_tb.dut.u_slice2.rst_n,
                          wagga_sb_tb.dut.u_slice1.rst_n, wagga_sb_tb.dut.u_slice0.rst_n};
    slice_clearing     = {wagga_sb_tb.dut.u_slice3.clearing, wagga_sb_tb.dut.u_slice2.clearing,
                          wagga_sb_tb.dut.u_slice1.clearing, wagga_sb_tb.dut.u_slice0.clearing};
    slice0_arr_credit  = wagga_sb_tb.dut.u_slice0.arr_credit;
`endif
    if (cycle >= 36 && cycle <= 56)
      $display("WAVE %0d scr %b rst_n %b se %b tm %b sync %b%b si %b stage ing %b sl %b ctl %b slice_rst %b clearing %b fc0 %b cleared %b ready %b hdr %b dat %b hro %b",
               cycle, scramble, rst_n, scan_en, test_mode, sync0, sync1, sync0_scan_in, stage_ingress,
               stage_slice, stage_control, slice_rst_n, slice_clearing, first_credit0, slice_cleared,
               ready, hdr_credit, dat_credit, hreadyout);

    // add one time step a cycle, up to the end of the first reset's table clear
    if (wave != 0 && cycle <= 400) begin
      $fdisplay(wave, "#%0d", longint'($realtime * 1000.0));
      $fdisplay(wave, "b%b a", cycle);
      $fdisplay(wave, "%bb\n%bc\n%bd\n%be\n%bf\n%bg\n%bh", scramble, rst_n, scan_en, test_mode, sync0, sync1,
                sync0_scan_in);
      $fdisplay(wave, "b%b i\nb%b j\n%bk\nb%b l\nb%b m\nb%b n\n%bo\nb%b p\n%bq\nb%b r\nb%b s\n%bt",
                stage_ingress, stage_slice, stage_control, slice_rst_n, slice_clearing, slice0_arr_credit,
                first_credit0, slice_cleared, ready, hdr_credit, dat_credit, hreadyout);
      $fflush(wave);
    end
  end

  // Write the waveform by hand, one value a cycle, because the simulators disagree on how to
  // restrict $dumpvars to one scope.
  initial begin
    string file;
    if (!$value$plusargs("wave=%s", file))
      file = "reset_wave.vcd";
    wave = $fopen(file, "w");
    $fdisplay(wave, "$timescale 1ps $end");
    $fdisplay(wave, "$scope module reset_wave $end");
    $fdisplay(wave, "$var wire 32 a cycle $end");
    $fdisplay(wave, "$var wire 1 b scramble $end");
    $fdisplay(wave, "$var wire 1 c rst_n $end");
    $fdisplay(wave, "$var wire 1 d scan_en $end");
    $fdisplay(wave, "$var wire 1 e test_mode $end");
    $fdisplay(wave, "$var wire 1 f sync0 $end");
    $fdisplay(wave, "$var wire 1 g sync1 $end");
    $fdisplay(wave, "$var wire 1 h sync0_scan_in $end");
    $fdisplay(wave, "$var wire 4 i stage_ingress $end");
    $fdisplay(wave, "$var wire 4 j stage_slice $end");
    $fdisplay(wave, "$var wire 1 k stage_control $end");
    $fdisplay(wave, "$var wire 4 l slice_rst_n $end");
    $fdisplay(wave, "$var wire 4 m slice_clearing $end");
    $fdisplay(wave, "$var wire 4 n slice0_arr_credit $end");
    $fdisplay(wave, "$var wire 1 o first_credit0 $end");
    $fdisplay(wave, "$var wire 4 p slice_cleared $end");
    $fdisplay(wave, "$var wire 1 q ready $end");
    $fdisplay(wave, "$var wire 4 r hdr_credit $end");
    $fdisplay(wave, "$var wire 4 s dat_credit $end");
    $fdisplay(wave, "$var wire 1 t hreadyout $end");
    $fdisplay(wave, "$upscope $end");
    $fdisplay(wave, "$enddefinitions $end");
  end

endmodule

bind wagga_sb_tb reset_wave u_reset_wave ();
