// Timing bus hop register
`default_nettype none

module fhgw_timing_hop (
  input  wire        clk,
  input  wire        n_tim_sync,
  input  wire [3:0]  n_tim_symbol,
  input  wire [3:0]  n_tim_subframe,
  output logic       tim_sync,
  output logic [3:0] tim_symbol,
  output logic [3:0] tim_subframe
);

  // No reset, so that an instance in reset still passes the bus south.
  always_ff @(posedge clk) begin
    tim_sync <= n_tim_sync;
    tim_symbol <= n_tim_symbol;
    tim_subframe <= n_tim_subframe;
  end

endmodule

`default_nettype wire
