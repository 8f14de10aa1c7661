// Reset synchronizer, four flops with synchronous assertion and release
`default_nettype none

module fhgw_reset_sync (
  input  wire  clk,
  input  wire  reset_n_in,
  input  wire  test_mode,
  output logic reset_out,
  output logic reset_early
);

  logic [3:0] stages;

  always_ff @(posedge clk) begin
    stages <= {stages[2:0], !reset_n_in};
  end

  // Scan bypass
  assign reset_out = test_mode ? !reset_n_in : stages[3];

  // The reset from the second flop on, held until the reset itself ends, for
  // logic that must stop taking work before the reset arrives: a flop that
  // it clears is low at every edge at which reset_out holds the logic, even
  // after a pulse of one cycle on the pin
  assign reset_early = test_mode ? !reset_n_in : |stages[3:1];

endmodule

`default_nettype wire
