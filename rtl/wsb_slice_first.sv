// Lowest set bit

module wsb_slice_first #(
  parameter int WIDTH   = 64,
  parameter int INDEX_W = 6
) (
  input  logic [WIDTH-1:0]   request,
  output logic               found,
  output logic [INDEX_W-1:0] index
);

  // Two levels of eight keep the depth flat at 64 inputs.
  localparam int GROUPS  = (WIDTH + 7) / 8;
  localparam int GROUP_W = (GROUPS > 1) ? $clog2(GROUPS) : 1;

  logic [GROUPS*8-1:0] padded;
  logic [GROUPS-1:0]   group_any;
  logic [2:0]          group_index [GROUPS];
  logic [GROUP_W-1:0]  group_pick;
  logic [GROUP_W+2:0]  wide_index;

  always_comb begin
    padded = '0;
    padded[WIDTH-1:0] = request;
  end

  // find the lowest bit inside each group
  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_any[g] = |padded[g*8 +: 8];
      group_index[g] = 3'd0;
      for (int b = 7; b >= 0; b--) begin
        if (padded[g*8+b]) begin
          group_index[g] = 3'(b);
        end
      end
    end
  end

  // pick the lowest group that has a bit
  always_comb begin
    group_pick = '0;
    for (int g = GROUPS-1; g >= 0; g--) begin
      if (group_any[g]) begin
        group_pick = GROUP_W'(g);
      end
    end
  end

  assign found = |group_any;
  assign wide_index = {group_pick, group_index[group_pick]};
  assign index = INDEX_W'(wide_index);

endmodule
