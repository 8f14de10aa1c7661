// Transform position of the sample held at one point of the transform pipeline.
`default_nettype none

module fhgw_ifft_counter (
  input  wire logic        gclk,
  input  wire logic        reset,
  input  wire logic        start,
  output logic             valid,
  output logic [10:0]      position
);

  always_ff @(posedge gclk) begin
    if (reset) begin
      valid <= 1'b0;
      position <= 11'd0;
    end else if (start) begin
      valid <= 1'b1;
      position <= 11'd0;
    end else if (valid) begin
      valid <= position != 11'd2047;
      position <= position + 11'd1;
    end
  end

endmodule

`default_nettype wire
