// Register delay line of the transform, LENGTH samples of {im, re}.
`default_nettype none

module fhgw_ifft_delay #(
  parameter int LENGTH = 1
) (
  input  wire logic        gclk,
  input  wire logic [31:0] data_in,
  output logic [31:0]      data_out
);

  // Odd taps hold inverted data, so that each flop's inverted output drives
  // the next one directly (the library's flops have only QN).
  logic [31:0] taps [LENGTH];

  always_ff @(posedge gclk) begin
    taps[0] <= data_in;
    for (int tap = 1; tap < LENGTH; tap++) begin
      taps[tap] <= ~taps[tap - 1];
    end
  end

  assign data_out = taps[LENGTH - 1] ^ {32{LENGTH % 2 == 0}};

endmodule

`default_nettype wire
