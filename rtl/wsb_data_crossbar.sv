// Data crossbar

module wsb_data_crossbar
  import wsb_pkg::*;
(
  input  logic [3:0][BEAT_W-1:0] plane_beat,
  input  logic [3:0][3:0]        select,
  output logic [3:0][BEAT_W-1:0] port_beat
);

  // Each channel port takes the beat of one plane. The selects are one-hot registers, so the
  // multiplexer is a plain and-or.
  for (genvar port = 0; port < 4; port++) begin : port_mux
    always_comb begin
      port_beat[port] = '0;
      for (int plane = 0; plane < 4; plane++) begin
        port_beat[port] = port_beat[port] | (plane_beat[plane] & {BEAT_W{select[port][plane]}});
      end
    end
  end

endmodule
