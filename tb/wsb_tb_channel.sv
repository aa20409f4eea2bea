// Memory channel controller model

module wsb_tb_channel
  import wsb_tb_pkg::*;
#(
  parameter int CHANNEL = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  int          cycle,

  input  logic        req_valid,
  input  logic [91:0] req,
  output logic        req_credit,
  output logic        ack_valid,
  output logic [4:0]  ack_tag,

  input  int          depth,
  input  int          ack_min,
  input  int          ack_max,
  input  logic        hold_acks,
  input  logic        hold_credits,
  input  logic        late_acks,
  input  int          echo_delay
);

  localparam int CREDIT_START = CREDIT_DELAY;

  // command queue and outstanding tags
  int          commands [$];
  bit          busy [32];
  int          due [32];
  logic [6:0]  busy_src [32];
  logic [5:0]  busy_stag [32];

  // loop bound kept in a variable, so that Verilator does not unroll the searches at every call site
  int tag_span = 32;

  int credits_held = 0;
  int credits_owed = 0;

  // with refund clear, a served command gives its credit back only through grant
  bit refund = 1;
  int errors = 0;

  // acknowledgements of tags from before the last reset
  int stale [$];
  int orphan_acks = 0;

  // acknowledgements sent a second time, echo_delay cycles after the first
  int echo_tags [$];
  int echo_due [$];
  int echo_acks = 0;

  // acknowledgements on command, whatever the channel holds
  int stray_tags [$];
  int stray_due [$];
  int stray_acks = 0;

  bit in_reset = 0;
  int reset_fall = -1;
  int reset_rise = -1;
  int first_credit = -1;
  logic [63:0] random_state = 64'h2545_f491_4f6c_dd1d + 64'(CHANNEL);

  initial begin
    req_credit = 1'b0;
    ack_valid = 1'b0;
    ack_tag = '0;
    for (int t = 0; t < 32; t++) begin
      busy[t] = 0;
      due[t] = -1;
    end
  end

  function automatic void fail(input string message);
    errors++;
    $display("ERROR cycle %0d channel %0d: %s", cycle, CHANNEL, message);
  endfunction

  function automatic void seed(input int value);
    random_state = 64'h9e37_79b9_7f4a_7c15 ^ (64'(value) << 8) ^ 64'(CHANNEL);
  endfunction

  function automatic int pick(input int low, input int high);
    random_state = xorshift(random_state);
    return low + int'(random_state[31:0] % 32'(high - low + 1));
  endfunction

  // acknowledge the request of (src, stag) in cycle at
  function automatic bit ack_request(input logic [6:0] src, input logic [5:0] stag, input int at);
    for (int t = 0; t < tag_span; t++) begin
      if (busy[t] && busy_src[t] == src && busy_stag[t] == stag) begin
        due[t] = at;
        return 1;
      end
    end
    return 0;
  endfunction

  // give every held acknowledgement a normal latency from now
  function automatic void release_acks();
    for (int t = 0; t < tag_span; t++)
      if (busy[t] && due[t] < 0)
        due[t] = cycle + pick(ack_min, ack_max);
  endfunction

  function automatic int outstanding();
    int count;
    count = 0;
    for (int t = 0; t < 32; t++)
      if (busy[t])
        count++;
    return count;
  endfunction

  function automatic void grant(input int count);
    credits_owed += count;
  endfunction

  function automatic void set_refund(input bit on);
    refund = on;
  endfunction

  // acknowledge a tag that has no request, once it is free
  function automatic void inject_ack(input int tag);
    stale.push_back(tag);
  endfunction

  // acknowledge a tag in cycle at, even while a request with that tag is outstanding or has not come yet
  function automatic void stray_ack(input int tag, input int at);
    stray_tags.push_back(tag);
    stray_due.push_back(at);
  endfunction

  always @(posedge clk) begin
    int chosen;
    if (!rst_n) begin
      if (!in_reset) begin
        in_reset = 1;
        reset_fall = cycle;
        stale.delete();
        if (late_acks)
          for (int t = 0; t < 32; t++)
            if (busy[t])
              stale.push_back(t);
      end
      for (int t = 0; t < 32; t++) begin
        busy[t] = 0;
        due[t] = -1;
      end
      commands.delete();
      echo_tags.delete();
      echo_due.delete();
      stray_tags.delete();
      stray_due.delete();
      credits_held = 0;
      credits_owed = 0;
      first_credit = -1;
      req_credit <= 1'b0;
      ack_valid <= 1'b0;

      // a late controller still answers old tags while the block is in reset
      if (cycle > reset_fall && stale.size() > 0) begin
        ack_valid <= 1'b1;
        ack_tag <= 5'(stale.pop_front());
      end
    end else begin
      if (in_reset) begin
        in_reset = 0;
        reset_rise = cycle;
        credits_owed = depth;
      end

      // take a request, then count the credit pulse of the same cycle
      if (req_valid) begin
        if (credits_held == 0)
          fail("request without a credit");
        else
          credits_held--;
        if (busy[req[4:0]])
          fail($sformatf("channel tag %0d reused while outstanding", req[4:0]));
        busy[req[4:0]] = 1;
        busy_src[req[4:0]] = req[17:11];
        busy_stag[req[4:0]] = req[10:5];
        due[req[4:0]] = hold_acks ? -1 : cycle + pick(ack_min, ack_max);
        commands.push_back(int'(req[4:0]));
      end
      if (req_credit)
        credits_held++;

      // serve one command a cycle, which frees its credit
      if (commands.size() > 0) begin
        void'(commands.pop_front());
        if (refund)
          credits_owed++;
      end

      // return a credit
      req_credit <= 1'b0;
      if (!hold_credits && credits_owed > 0 && cycle + 1 >= reset_rise + CREDIT_START) begin
        req_credit <= 1'b1;
        credits_owed--;
        if (first_credit < 0)
          first_credit = cycle + 1;
      end

      // acknowledge: a commanded tag first, then an old tag while it is not in use, else the earliest due request
      ack_valid <= 1'b0;
      chosen = -1;
      if (stray_tags.size() > 0 && stray_due[0] <= cycle + 1) begin
        ack_valid <= 1'b1;
        ack_tag <= 5'(stray_tags.pop_front());
        void'(stray_due.pop_front());
        stray_acks++;
        chosen = 32;
      end
      if (chosen < 0 && stale.size() > 0 && cycle + 1 >= reset_rise + 10 && (cycle + 1 - reset_rise) % 3 == 1) begin
        if (!busy[stale[0]]) begin
          ack_valid <= 1'b1;
          ack_tag <= 5'(stale[0]);
          orphan_acks++;
        end
        void'(stale.pop_front());
        chosen = 32;
      end
      // repeat an acknowledgement while its tag has no new request
      if (chosen < 0 && echo_tags.size() > 0 && echo_due[0] <= cycle + 1) begin
        if (!busy[echo_tags[0]]) begin
          ack_valid <= 1'b1;
          ack_tag <= 5'(echo_tags[0]);
          echo_acks++;
        end
        void'(echo_tags.pop_front());
        void'(echo_due.pop_front());
        chosen = 32;
      end
      if (chosen < 0) begin
        for (int t = 0; t < 32; t++)
          if (busy[t] && due[t] >= 0 && due[t] <= cycle + 1 && (chosen < 0 || due[t] < due[chosen]))
            chosen = t;
        if (chosen >= 0) begin
          ack_valid <= 1'b1;
          ack_tag <= 5'(chosen);
          busy[chosen] = 0;
          due[chosen] = -1;
          if (echo_delay > 0) begin
            echo_tags.push_back(chosen);
            echo_due.push_back(cycle + 1 + echo_delay);
          end
        end
      end
    end
  end

endmodule
