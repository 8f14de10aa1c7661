// APB chain hop, one register stage each way
`default_nettype none

module fhgw_apb_hop (
  input  wire         pclk,

  // Request from the north, registered towards the south and the own target
  input  wire         n_apb_psel,
  input  wire         n_apb_penable,
  input  wire         n_apb_pwrite,
  input  wire  [15:0] n_apb_paddr,
  input  wire  [31:0] n_apb_pwdata,
  output logic        s_apb_psel,
  output logic        s_apb_penable,
  output logic        s_apb_pwrite,
  output logic [15:0] s_apb_paddr,
  output logic [31:0] s_apb_pwdata,

  // Answer from the south and from the own target, registered towards the north
  input  wire  [31:0] s_apb_prdata,
  input  wire         s_apb_pready,
  input  wire         s_apb_pslverr,
  input  wire  [31:0] answer_rdata,
  input  wire         answer_ready,
  input  wire         answer_error,
  output logic [31:0] n_apb_prdata,
  output logic        n_apb_pready,
  output logic        n_apb_pslverr
);

  // No reset, so that an instance in reset never cuts the column. Every
  // answer signal is 0 outside its pulse, which lets the two answers be ORed.
  always_ff @(posedge pclk) begin
    s_apb_psel <= n_apb_psel;
    s_apb_penable <= n_apb_penable;
    s_apb_pwrite <= n_apb_pwrite;
    s_apb_paddr <= n_apb_paddr;
    s_apb_pwdata <= n_apb_pwdata;
  end

  always_ff @(posedge pclk) begin
    n_apb_prdata <= s_apb_prdata | answer_rdata;
    n_apb_pready <= s_apb_pready | answer_ready;
    n_apb_pslverr <= s_apb_pslverr | answer_error;
  end

endmodule

`default_nettype wire
