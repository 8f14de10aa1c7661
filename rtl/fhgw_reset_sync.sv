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

  // The reset after the first two flops, for logic that must stop taking
  // work before the reset itself arrives
  assign reset_early = test_mode ? !reset_n_in : stages[1];

endmodule

`default_nettype wire
