// 64 x 256 single-port SRAM, the delay lines of transform stages 6 and 7.
`default_nettype none

module fhgw_sram_64x256 (
  input  wire logic         clk,
  input  wire logic         ce,
  input  wire logic         we,
  input  wire logic [5:0]   addr,
  input  wire logic [255:0] wdata,
  output logic [255:0]      rdata
);

  fakeram7_64x256 u_mem (
    .rd_out(rdata),
    .addr_in(addr),
    .we_in(we),
    .wd_in(wdata),
    .clk(clk),
    .ce_in(ce)
  );

endmodule

`default_nettype wire
