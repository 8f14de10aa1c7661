// Multiplication by +j ahead of an odd transform stage, with saturated negation.
`default_nettype none

module fhgw_ifft_rotator (
  input  wire logic        gclk,
  input  wire logic [31:0] in_sample,
  input  wire logic        rotate,
  output logic [31:0]      out_sample
);

  logic [15:0] real_part;
  logic [15:0] imaginary_part;
  logic [15:0] negated_imaginary;

  assign real_part = in_sample[15:0];
  assign imaginary_part = in_sample[31:16];
  assign negated_imaginary = (imaginary_part == 16'h8000) ? 16'h7fff : 16'd0 - imaginary_part;

  always_ff @(posedge gclk) begin
    if (rotate) begin
      out_sample <= {real_part, negated_imaginary};
    end else begin
      out_sample <= in_sample;
    end
  end

endmodule

`default_nettype wire
