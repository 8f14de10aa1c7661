// Testbench of fhgw in test_mode with scan_en low, where rst_n bypasses the reset chain

`timescale 1ns/1ps

module fhgw_mode_tb;

    localparam real PCLK_PERIOD = 8.0;
    localparam real RESET_LENGTH = 16 * PCLK_PERIOD;
    localparam int ANSWER_TIMEOUT = 40;

    localparam logic [31:0] ID_VALUE = 32'h46480001;
    localparam logic [11:0] ID = 12'h000;
    localparam logic [11:0] SCRATCH = 12'h004;
    localparam logic [11:0] STATUS = 12'h00C;
    localparam logic [11:0] COUNT_SEC_FRAMING = 12'h028;
    localparam logic [11:0] COUNT_WGT_ORDER = 12'h030;

    // Clocks

    real clk_period = 0.941;
    logic clk = 1'b0;
    logic pclk = 1'b0;
    int cycle = 0;

    initial begin
        real period_ns;
        if ($value$plusargs("period_ns=%f", period_ns))
            clk_period = period_ns;
        forever begin
            #(clk_period / 2.0) clk = 1'b1;
            #(clk_period - clk_period / 2.0) clk = 1'b0;
        end
    end

    initial begin
        #3.3;
        forever begin
            #(PCLK_PERIOD / 2.0) pclk = 1'b1;
            #(PCLK_PERIOD / 2.0) pclk = 1'b0;
        end
    end

    always @(posedge clk) cycle <= cycle + 1;

    // Failures

    int failures = 0;
    string first_failure = "";

    function automatic void fail(input string message);
        $display("BENCH ERROR [cycle %0d] %s", cycle, message);
        if (failures == 0)
            first_failure = message;
        failures++;
    endfunction

    int watchdog = 20000;

    initial void'($value$plusargs("watchdog=%d", watchdog));

    always @(posedge clk)
        if (cycle >= watchdog) begin
            fail($sformatf("watchdog: the run has not ended by cycle %0d", watchdog));
            $finish;
        end

    final begin
        if (failures == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL: %0d failed checks, first: %s", failures, first_failure);
    end

    // Block under test, alone in its column as instance 0

    logic rst_n = 1'b0;
    logic presetn = 1'b0;
    logic test_mode = 1'b1;

    logic        sec_tvalid = 1'b0, sec_tready;
    logic [63:0] sec_tdata;
    logic        wgt_tvalid = 1'b0, wgt_tready;
    logic [63:0] wgt_tdata;

    logic        iq_valid, iq_first, iq_last;
    logic [14:0] iq_i, iq_q;
    logic [1:0]  iq_carrier;
    logic [2:0]  iq_antenna;
    logic [3:0]  iq_symbol;
    logic [7:0]  scan_out;

    logic        apb_psel = 1'b0, apb_penable = 1'b0, apb_pwrite = 1'b0;
    logic [15:0] apb_paddr = '0;
    logic [31:0] apb_pwdata = '0;
    logic [31:0] apb_prdata;
    logic        apb_pready, apb_pslverr;

    logic        south_psel, south_penable, south_pwrite;
    logic [15:0] south_paddr;
    logic [31:0] south_pwdata;
    logic        south_sync;
    logic [3:0]  south_symbol, south_subframe;

    fhgw dut (
        .clk            (clk),
        .pclk           (pclk),
        .rst_n          (rst_n),
        .presetn        (presetn),
        .scan_en        (1'b0),
        .test_mode      (test_mode),
        .scan_in        (8'd0),
        .scan_out       (scan_out),
        .inst_id        (3'd0),
        .sec_tdata      (sec_tdata),
        .sec_tvalid     (sec_tvalid),
        .sec_tlast      (1'b1),
        .sec_tuser      (1'b0),
        .sec_tready     (sec_tready),
        .wgt_tdata      (wgt_tdata),
        .wgt_tvalid     (wgt_tvalid),
        .wgt_tlast      (1'b1),
        .wgt_tuser      (1'b0),
        .wgt_tready     (wgt_tready),
        .iq_valid       (iq_valid),
        .iq_ready       (1'b1),
        .iq_i           (iq_i),
        .iq_q           (iq_q),
        .iq_carrier     (iq_carrier),
        .iq_antenna     (iq_antenna),
        .iq_symbol      (iq_symbol),
        .iq_first       (iq_first),
        .iq_last        (iq_last),
        .n_apb_psel     (apb_psel),
        .n_apb_penable  (apb_penable),
        .n_apb_pwrite   (apb_pwrite),
        .n_apb_paddr    (apb_paddr),
        .n_apb_pwdata   (apb_pwdata),
        .n_apb_prdata   (apb_prdata),
        .n_apb_pready   (apb_pready),
        .n_apb_pslverr  (apb_pslverr),
        .n_tim_sync     (1'b0),
        .n_tim_symbol   (4'd0),
        .n_tim_subframe (4'd0),
        .s_apb_psel     (south_psel),
        .s_apb_penable  (south_penable),
        .s_apb_pwrite   (south_pwrite),
        .s_apb_paddr    (south_paddr),
        .s_apb_pwdata   (south_pwdata),
        .s_apb_prdata   (32'd0),
        .s_apb_pready   (1'b0),
        .s_apb_pslverr  (1'b0),
        .s_tim_sync     (south_sync),
        .s_tim_symbol   (south_symbol),
        .s_tim_subframe (south_subframe)
    );

    // Streams
    // Every beat is a data beat with tlast and no header before it, so the
    // parsers drop each one as a framing fault of its own.
    logic offer = 1'b1;
    int sec_taken = 0;
    int wgt_taken = 0;

    initial begin
        int seed;
        if ($value$plusargs("seed=%d", seed))
            void'($urandom(seed));
        sec_tdata = {$urandom, $urandom};
        wgt_tdata = {$urandom, $urandom};
    end

    always @(posedge clk) begin
        if (sec_tvalid && sec_tready) begin
            sec_tdata <= {$urandom, $urandom};
            if (rst_n)
                sec_taken <= sec_taken + 1;
        end
        if (!sec_tvalid || sec_tready)
            sec_tvalid <= offer;
    end

    always @(posedge clk) begin
        if (wgt_tvalid && wgt_tready) begin
            wgt_tdata <= {$urandom, $urandom};
            if (rst_n)
                wgt_taken <= wgt_taken + 1;
        end
        if (!wgt_tvalid || wgt_tready)
            wgt_tvalid <= offer;
    end

    // Ports closed at every edge with rst_n low
    always @(posedge clk)
        if (!rst_n) begin
            if (sec_tvalid && sec_tready) fail("section beat taken at a clk edge with rst_n low");
            if (wgt_tvalid && wgt_tready) fail("weight beat taken at a clk edge with rst_n low");
            if (sec_tready) fail("sec_tready high at a clk edge with rst_n low");
            if (wgt_tready) fail("wgt_tready high at a clk edge with rst_n low");
        end

    // APB master

    task automatic apb_access(input logic write, input logic [11:0] offset, input logic [31:0] value,
                              output logic [31:0] read_data, output logic error, output logic answered);
        int waited = 0;
        @(posedge pclk);
        #1;
        apb_psel = 1'b1;
        apb_pwrite = write;
        apb_paddr = {4'd0, offset};
        apb_pwdata = value;
        @(posedge pclk);
        #1;
        apb_penable = 1'b1;
        do begin
            @(posedge pclk);
            #1;
            waited++;
        end while (!apb_pready && waited < ANSWER_TIMEOUT);
        answered = apb_pready;
        read_data = apb_prdata;
        error = apb_pslverr;
        @(posedge pclk);
        #1;
        apb_psel = 1'b0;
        apb_penable = 1'b0;

        // an access dropped without an answer keeps penable low for three cycles
        if (!answered)
            repeat (3) @(posedge pclk);
    endtask

    task automatic expect_read(input logic [11:0] offset, input logic [31:0] value, input string what);
        logic [31:0] data;
        logic error, answered;
        apb_access(1'b0, offset, 32'd0, data, error, answered);
        if (!answered)
            fail($sformatf("%s: read of %03x not answered in %0d pclk cycles", what, offset, ANSWER_TIMEOUT));
        else if (error)
            fail($sformatf("%s: read of %03x answered with pslverr", what, offset));
        else if (data != value)
            fail($sformatf("%s: read of %03x gave %08x, expected %08x", what, offset, data, value));
    endtask

    task automatic expect_write(input logic [11:0] offset, input logic [31:0] value, input string what);
        logic [31:0] data;
        logic error, answered;
        apb_access(1'b1, offset, value, data, error, answered);
        if (!answered)
            fail($sformatf("%s: write of %03x not answered in %0d pclk cycles", what, offset, ANSWER_TIMEOUT));
        else if (error)
            fail($sformatf("%s: write of %03x answered with pslverr", what, offset));
    endtask

    task automatic expect_refused(input logic [11:0] offset, input string what);
        logic [31:0] data;
        logic error, answered;
        apb_access(1'b0, offset, 32'd0, data, error, answered);
        if (!answered)
            fail($sformatf("%s: read of %03x not answered in %0d pclk cycles", what, offset, ANSWER_TIMEOUT));
        else if (!error || data != 32'd0)
            fail($sformatf("%s: read of %03x gave %08x with pslverr %0d, expected a refusal",
                           what, offset, data, error));
    endtask

    // Reset of the core domain
    // rst_n changes between edges, at a fraction of the clk period after one.
    int sec_base = 0;
    int wgt_base = 0;

    task automatic release_core(input real offset);
        @(posedge clk);
        #(offset * clk_period);
        rst_n = 1'b1;
        sec_base = sec_taken;
        wgt_base = wgt_taken;

        #0.01;
        if (sec_tready || wgt_tready)
            fail("tready high after rst_n rose, before the next clk edge");

        @(posedge clk);
        #0.01;
        if (!sec_tready) fail("sec_tready low after the first clk edge after rst_n rose");
        if (!wgt_tready) fail("wgt_tready low after the first clk edge after rst_n rose");
    endtask

    task automatic pulse_core(input real fall_offset, input real rise_offset);
        realtime fall_time;

        // a cycle in which both ports are ready, so that the next edge would take a beat
        for (int tries = 0; tries < 16; tries++) begin
            @(posedge clk);
            #(fall_offset * clk_period);
            if (sec_tready && wgt_tready)
                break;
        end
        rst_n = 1'b0;
        fall_time = $realtime;

        #0.01;
        if (sec_tready || wgt_tready)
            fail("tready high while rst_n is low, before the next clk edge");

        expect_refused(SCRATCH, "access while rst_n is low");

        if ($realtime - fall_time < RESET_LENGTH)
            #(RESET_LENGTH - ($realtime - fall_time));
        release_core(rise_offset);
    endtask

    // Registers and counters after a reset
    task automatic check_round(input int round);
        logic [31:0] pattern = $urandom;
        int sections = sec_taken - sec_base;
        int weights = wgt_taken - wgt_base;

        if (sections == 0) fail($sformatf("round %0d: no section beat taken after rst_n rose", round));
        if (weights == 0) fail($sformatf("round %0d: no weight beat taken after rst_n rose", round));

        expect_read(ID, ID_VALUE, $sformatf("round %0d: ID", round));
        expect_read(SCRATCH, 32'd0, $sformatf("round %0d: SCRATCH after reset", round));
        expect_read(COUNT_SEC_FRAMING, 32'(sections), $sformatf("round %0d: COUNT2 (SEC_FRAMING)", round));
        expect_read(COUNT_WGT_ORDER, 32'(weights), $sformatf("round %0d: COUNT4 (WGT_ORDER)", round));
        expect_read(STATUS, 32'h14, $sformatf("round %0d: STATUS", round));
        expect_write(SCRATCH, pattern, $sformatf("round %0d: SCRATCH", round));
        expect_read(SCRATCH, pattern, $sformatf("round %0d: SCRATCH read-back", round));
        $display("BENCH round %0d: %0d section and %0d weight beats counted", round, sections, weights);
    endtask

    // Sequence

    real fall_offsets [4] = '{0.2, 0.5, 0.8, 0.35};
    real rise_offsets [4] = '{0.7, 0.3, 0.1, 0.9};

    initial begin
        $display("BENCH run: test_mode, clk %.3f ns, pclk %.3f ns", clk_period, PCLK_PERIOD);

        // power-on, beats on offer throughout
        #(RESET_LENGTH);
        presetn = 1'b1;
        release_core(0.5);

        for (int round = 0; round < 4; round++) begin
            offer = 1'b1;
            repeat (150) @(posedge clk);
            offer = 1'b0;
            repeat (40) @(posedge clk);
            check_round(round);

            // the first two resets meet idle streams, the last two busy ones
            offer = round >= 2;
            repeat (20) @(posedge clk);
            pulse_core(fall_offsets[round], rise_offsets[round]);
        end

        offer = 1'b1;
        repeat (150) @(posedge clk);
        offer = 1'b0;
        repeat (40) @(posedge clk);
        check_round(4);

        $display("BENCH ended at cycle %0d", cycle);
        $finish;
    end

endmodule
