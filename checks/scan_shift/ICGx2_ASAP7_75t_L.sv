// Integrated clock gate model for the top's clock gates
// The top's clock tree stage puts ICGx2 in LVT in place of the wrapper's ICGx1 in RVT: the same
// gate with twice the drive. Liberty gives it no function, so the scan check reads the ICGx1 model
// (rtl/models) under this name.

module ICGx2_ASAP7_75t_L (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  ICGx1_ASAP7_75t_R u_gate (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));

endmodule
