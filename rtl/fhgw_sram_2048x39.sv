// 2048x39 single-port SRAM wrapper
`default_nettype none

module fhgw_sram_2048x39 (
  input  wire         clk,
  input  wire         ce,
  input  wire         we,
  input  wire  [10:0] address,
  input  wire  [38:0] write_data,
  output logic [38:0] read_data
);

  fakeram7_2048x39 u_mem (
    .rd_out(read_data),
    .addr_in(address),
    .we_in(we),
    .wd_in(write_data),
    .clk(clk),
    .ce_in(ce)
  );

endmodule

`default_nettype wire
