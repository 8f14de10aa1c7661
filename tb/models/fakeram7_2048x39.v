// Simulation model of fakeram7_2048x39: a write replaces the word, and read data is valid only in the cycle after a read
module fakeram7_2048x39 (
  output reg  [38:0] rd_out,
  input  wire [10:0] addr_in,
  input  wire        we_in,
  input  wire [38:0] wd_in,
  input  wire        clk,
  input  wire        ce_in
);

  reg [38:0] mem [0:2047];
  integer index;

  always @(posedge clk) begin
    if (ce_in === 1'bx || (ce_in === 1'b1 && (^addr_in === 1'bx || we_in === 1'bx))) begin
      // an unknown enable, address or write enable may hit any word
      for (index = 0; index < 2048; index = index + 1)
        mem[index] <= {39{1'bx}};
      rd_out <= {39{1'bx}};
    end else if (ce_in === 1'b1 && we_in === 1'b1) begin
      mem[addr_in] <= wd_in;
      rd_out <= {39{1'bx}};
    end else if (ce_in === 1'b1) begin
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= {39{1'bx}};
    end
  end

endmodule
