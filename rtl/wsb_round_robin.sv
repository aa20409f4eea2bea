// Round-robin pick of four requests

module wsb_round_robin (
  input  logic [3:0] request,
  input  logic [1:0] first,
  output logic       any,
  output logic [1:0] winner
);

  logic [7:0] doubled;
  logic [3:0] rotated;
  logic [1:0] offset;

  // rotate so that the first in turn sits at bit 0
  assign doubled = {request, request};
  assign rotated = doubled[{1'b0, first} +: 4];

  always_comb begin
    if (rotated[0]) begin
      offset = 2'd0;
    end else if (rotated[1]) begin
      offset = 2'd1;
    end else if (rotated[2]) begin
      offset = 2'd2;
    end else begin
      offset = 2'd3;
    end
  end

  assign any    = |rotated;
  assign winner = first + offset;

endmodule
