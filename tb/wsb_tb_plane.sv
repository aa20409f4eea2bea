// Plane link sender

module wsb_tb_plane
  import wsb_tb_pkg::*;
#(
  parameter int PLANE = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  int           cycle,

  output logic         hdr_valid,
  output logic [95:0]  hdr,
  input  logic         hdr_credit,
  output logic         dat_valid,
  output logic [127:0] dat,
  input  logic         dat_credit,

  input  logic         hdr_stall,
  input  logic         dat_stall
);

  typedef struct {
    logic [95:0] value;
    int          not_before;
  } hdr_entry_t;

  typedef struct {
    logic [127:0] value;
    int           not_before;
  } beat_entry_t;

  hdr_entry_t  headers [$];
  beat_entry_t beats [$];

  int hdr_credits = 0;
  int dat_credits = 0;
  int errors = 0;

  // reset history, for the credit timing checks
  bit in_reset = 0;
  int reset_fall = -1;
  int reset_rise = -1;
  int first_hdr_credit = -1;
  int first_dat_credit = -1;
  int first_header = -1;

  initial begin
    hdr_valid = 1'b0;
    hdr = '0;
    dat_valid = 1'b0;
    dat = '0;
  end

  function automatic void fail(input string message);
    errors++;
    $display("ERROR cycle %0d plane %0d: %s", cycle, PLANE, message);
  endfunction

  // queue a header; it goes out no earlier than cycle not_before
  function automatic void push_header(input logic [95:0] value, input int not_before);
    hdr_entry_t entry;
    entry.value = value;
    entry.not_before = not_before;
    headers.push_back(entry);
  endfunction

  function automatic void push_beat(input logic [127:0] value, input int not_before);
    beat_entry_t entry;
    entry.value = value;
    entry.not_before = not_before;
    beats.push_back(entry);
  endfunction

  function automatic int pending_headers();
    return headers.size();
  endfunction

  function automatic int pending_beats();
    return beats.size();
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      if (!in_reset) begin
        in_reset = 1;
        reset_fall = cycle;
      end
      headers.delete();
      beats.delete();
      hdr_credits = 0;
      dat_credits = 0;
      first_hdr_credit = -1;
      first_dat_credit = -1;
      first_header = -1;
      hdr_valid <= 1'b0;
      dat_valid <= 1'b0;
    end else begin
      if (in_reset) begin
        in_reset = 0;
        reset_rise = cycle;
      end

      // count returned credits
      if (hdr_credit) begin
        if (first_hdr_credit < 0) begin
          first_hdr_credit = cycle;
          if (cycle < reset_rise + RESET_DELAY + CLEAR_CYCLES)
            fail($sformatf("header credit %0d cycles after reset, before the table clear", cycle - reset_rise));
        end
        hdr_credits++;
        if (hdr_credits > PLANE_CREDITS)
          fail($sformatf("header credits reached %0d", hdr_credits));
      end
      if (dat_credit) begin
        if (first_dat_credit < 0) begin
          first_dat_credit = cycle;
          if (cycle < reset_rise + RESET_DELAY + CLEAR_CYCLES)
            fail($sformatf("data credit %0d cycles after reset, before the table clear", cycle - reset_rise));
        end
        dat_credits++;
        if (dat_credits > PLANE_CREDITS)
          fail($sformatf("data credits reached %0d", dat_credits));
      end

      // send one header
      hdr_valid <= 1'b0;
      if (!hdr_stall && hdr_credits > 0 && headers.size() > 0 && headers[0].not_before <= cycle + 1) begin
        hdr_valid <= 1'b1;
        hdr <= headers[0].value;
        headers.pop_front();
        hdr_credits--;
        if (first_header < 0)
          first_header = cycle + 1;
      end

      // send one beat
      dat_valid <= 1'b0;
      if (!dat_stall && dat_credits > 0 && beats.size() > 0 && beats[0].not_before <= cycle + 1) begin
        dat_valid <= 1'b1;
        dat <= beats[0].value;
        beats.pop_front();
        dat_credits--;
      end
    end
  end

endmodule
