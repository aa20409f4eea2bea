// Integrated clock gate model for the top's clock gates
// The top's clock tree stage puts ICGx2 in LVT in place of the wrapper's ICGx1 in RVT: the same
// gate with twice the drive. Liberty gives it no function, so the scan check reads this model.

module ICGx2_ASAP7_75t_L (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enable_latched;

  // hold the enable while the clock is high
  always_latch begin
    if (!CLK) begin
      enable_latched = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule
