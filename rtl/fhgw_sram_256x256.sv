// 256 x 256 single-port SRAM, the delay lines of transform stages 8, 9 and 10.
`default_nettype none

module fhgw_sram_256x256 (
  input  wire logic         clk,
  input  wire logic         ce,
  input  wire logic         we,
  input  wire logic [7:0]   addr,
  input  wire logic [255:0] wdata,
  output logic [255:0]      rdata
);

  fakeram7_256x256 u_mem (
    .rd_out(rdata),
    .addr_in(addr),
    .we_in(we),
    .wd_in(wdata),
    .clk(clk),
    .ce_in(ce)
  );

endmodule

`default_nettype wire
