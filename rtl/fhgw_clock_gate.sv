// Integrated clock gate with scan enable
`default_nettype none

module fhgw_clock_gate (
  input  wire clk,
  input  wire enable,
  input  wire scan_en,
  output wire gclk
);

  ICGx2_ASAP7_75t_L u_icg (
    .CLK(clk),
    .ENA(enable),
    .SE(scan_en),
    .GCLK(gclk)
  );

endmodule

`default_nettype wire
