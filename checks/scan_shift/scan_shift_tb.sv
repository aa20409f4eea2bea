// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = `SCAN_CHAINS;
  localparam int EXTRA = 256;

  logic clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  int length [CHAINS];
  int parity [CHAINS];
  int compared [CHAINS];
  int mismatches [CHAINS];
  int longest;
  int flip_chain;
  int flip_bit;
  int seed;

  scan_dut u_dut (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // 100 MHz shift clock
  always #5 clk = ~clk;

  // Pattern bit n of a chain, from a hash of both
  function automatic logic pattern(int chain, int n);
    logic [31:0] value;
    value = 32'(n) * 32'h9E37_79B1 ^ 32'(chain) * 32'h85EB_CA6B ^ 32'(seed);
    value = value ^ (value >> 15);
    value = value * 32'h2C1B_3C6D;
    value = value ^ (value >> 12);
    return value[7];
  endfunction

  initial begin
    string table_file;
    int handle;
    int chain;
    int flops;
    int inverting;
    int total_flops;
    int failed;

    // Read the chain table written by the tracer
    if (!$value$plusargs("chains=%s", table_file)) begin
      $display("scan shift: FAIL, no +chains=FILE given");
      $fatal(1);
    end
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("flip_chain=%d", flip_chain)) flip_chain = -1;
    if (!$value$plusargs("flip_bit=%d", flip_bit)) flip_bit = 0;
    for (int k = 0; k < CHAINS; k++) length[k] = 0;
    handle = $fopen(table_file, "r");
    if (handle == 0) begin
      $display("scan shift: FAIL, cannot open %s", table_file);
      $fatal(1);
    end
    while ($fscanf(handle, "%d %d %d\n", chain, flops, inverting) == 3) begin
      length[chain] = flops;
      parity[chain] = inverting;
    end
    $fclose(handle);
    longest = 0;
    total_flops = 0;
    for (int k = 0; k < CHAINS; k++) begin
      if (length[k] == 0) begin
        $display("scan shift: FAIL, chain %0d missing from %s", k, table_file);
        $fatal(1);
      end
      if (length[k] > longest) longest = length[k];
      total_flops += length[k];
      compared[k] = 0;
      mismatches[k] = 0;
    end
    $display("scan shift: %0d chains, longest %0d flops, %0d cycles", CHAINS, longest, longest + EXTRA);

    // Shift the pattern into every chain at once
    for (int cycle = 0; cycle < longest + EXTRA; cycle++) begin
      @(negedge clk);

      // Check what the last edge moved out
      for (int k = 0; k < CHAINS; k++) begin
        int position;
        logic expected;
        position = cycle - length[k];
        if (position < 0) continue;
        expected = pattern(k, position) ^ parity[k][0];
        if (k == flip_chain && position == flip_bit) expected = ~expected;
        compared[k]++;
        if (scan_out[k] !== expected) begin
          if (mismatches[k] < 5) begin
            $display("scan shift: chain %0d bit %0d out at cycle %0d is %b, expected %b", k, position, cycle, scan_out[k], expected);
          end
          mismatches[k]++;
        end
      end

      // Apply the next bit
      for (int k = 0; k < CHAINS; k++) scan_in[k] = pattern(k, cycle);
      if (cycle % 1000 == 0) $display("scan shift: cycle %0d", cycle);
    end

    // Report each chain
    failed = 0;
    for (int k = 0; k < CHAINS; k++) begin
      if (mismatches[k] != 0 || compared[k] < EXTRA) begin
        failed++;
        $display("scan shift: chain %0d FAIL, %0d flops, %0d of %0d bits wrong", k, length[k], mismatches[k], compared[k]);
      end else begin
        $display("scan shift: chain %0d ok, %0d flops, %s, %0d bits compared", k, length[k], parity[k] ? "inverting" : "not inverting", compared[k]);
      end
    end
    if (failed != 0) begin
      $display("scan shift: FAIL, %0d of %0d chains wrong", failed, CHAINS);
      $fatal(1);
    end
    $display("scan shift: PASS, %0d chains, %0d flops flushed", CHAINS, total_flops);
    $finish;
  end

endmodule
