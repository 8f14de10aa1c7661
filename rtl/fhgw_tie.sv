// Tie cells of the revision field
// Each stands for one tie cell of the kit: synthesis maps fhgw_tie_high to
// TIEHIx1 and fhgw_tie_low to TIELOx1 (flow/synth.tcl) and keeps each
// instance and its net, so that a metal-only change can move a revision bit
// to a spare tie cell of the other kind.
`default_nettype none

module fhgw_tie_high (
  output wire H
);

  assign H = 1'b1;

endmodule

module fhgw_tie_low (
  output wire L
);

  assign L = 1'b0;

endmodule

`default_nettype wire
