// Response router

module wsb_response_router
  import wsb_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // responses of the slices
  input  logic [3:0]             slice_valid,
  input  logic [3:0][1:0]        slice_plane,
  input  logic [3:0][RSP_W-1:0]  slice_data,
  input  logic [3:0]             slice_write,
  input  logic [3:0][ROW_W-1:0]  slice_row,
  output logic [3:0]             slice_credit,

  // plane response pins
  output logic [3:0]             plane_valid,
  output logic [3:0][RSP_W-1:0]  plane_data,

  // rows to release in the plane buffers
  output logic [3:0]             release_valid,
  output logic [3:0][ROW_W-1:0]  release_row
);

  localparam int ENTRY_W = 2 + RSP_W + 1 + ROW_W;

  logic [3:0]              head_valid;
  logic [3:0][ENTRY_W-1:0] head;
  logic [3:0][1:0]         head_plane;
  plane_rsp_t [3:0]        head_data;
  logic [3:0]              head_write;
  logic [3:0][ROW_W-1:0]   head_row;
  logic [3:0][3:0]         grant;
  logic [3:0]              pop;

  // input register and queue for each slice
  for (genvar slice = 0; slice < 4; slice++) begin : slice_queue
    wsb_queue #(
      .WIDTH (ENTRY_W),
      .DEPTH (RSP_CREDITS)
    ) u_queue (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .in_valid   (slice_valid[slice]),
      .in_data    ({slice_plane[slice], slice_data[slice], slice_write[slice], slice_row[slice]}),
      .head_valid (head_valid[slice]),
      .head_data  (head[slice]),
      .pop        (pop[slice])
    );

    assign {head_plane[slice], head_data[slice], head_write[slice], head_row[slice]} = head[slice];
  end

  // one response per plane and cycle, slices in turn
  for (genvar plane = 0; plane < 4; plane++) begin : plane_output
    logic [3:0]       request;
    logic [1:0]       first;
    logic             any;
    logic [1:0]       winner;
    plane_rsp_t       chosen;
    logic             refused;
    logic             output_clk;
    plane_rsp_t       sent;
    logic [ROW_W-1:0] sent_row;

    for (genvar slice = 0; slice < 4; slice++) begin : plane_request
      assign request[slice] = head_valid[slice] & (head_plane[slice] == 2'(plane));
    end

    wsb_round_robin u_arbiter (
      .request (request),
      .first   (first),
      .any     (any),
      .winner  (winner)
    );

    assign grant[plane] = any ? (4'b0001 << winner) : 4'b0000;
    assign chosen       = head_data[winner];
    assign refused      = head_write[winner] & (chosen.status != RSP_COMMIT);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        first                <= 2'd0;
        plane_valid[plane]   <= 1'b0;
        release_valid[plane] <= 1'b0;
      end else begin
        if (any) begin
          first <= winner + 2'd1;
        end
        plane_valid[plane]   <= any;
        release_valid[plane] <= any & refused;
      end
    end

    wsb_clock_gate u_output_gate (
      .clk         (clk),
      .enable      (any),
      .test_enable (scan_en),
      .gated_clk   (output_clk)
    );

    always_ff @(posedge output_clk) begin
      sent     <= chosen;
      sent_row <= head_row[winner];
    end

    assign plane_data[plane]  = sent;
    assign release_row[plane] = sent_row;
  end

  // return a credit for each response sent
  for (genvar slice = 0; slice < 4; slice++) begin : slice_pop
    assign pop[slice] = grant[0][slice] | grant[1][slice] | grant[2][slice] | grant[3][slice];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_credit <= '0;
    end else begin
      slice_credit <= pop;
    end
  end

endmodule
