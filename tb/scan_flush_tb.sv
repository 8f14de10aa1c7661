// Scan flush of the stitched netlist: a random pattern through all eight chains
`timescale 1ps/1ps

module scan_flush_tb;

  localparam int CHAINS = 8;
  localparam int PERIOD = 10000;

  logic clk = 1'b0;
  logic [7:0] scan_in = '0;
  wire  [7:0] scan_out;

  // Chain lengths and inversions come from the netlist trace.
  int length [CHAINS];
  bit invert [CHAINS];
  int cycles;

  fhgw dut (
    .clk(clk),
    .pclk(clk),
    .rst_n(1'b1),
    .presetn(1'b1),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .inst_id(3'd0),
    .sec_tdata(64'd0),
    .sec_tvalid(1'b0),
    .sec_tlast(1'b0),
    .sec_tuser(1'b0),
    .sec_tready(),
    .wgt_tdata(64'd0),
    .wgt_tvalid(1'b0),
    .wgt_tlast(1'b0),
    .wgt_tuser(1'b0),
    .wgt_tready(),
    .iq_valid(),
    .iq_ready(1'b0),
    .iq_i(),
    .iq_q(),
    .iq_carrier(),
    .iq_antenna(),
    .iq_symbol(),
    .iq_first(),
    .iq_last(),
    .n_apb_psel(1'b0),
    .n_apb_penable(1'b0),
    .n_apb_pwrite(1'b0),
    .n_apb_paddr(16'd0),
    .n_apb_pwdata(32'd0),
    .n_apb_prdata(),
    .n_apb_pready(),
    .n_apb_pslverr(),
    .s_apb_psel(),
    .s_apb_penable(),
    .s_apb_pwrite(),
    .s_apb_paddr(),
    .s_apb_pwdata(),
    .s_apb_prdata(32'd0),
    .s_apb_pready(1'b0),
    .s_apb_pslverr(1'b0),
    .n_tim_sync(1'b0),
    .n_tim_symbol(4'd0),
    .n_tim_subframe(4'd0),
    .s_tim_sync(),
    .s_tim_symbol(),
    .s_tim_subframe()
  );

  // Pattern
  // One 32-bit LFSR a chain, and every bit is kept so that the output can be
  // compared with the bit that entered length cycles before.
  localparam int MAX_CYCLES = 65536;
  bit pattern [CHAINS][MAX_CYCLES];
  logic [31:0] lfsr [CHAINS];

  function automatic logic [31:0] step(input logic [31:0] state);
    return {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]};
  endfunction

  int mismatches [CHAINS];
  int compared [CHAINS];

  initial begin
    int longest;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int value;
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), value)) begin
        $display("SCAN_FLUSH ERROR no +length%0d", chain);
        $finish;
      end
      length[chain] = value;
      if (!$value$plusargs($sformatf("invert%0d=%%d", chain), value)) begin
        $display("SCAN_FLUSH ERROR no +invert%0d", chain);
        $finish;
      end
      invert[chain] = value[0];
      lfsr[chain] = 32'h1234_5678 ^ (32'h9E37_79B9 * (chain + 1));
      if (length[chain] > longest) longest = length[chain];
    end

    // Every chain sees at least twice its length of pattern bits.
    cycles = 2 * longest + 64;
    if (cycles > MAX_CYCLES) begin
      $display("SCAN_FLUSH ERROR chains of %0d flops exceed the pattern store", longest);
      $finish;
    end

    for (int cycle = 0; cycle < cycles; cycle++) begin
      // Drive the next bit at the falling edge, half a period before capture.
      for (int chain = 0; chain < CHAINS; chain++) begin
        lfsr[chain] = step(lfsr[chain]);
        scan_in[chain] = lfsr[chain][0];
        pattern[chain][cycle] = lfsr[chain][0];
      end
      #(PERIOD / 2);
      clk = 1'b1;
      #(PERIOD / 2);
      clk = 1'b0;

      // After capture number cycle, the bit driven length-1 cycles earlier is at scan_out.
      for (int chain = 0; chain < CHAINS; chain++) begin
        int entered;
        logic expected;
        entered = cycle - length[chain] + 1;
        if (entered >= 0) begin
          expected = pattern[chain][entered] ^ invert[chain];
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            if (mismatches[chain] < 5) begin
              $display("SCAN_FLUSH mismatch chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle, scan_out[chain], expected);
            end
            mismatches[chain]++;
          end
        end
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("SCAN_FLUSH chain %0d length %0d compared %0d mismatches %0d", chain, length[chain], compared[chain], mismatches[chain]);
    end
    $display("SCAN_FLUSH DONE cycles %0d", cycles);
    $finish;
  end

endmodule
