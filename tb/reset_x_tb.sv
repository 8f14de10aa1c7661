// Four-state reset check: every control output known once both resets are released
`timescale 1ps/1ps

module reset_x_tb;

  localparam int CLK_PERIOD = 941;
  localparam int PCLK_PERIOD = 8000;
  // Minimum reset length of the specification (Clocks, resets and modes)
  localparam int RESET_PCLK_PERIODS = 16;
  localparam int CHECK_PCLK_PERIODS = 64;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;

  // Known control inputs
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [2:0]  inst_id = 3'd0;
  logic        sec_tvalid = 1'b0;
  logic        wgt_tvalid = 1'b0;
  logic        iq_ready = 1'b1;
  logic        n_apb_psel = 1'b0;
  logic        n_apb_penable = 1'b0;
  logic        n_apb_pwrite = 1'b0;
  logic        s_apb_pready = 1'b0;
  logic        s_apb_pslverr = 1'b0;
  logic        n_tim_sync = 1'b0;

  // Data inputs, left unknown
  logic [7:0]  scan_in = 'x;
  logic [63:0] sec_tdata = 'x;
  logic        sec_tlast = 1'bx;
  logic        sec_tuser = 1'bx;
  logic [63:0] wgt_tdata = 'x;
  logic        wgt_tlast = 1'bx;
  logic        wgt_tuser = 1'bx;
  logic [15:0] n_apb_paddr = 'x;
  logic [31:0] n_apb_pwdata = 'x;
  logic [31:0] s_apb_prdata = 'x;
  logic [3:0]  n_tim_symbol = 'x;
  logic [3:0]  n_tim_subframe = 'x;

  wire [7:0]  scan_out;
  wire        sec_tready;
  wire        wgt_tready;
  wire        iq_valid;
  wire [14:0] iq_i;
  wire [14:0] iq_q;
  wire [1:0]  iq_carrier;
  wire [2:0]  iq_antenna;
  wire [3:0]  iq_symbol;
  wire        iq_first;
  wire        iq_last;
  wire [31:0] n_apb_prdata;
  wire        n_apb_pready;
  wire        n_apb_pslverr;
  wire        s_apb_psel;
  wire        s_apb_penable;
  wire        s_apb_pwrite;
  wire [15:0] s_apb_paddr;
  wire [31:0] s_apb_pwdata;
  wire        s_tim_sync;
  wire [3:0]  s_tim_symbol;
  wire [3:0]  s_tim_subframe;

  fhgw dut (
    .clk(clk),
    .pclk(pclk),
    .rst_n(rst_n),
    .presetn(presetn),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .inst_id(inst_id),
    .sec_tdata(sec_tdata),
    .sec_tvalid(sec_tvalid),
    .sec_tlast(sec_tlast),
    .sec_tuser(sec_tuser),
    .sec_tready(sec_tready),
    .wgt_tdata(wgt_tdata),
    .wgt_tvalid(wgt_tvalid),
    .wgt_tlast(wgt_tlast),
    .wgt_tuser(wgt_tuser),
    .wgt_tready(wgt_tready),
    .iq_valid(iq_valid),
    .iq_ready(iq_ready),
    .iq_i(iq_i),
    .iq_q(iq_q),
    .iq_carrier(iq_carrier),
    .iq_antenna(iq_antenna),
    .iq_symbol(iq_symbol),
    .iq_first(iq_first),
    .iq_last(iq_last),
    .n_apb_psel(n_apb_psel),
    .n_apb_penable(n_apb_penable),
    .n_apb_pwrite(n_apb_pwrite),
    .n_apb_paddr(n_apb_paddr),
    .n_apb_pwdata(n_apb_pwdata),
    .n_apb_prdata(n_apb_prdata),
    .n_apb_pready(n_apb_pready),
    .n_apb_pslverr(n_apb_pslverr),
    .s_apb_psel(s_apb_psel),
    .s_apb_penable(s_apb_penable),
    .s_apb_pwrite(s_apb_pwrite),
    .s_apb_paddr(s_apb_paddr),
    .s_apb_pwdata(s_apb_pwdata),
    .s_apb_prdata(s_apb_prdata),
    .s_apb_pready(s_apb_pready),
    .s_apb_pslverr(s_apb_pslverr),
    .n_tim_sync(n_tim_sync),
    .n_tim_symbol(n_tim_symbol),
    .n_tim_subframe(n_tim_subframe),
    .s_tim_sync(s_tim_sync),
    .s_tim_symbol(s_tim_symbol),
    .s_tim_subframe(s_tim_subframe)
  );

  // Clocks
  // pclk starts out of phase with clk, and the resets are released between
  // edges of both clocks.
  always begin
    #(CLK_PERIOD / 2) clk = 1'b1;
    #(CLK_PERIOD - CLK_PERIOD / 2) clk = 1'b0;
  end

  initial begin
    #(PCLK_PERIOD / 3);
    forever #(PCLK_PERIOD / 2) pclk = !pclk;
  end

  // iq_ready takes random known values, as the mapper may stall at any time.
  always @(posedge clk) begin
    iq_ready <= #100 $urandom_range(1, 0);
  end

  // Control outputs
  localparam int CONTROLS = 11;
  string names [CONTROLS] = '{
    "sec_tready", "wgt_tready", "iq_valid", "iq_first", "iq_last",
    "n_apb_pready", "n_apb_pslverr", "s_apb_psel", "s_apb_penable",
    "s_apb_pwrite", "s_tim_sync"
  };
  wire [CONTROLS-1:0] controls = {
    sec_tready, wgt_tready, iq_valid, iq_first, iq_last,
    n_apb_pready, n_apb_pslverr, s_apb_psel, s_apb_penable,
    s_apb_pwrite, s_tim_sync
  };

  bit checking = 1'b0;
  bit [CONTROLS-1:0] seen_unknown = '0;
  int samples = 0;

  task automatic sample(input string edge_name);
    logic value;
    for (int index = 0; index < CONTROLS; index++) begin
      value = controls[CONTROLS-1-index];
      if (value !== 1'b0 && value !== 1'b1) begin
        if (!seen_unknown[index]) begin
          $display("RESET_X unknown %s = %b at %0t ps (%s)", names[index], value, $time, edge_name);
        end
        seen_unknown[index] = 1'b1;
      end
    end
    samples++;
  endtask

  always @(negedge clk) if (checking) sample("clk low");
  always @(negedge pclk) if (checking) sample("pclk low");

  initial begin
    #(RESET_PCLK_PERIODS * PCLK_PERIOD);
    rst_n = 1'b1;
    presetn = 1'b1;
    $display("RESET_X released at %0t ps", $time);
    #1;
    checking = 1'b1;
    sample("release");
    #(CHECK_PCLK_PERIODS * PCLK_PERIOD);
    $display("RESET_X RESULT unknown=%0d samples=%0d", $countones(seen_unknown), samples);
    $finish;
  end

endmodule
