// Data crossbar

module wsb_data_crossbar
  import wsb_pkg::*;
(
  input  logic [3:0][BEAT_W-1:0] plane_beat,
  input  logic [3:0][1:0]        select,
  output logic [3:0][BEAT_W-1:0] port_beat
);

  // each channel port takes the beat of one plane
  for (genvar port = 0; port < 4; port++) begin : port_mux
    assign port_beat[port] = plane_beat[select[port]];
  end

endmodule
