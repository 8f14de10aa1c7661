// Two-flop synchronizer
`default_nettype none

module fhgw_sync #(
  parameter int WIDTH = 1
) (
  input  wire              clk,
  input  wire [WIDTH-1:0]  data_in,
  output logic [WIDTH-1:0] data_out
);

  // No reset on the stages, so that the first one samples nothing but the
  // foreign signal and no reset value can pass for a sample of the other side.
  logic [WIDTH-1:0] first_stage;

  always_ff @(posedge clk) begin
    first_stage <= data_in;
    data_out <= first_stage;
  end

endmodule

`default_nettype wire
