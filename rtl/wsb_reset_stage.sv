// Reset distribution register

module wsb_reset_stage (
  input  logic clk,
  input  logic rst_in_n,
  output logic rst_out_n
);

  // Keep every copy, because synthesis merges equal registers into one flop, which then can't
  // stand beside each unit that it resets.
  (* keep *) always_ff @(posedge clk) begin
    rst_out_n <= rst_in_n;
  end

endmodule
