// Model of the 256 x 256 SRAM macro: a write replaces the word, and read data is valid only in the cycle after a read.
module fakeram7_256x256 (
   rd_out,
   addr_in,
   we_in,
   wd_in,
   clk,
   ce_in
);
   output reg [255:0] rd_out;
   input  [7:0]   addr_in;
   input          we_in;
   input  [255:0] wd_in;
   input          clk;
   input          ce_in;

   reg [255:0] mem [0:255];
   integer word;

   always @(posedge clk) begin
      if (ce_in === 1'b1 && we_in === 1'b1 && (^addr_in) !== 1'bx) begin
         mem[addr_in] <= wd_in;
         rd_out <= {256{1'bx}};
      end
      else if (ce_in === 1'b1 && we_in === 1'b0 && (^addr_in) !== 1'bx) begin
         rd_out <= mem[addr_in];
      end
      else if (ce_in === 1'b0) begin
         rd_out <= {256{1'bx}};
      end
      else begin
         // An unknown enable, write enable or address may hit any word.
         for (word = 0; word < 256; word = word + 1)
            mem[word] <= {256{1'bx}};
         rd_out <= {256{1'bx}};
      end
   end
endmodule
