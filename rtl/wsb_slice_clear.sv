// Flow table clear

module wsb_slice_clear
  import wsb_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  output logic                clearing,
  output logic [BUCKET_W-1:0] clear_row,
  output logic                ready,
  output logic                done
);

  // write one zero row a cycle after reset, then open the slice
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clearing <= 1'b1;
      clear_row <= '0;
      ready <= 1'b0;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      if (clearing) begin
        clear_row <= clear_row + 1'b1;
        if (clear_row == BUCKET_W'(TABLE_ROWS - 1)) begin
          clearing <= 1'b0;
          ready <= 1'b1;
          done <= 1'b1;
        end
      end
    end
  end

endmodule
