// Reset synchronizer

module wsb_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  logic [1:0] sync;

  // sample the pin twice, so release and assertion both land on the clock
  always_ff @(posedge clk) begin
    sync <= {sync[0], rst_n};
  end

  // pass the pin straight through for scan capture
  assign rst_sync_n = test_mode ? rst_n : sync[1];

endmodule
