// Self-checking testbench of fhgw; +test=NAME selects a run of tests/cases/NAME

`timescale 1ns/1ps

module fhgw_tb;

    localparam int SLOTS = 6;
    localparam int SAMPLES = 2048;
    localparam real PCLK_PERIOD = 8.0;
    localparam real RESET_LENGTH = 16 * PCLK_PERIOD;

    localparam int FLAG_FIGURES = 1;
    localparam int FLAG_BUBBLES = 2;
    localparam int FLAG_NOISE = 4;
    localparam int FLAG_OPEN_TAIL = 8;

    localparam logic [31:0] ID_VALUE = 32'h46480001;

    // Run selection

    string test;
    string folder;
    logic [31:0] parameters [0:15];
    int watchdog, dut_position, dut_id, flags, end_cycle, events_from;
    int sync_count, apb_count, ready_count, expect_count, reset_count, latency_count;

    logic [127:0] sync_table [0:63];
    logic [223:0] expect_table [0:1023];
    logic [31:0]  sample_table [0:65535];
    logic [191:0] apb_table [0:1023];
    logic [95:0]  ready_table [0:63];
    logic [63:0]  reset_table [0:15];
    logic [63:0]  latency_table [0:15];

    // Clocks

    real clk_period = 0.941;
    logic clk = 1'b0;
    logic pclk = 1'b0;
    int cycle = 0;
    int pclk_edges = 0;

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
    always @(posedge pclk) pclk_edges <= pclk_edges + 1;

    // the power-on reset flushes stray answers of a random start by then
    real quiet_after = RESET_LENGTH + 0.5;

    // Failures

    int failures = 0;
    string first_failure = "";

    function automatic void fail(input string message);
        $display("BENCH ERROR [cycle %0d] %s", cycle, message);
        if (failures == 0)
            first_failure = message;
        failures++;
    endfunction

    // Block under test

    logic rst_n = 1'b0;
    logic test_mode = 1'b0;
    logic presetn = 1'b0;
    logic presetn_column = 1'b0;
    logic [2:0] inst_id;

    logic        sec_tvalid, sec_tready, sec_tlast, sec_tuser;
    logic [63:0] sec_tdata;
    logic        wgt_tvalid, wgt_tready, wgt_tlast, wgt_tuser;
    logic [63:0] wgt_tdata;
    logic        iq_valid, iq_ready, iq_first, iq_last;
    logic [14:0] iq_i, iq_q;
    logic [1:0]  iq_carrier;
    logic [2:0]  iq_antenna;
    logic [3:0]  iq_symbol;
    logic [7:0]  scan_out;

    logic [50:0] dut_request_in, dut_request_out;
    logic [33:0] dut_answer_in, dut_answer_out;
    logic [8:0]  dut_timing_in, dut_timing_out;

    fhgw dut (
        .clk            (clk),
        .pclk           (pclk),
        .rst_n          (rst_n),
        .presetn        (presetn),
        .scan_en        (1'b0),
        .test_mode      (test_mode),
        .scan_in        (8'd0),
        .scan_out       (scan_out),
        .inst_id        (inst_id),
        .sec_tdata      (sec_tdata),
        .sec_tvalid     (sec_tvalid),
        .sec_tready     (sec_tready),
        .sec_tlast      (sec_tlast),
        .sec_tuser      (sec_tuser),
        .wgt_tdata      (wgt_tdata),
        .wgt_tvalid     (wgt_tvalid),
        .wgt_tready     (wgt_tready),
        .wgt_tlast      (wgt_tlast),
        .wgt_tuser      (wgt_tuser),
        .iq_valid       (iq_valid),
        .iq_ready       (iq_ready),
        .iq_i           (iq_i),
        .iq_q           (iq_q),
        .iq_carrier     (iq_carrier),
        .iq_antenna     (iq_antenna),
        .iq_symbol      (iq_symbol),
        .iq_first       (iq_first),
        .iq_last        (iq_last),
        .n_apb_psel     (dut_request_in[50]),
        .n_apb_penable  (dut_request_in[49]),
        .n_apb_pwrite   (dut_request_in[48]),
        .n_apb_paddr    (dut_request_in[47:32]),
        .n_apb_pwdata   (dut_request_in[31:0]),
        .n_apb_prdata   (dut_answer_out[33:2]),
        .n_apb_pready   (dut_answer_out[1]),
        .n_apb_pslverr  (dut_answer_out[0]),
        .n_tim_sync     (dut_timing_in[8]),
        .n_tim_symbol   (dut_timing_in[7:4]),
        .n_tim_subframe (dut_timing_in[3:0]),
        .s_apb_psel     (dut_request_out[50]),
        .s_apb_penable  (dut_request_out[49]),
        .s_apb_pwrite   (dut_request_out[48]),
        .s_apb_paddr    (dut_request_out[47:32]),
        .s_apb_pwdata   (dut_request_out[31:0]),
        .s_apb_prdata   (dut_answer_in[33:2]),
        .s_apb_pready   (dut_answer_in[1]),
        .s_apb_pslverr  (dut_answer_in[0]),
        .s_tim_sync     (dut_timing_out[8]),
        .s_tim_symbol   (dut_timing_out[7:4]),
        .s_tim_subframe (dut_timing_out[3:0])
    );

    // Column of six instances, the block in slot dut_position

    logic [50:0] request [0:SLOTS];
    logic [33:0] answer [0:SLOTS];
    logic [8:0]  timing [0:SLOTS];
    logic [50:0] neighbour_request [0:SLOTS-1];
    logic [33:0] neighbour_answer [0:SLOTS-1];
    logic [8:0]  neighbour_timing [0:SLOTS-1];
    logic [2:0]  neighbour_id [0:SLOTS-1];
    logic [50:0] master_request = '0;
    logic [8:0]  master_timing = '0;

    for (genvar slot = 0; slot < SLOTS; slot++) begin : column
        fhgw_tb_neighbour neighbour (
            .clk         (clk),
            .pclk        (pclk),
            .presetn     (presetn_column),
            .inst_id     (neighbour_id[slot]),
            .request_in  (request[slot]),
            .request_out (neighbour_request[slot]),
            .answer_in   (answer[slot+1]),
            .answer_out  (neighbour_answer[slot]),
            .timing_in   (timing[slot]),
            .timing_out  (neighbour_timing[slot])
        );
    end

    always_comb begin
        request[0] = master_request;
        timing[0] = master_timing;
        answer[SLOTS] = '0;
        for (int slot = 0; slot < SLOTS; slot++) begin
            request[slot+1] = slot == dut_position ? dut_request_out : neighbour_request[slot];
            timing[slot+1] = slot == dut_position ? dut_timing_out : neighbour_timing[slot];
            answer[slot] = slot == dut_position ? dut_answer_out : neighbour_answer[slot];
        end
        dut_request_in = request[dut_position];
        dut_timing_in = timing[dut_position];
        dut_answer_in = answer[dut_position+1];
    end

    function automatic int slot_of(input int id);
        for (int slot = 0; slot < SLOTS; slot++)
            if (slot != dut_position && neighbour_id[slot] == 3'(id))
                return slot;
        return -1;
    endfunction

    // Case files

    initial begin
        if (!$value$plusargs("test=%s", test))
            test = "workload";
        folder = {"tests/cases/", test, "/"};
        $readmemh({folder, "run.hex"}, parameters);
        watchdog = int'(parameters[0]);
        dut_position = int'(parameters[1]);
        dut_id = int'(parameters[2]);
        flags = int'(parameters[3]);
        sync_count = int'(parameters[4]);
        apb_count = int'(parameters[7]);
        ready_count = int'(parameters[8]);
        expect_count = int'(parameters[9]);
        reset_count = int'(parameters[10]);
        end_cycle = int'(parameters[11]);
        latency_count = int'(parameters[12]);
        events_from = int'(parameters[13]);
        if (sync_count > 0) $readmemh({folder, "sync.hex"}, sync_table);
        if (expect_count > 0) $readmemh({folder, "expect.hex"}, expect_table);
        $readmemh({folder, "samples.hex"}, sample_table);
        if (apb_count > 0) $readmemh({folder, "apb.hex"}, apb_table);
        if (ready_count > 0) $readmemh({folder, "ready.hex"}, ready_table);
        if (reset_count > 0) $readmemh({folder, "reset.hex"}, reset_table);
        if (latency_count > 0) $readmemh({folder, "latency.hex"}, latency_table);

        inst_id = 3'(dut_id);
        begin
            automatic int id = 0;
            for (int slot = 0; slot < SLOTS; slot++) begin
                if (slot == dut_position) begin
                    neighbour_id[slot] = 3'd7;
                    continue;
                end
                if (id == dut_id)
                    id++;
                neighbour_id[slot] = 3'(id);
                id++;
            end
        end
        $display("BENCH run %s: block in slot %0d with inst_id %0d, clk %.3f ns", test, dut_position,
                 dut_id, clk_period);
    end

    // Watchdog

    always @(posedge clk)
        if (cycle >= watchdog) begin
            fail($sformatf("watchdog: the run has not ended by cycle %0d", watchdog));
            $finish;
        end

    // Resets

    logic core_in_reset = 1'b1;
    logic abort_streams = 1'b0;
    int   abort_end = 0;
    int   reset_fall_cycle = 0;
    int   reset_rise_cycle = -1;

    task automatic hold_resets(input logic core, input logic apb, input logic neighbours,
                               input real length);
        if (core) begin
            rst_n = 1'b0;
            reset_fall_cycle = cycle;
            core_in_reset = 1'b1;
        end
        if (apb) begin
            presetn = 1'b0;
        end
        if (neighbours)
            presetn_column = 1'b0;
        #(length);
        if (core) begin
            rst_n = 1'b1;
            reset_rise_cycle = cycle;
        end
        if (apb) begin
            presetn = 1'b1;
        end
        if (neighbours)
            presetn_column = 1'b1;
    endtask

    // Power-on: both domains and the neighbours from a random start
    initial begin
        #(RESET_LENGTH);
        rst_n = 1'b1;
        presetn = 1'b1;
        presetn_column = 1'b1;
        reset_rise_cycle = cycle;
    end

    always @(posedge clk)
        if (rst_n && core_in_reset && cycle > reset_rise_cycle + 8)
            core_in_reset <= 1'b0;

    // Ready and valid are low while the core is held in reset, allowing for
    // the four-flop reset chain at both ends.
    always @(posedge clk) begin
        if (!rst_n && cycle >= reset_fall_cycle + 8) begin
            if (iq_valid) fail("iq_valid high while rst_n is asserted");
            if (sec_tready) fail("sec_tready high while rst_n is asserted");
            if (wgt_tready) fail("wgt_tready high while rst_n is asserted");
        end
        if (rst_n && !test_mode && reset_rise_cycle >= 0 && cycle <= reset_rise_cycle + 3 && cycle > 8) begin
            if (iq_valid) fail("iq_valid high before the core reset chain has released");
            if (sec_tready) fail("sec_tready high before the core reset chain has released");
            if (wgt_tready) fail("wgt_tready high before the core reset chain has released");
        end
    end

    // No stream beat is taken at a clk edge at which the core reset holds the
    // logic: from the fifth edge after rst_n falls to the fourth after it
    // rises, as the four-flop chain passes it on, and in test_mode at every
    // edge with rst_n low.
    logic [3:0] core_reset_chain = 4'b1111;

    always @(posedge clk) begin
        if (test_mode ? !rst_n : core_reset_chain[3]) begin
            if (sec_tvalid && sec_tready) fail("section beat taken at a clk edge at which the core reset holds the logic");
            if (wgt_tvalid && wgt_tready) fail("weight beat taken at a clk edge at which the core reset holds the logic");
        end
        core_reset_chain <= {core_reset_chain[2:0], !rst_n};
    end

    // Streams

    int sec_errors, wgt_errors;
    logic sec_done, wgt_done;

    fhgw_tb_stream #(.NAME("sec")) sections (
        .clk(clk), .cycle(cycle), .bubbles((flags & FLAG_BUBBLES) != 0),
        .abort(abort_streams), .abort_end(abort_end),
        .tvalid(sec_tvalid), .tdata(sec_tdata), .tlast(sec_tlast), .tuser(sec_tuser),
        .tready(sec_tready), .done(sec_done), .errors(sec_errors));

    fhgw_tb_stream #(.NAME("wgt")) weights (
        .clk(clk), .cycle(cycle), .bubbles((flags & FLAG_BUBBLES) != 0),
        .abort(abort_streams), .abort_end(abort_end),
        .tvalid(wgt_tvalid), .tdata(wgt_tdata), .tlast(wgt_tlast), .tuser(wgt_tuser),
        .tready(wgt_tready), .done(wgt_done), .errors(wgt_errors));

    // Timing bus at the top of the column

    int sync_next = 0;
    int sync_seen_cycle [0:63];

    always @(posedge clk) begin
        logic [8:0] value;
        value = (flags & FLAG_NOISE) != 0 ? {1'b0, 8'($urandom)} : 9'd0;
        if (sync_next < sync_count
            && cycle + 1 == int'(sync_table[sync_next][127:96]) - dut_position) begin
            value = {1'b1, 4'(sync_table[sync_next][3:0]), 4'(sync_table[sync_next][35:32])};
            sync_next <= sync_next + 1;
        end
        master_timing <= value;
    end

    // sync cycle as seen at the block's north port
    int dut_sync_count = 0;
    always @(posedge clk)
        if (dut_timing_in[8] && cycle > SLOTS) begin
            if (dut_sync_count < sync_count
                && cycle != int'(sync_table[dut_sync_count][127:96]))
                fail($sformatf("sync %0d reached the north port in cycle %0d, expected %0d",
                               dut_sync_count, cycle, int'(sync_table[dut_sync_count][127:96])));
            if (dut_sync_count < 64)
                sync_seen_cycle[dut_sync_count] = cycle;
            dut_sync_count <= dut_sync_count + 1;
        end

    // iq_ready

    int ready_next = 0;
    int ready_mode = 0;
    int ready_parameter = 0;
    int burst_left = 0;
    logic burst_high = 1'b1;

    initial iq_ready = 1'b1;

    always @(posedge clk) begin
        automatic int mode = ready_mode;
        automatic int parameter_value = ready_parameter;
        automatic logic value;
        if (ready_next < ready_count && cycle + 1 >= int'(ready_table[ready_next][95:64])) begin
            mode = int'(ready_table[ready_next][63:32]);
            parameter_value = int'(ready_table[ready_next][31:0]);
            ready_mode <= mode;
            ready_parameter <= parameter_value;
            ready_next <= ready_next + 1;
        end
        case (mode)
            0: value = 1'b1;
            1: value = 1'b0;
            2: value = $urandom_range(255) < parameter_value;
            3: value = (cycle + 1) % parameter_value == 0;
            default: begin
                // high runs of 1 to 40 cycles, low runs of 1 to 6
                if (burst_left == 0) begin
                    value = !burst_high;
                    burst_high <= value;
                    burst_left <= value ? $urandom_range(39) : $urandom_range(5);
                end else begin
                    value = burst_high;
                    burst_left <= burst_left - 1;
                end
            end
        endcase
        iq_ready <= value;
    end

    // Samples

    logic [31:0] crc_table [0:255];

    initial
        for (int byte_value = 0; byte_value < 256; byte_value++) begin
            automatic logic [31:0] crc = 32'(byte_value);
            for (int bit_number = 0; bit_number < 8; bit_number++)
                crc = crc[0] ? (crc >> 1) ^ 32'hEDB88320 : crc >> 1;
            crc_table[byte_value] = crc;
        end

    function automatic logic [31:0] crc_word(input logic [31:0] crc, input logic [31:0] word);
        for (int byte_number = 0; byte_number < 4; byte_number++)
            crc = crc_table[8'(crc) ^ word[8*byte_number +: 8]] ^ (crc >> 8);
        return crc;
    endfunction

    int          expect_next = 0;
    int          sample_number = 0;
    logic [31:0] crc_running = 32'hFFFFFFFF;
    int          transform_errors = 0;
    logic [31:0] first_words [0:7];
    int          sync_first_sample [0:63];
    int          sync_last_sample [0:63];
    int          samples_taken = 0;
    logic        iq_held = 1'b0;
    logic [30:0] iq_held_value;
    logic [12:0] iq_held_tags;

    initial
        for (int sync = 0; sync < 64; sync++) begin
            sync_first_sample[sync] = -1;
            sync_last_sample[sync] = -1;
            sync_seen_cycle[sync] = -1;
        end

    // an offered sample stays, unchanged, until it is taken
    always @(posedge clk) begin
        if (iq_held && core_in_reset == 1'b0) begin
            if (!iq_valid)
                fail("iq_valid fell before its sample was taken");
            else if ({iq_i, iq_q, iq_first} != iq_held_value
                     || {iq_carrier, iq_antenna, iq_symbol, iq_last, 3'd0} != iq_held_tags)
                fail("sample changed while iq_valid waited for iq_ready");
        end
        iq_held <= iq_valid && !iq_ready && rst_n;
        iq_held_value <= {iq_i, iq_q, iq_first};
        iq_held_tags <= {iq_carrier, iq_antenna, iq_symbol, iq_last, 3'd0};
    end

    // outputs from a random start are not judged before the reset has acted
    always @(posedge clk)
        if (iq_valid && iq_ready && cycle >= 8) begin
            samples_taken <= samples_taken + 1;
            take_sample();
        end

    task automatic take_sample();
        logic [223:0] entry;
        logic [31:0] word, expected_word;
        int sync, offset;
        word = {1'b0, iq_i, 1'b0, iq_q};
        if (expect_next >= expect_count) begin
            if ((flags & FLAG_OPEN_TAIL) == 0 && transform_errors < 4) begin
                fail($sformatf("unexpected sample (carrier %0d antenna %0d symbol %0d) after all expected transforms",
                               iq_carrier, iq_antenna, iq_symbol));
                transform_errors++;
            end
            return;
        end
        entry = expect_table[expect_next];
        sync = int'(entry[159:128]);
        offset = int'(entry[191:160]);
        if (sample_number == 0 && sync_first_sample[sync] < 0)
            sync_first_sample[sync] = cycle;
        if (iq_carrier != 2'(entry[127:96]) || iq_antenna != 3'(entry[95:64])
            || iq_symbol != 4'(entry[63:32])) begin
            if (transform_errors < 4)
                fail($sformatf("transform %0d sample %0d tagged carrier %0d antenna %0d symbol %0d, expected %0d %0d %0d",
                               expect_next, sample_number, iq_carrier, iq_antenna, iq_symbol,
                               int'(entry[127:96]), int'(entry[95:64]), int'(entry[63:32])));
            transform_errors++;
        end
        if (iq_first != (sample_number == 0) || iq_last != (sample_number == SAMPLES - 1)) begin
            if (transform_errors < 4)
                fail($sformatf("transform %0d sample %0d: iq_first %0d iq_last %0d", expect_next,
                               sample_number, iq_first, iq_last));
            transform_errors++;
        end
        if (offset != -1) begin
            expected_word = sample_table[offset + sample_number];
            if (word != expected_word) begin
                if (transform_errors < 4)
                    fail($sformatf("transform %0d (sync %0d carrier %0d antenna %0d) sample %0d: got i %0d q %0d, expected i %0d q %0d",
                                   expect_next, sync, int'(entry[127:96]), int'(entry[95:64]),
                                   sample_number, $signed(word[30:16]), $signed(word[14:0]),
                                   $signed(expected_word[30:16]), $signed(expected_word[14:0])));
                transform_errors++;
            end
        end
        if (sample_number < 8)
            first_words[sample_number] = word;
        crc_running = crc_word(crc_running, word);
        sample_number++;
        if (sample_number == SAMPLES) begin
            if (~crc_running != entry[223:192]) begin
                fail($sformatf("transform %0d (sync %0d carrier %0d antenna %0d symbol %0d): CRC %08x, expected %08x; first samples (i q): %0d %0d, %0d %0d, %0d %0d, %0d %0d",
                               expect_next, sync, int'(entry[127:96]), int'(entry[95:64]),
                               int'(entry[63:32]), ~crc_running, entry[223:192],
                               $signed(first_words[0][30:16]), $signed(first_words[0][14:0]),
                               $signed(first_words[1][30:16]), $signed(first_words[1][14:0]),
                               $signed(first_words[2][30:16]), $signed(first_words[2][14:0]),
                               $signed(first_words[3][30:16]), $signed(first_words[3][14:0])));
            end
            sync_last_sample[sync] = cycle;
            expect_next++;
            sample_number = 0;
            crc_running = 32'hFFFFFFFF;
        end
    endtask

    // After a core reset the transforms that it may cut are dropped.
    task automatic drop_cut_transforms();
        if (sample_number > 0 && expect_next < expect_count && !expect_table[expect_next][0])
            fail($sformatf("core reset cut transform %0d, which the case does not allow", expect_next));
        if (sample_number > 0 && expect_next < expect_count
            && int'(expect_table[expect_next][191:160]) == -1)
            $display("BENCH note: transform %0d was cut after %0d samples, with no full samples to check them",
                     expect_next, sample_number);
        sample_number = 0;
        crc_running = 32'hFFFFFFFF;
        while (expect_next < expect_count && expect_table[expect_next][0])
            expect_next++;
    endtask

    // Pass-through of the timing bus, one clk cycle every cycle

    logic [8:0] timing_in_previous;
    int timing_checks = 0;

    always @(posedge clk) begin
        if (cycle > 2 && dut_timing_out != timing_in_previous) begin
            if (timing_checks < 4)
                fail($sformatf("s_tim %03x, expected n_tim of the cycle before, %03x", dut_timing_out,
                               timing_in_previous));
            timing_checks++;
        end
        timing_in_previous <= dut_timing_in;
    end

    // Pass-through of the APB chain, one pclk cycle each way

    logic [50:0] request_previous;
    logic [33:0] answer_previous;
    logic [2:0]  addressed_history = '0;
    int apb_pass_errors = 0;

    function automatic string reset_name(input int which);
        return which == 1 ? string'("rst_n") : which == 2 ? string'("presetn") : string'("both resets");
    endfunction

    function automatic logic addresses_dut(input logic [50:0] value);
        logic [3:0] target = value[47:44];
        return value[50] && (target == 4'(dut_id) || (dut_id == 0 && target >= 4'd6));
    endfunction

    always @(posedge pclk) begin
        if (pclk_edges > 1) begin
            if (dut_request_out != request_previous) begin
                if (apb_pass_errors < 4)
                    fail($sformatf("s_apb request %013x, expected the north request of the cycle before, %013x",
                                   dut_request_out, request_previous));
                apb_pass_errors++;
            end
            // a random start may send stray answers until the power-on reset is over
            if ($realtime > quiet_after && (dut_answer_out & answer_previous) != answer_previous) begin
                if (apb_pass_errors < 4)
                    fail($sformatf("n_apb answer %09x lost bits of the south answer of the cycle before, %09x",
                                   dut_answer_out, answer_previous));
                apb_pass_errors++;
            end
            if ($realtime > quiet_after && addressed_history == 3'd0 && !addresses_dut(dut_request_in)
                && dut_answer_out != answer_previous) begin
                if (apb_pass_errors < 4)
                    fail($sformatf("n_apb answer %09x while the block was not addressed, expected %09x",
                                   dut_answer_out, answer_previous));
                apb_pass_errors++;
            end
        end
        request_previous <= dut_request_in;
        answer_previous <= dut_answer_in;
        addressed_history <= {addressed_history[1:0], addresses_dut(dut_request_in)};
    end

    // APB master at the top of the column

    logic        command_valid = 1'b0;
    logic        command_write;
    logic [15:0] command_address;
    logic [31:0] command_data;
    int          command_hold;
    int          command_abort = 0;
    int          command_start_edge;
    int          command_done = 0;
    logic [31:0] result_data;
    logic        result_error;
    int          result_latency;
    int          master_state = 0;
    int          master_count;
    logic        master_pending = 1'b0;
    int          answers_seen = 0;

    always @(posedge pclk) begin
        case (master_state)
            0: if (command_valid && pclk_edges >= command_start_edge) begin
                master_request <= {1'b1, 1'b0, command_write, command_address, command_data};
                master_state <= 1;
            end
            1: begin
                master_request[49] <= 1'b1;
                master_pending <= 1'b1;
                master_count <= 0;
                master_state <= 2;
            end
            2: begin
                master_count <= master_count + 1;
                if (command_abort > 0 && master_count + 1 >= command_abort && !answer[0][1]) begin
                    // the master gives up on the access before its answer
                    master_request[50:49] <= 2'b00;
                    master_pending <= 1'b0;
                    result_data <= 'x;
                    result_error <= 1'bx;
                    master_state <= 4;
                end else if (answer[0][1]) begin
                    if ((command_write || answer[0][0]) && answer[0][33:2] != 0)
                        fail($sformatf("prdata %08x on the answer to a %s", answer[0][33:2],
                                       command_write ? string'("write") : string'("refused read")));
                    result_data <= answer[0][33:2];
                    result_error <= answer[0][0];
                    result_latency <= master_count + 1;
                    master_pending <= 1'b0;
                    master_count <= 0;
                    if (command_hold > 0) begin
                        master_state <= 3;
                    end else begin
                        master_request[50:49] <= 2'b00;
                        master_state <= 4;
                    end
                end else if (master_count > 400) begin
                    fail($sformatf("APB access to %04x not answered in 400 pclk cycles", command_address));
                    master_request[50:49] <= 2'b00;
                    master_pending <= 1'b0;
                    result_data <= 'x;
                    result_error <= 1'bx;
                    master_state <= 4;
                end
            end
            3: begin
                master_count <= master_count + 1;
                if (master_count + 1 >= command_hold) begin
                    master_request[50:49] <= 2'b00;
                    master_state <= 4;
                end
            end
            default: begin
                command_valid <= 1'b0;
                command_done <= command_done + 1;
                master_state <= 0;
            end
        endcase
    end

    // At the top of the column: one answer per access, and all zero in between
    always @(posedge pclk)
        if ($realtime > quiet_after) begin
            if (answer[0][1]) begin
                answers_seen <= answers_seen + 1;
                if (!master_pending)
                    fail($sformatf("stray APB answer at the master (prdata %08x, pslverr %0d)",
                                   answer[0][33:2], answer[0][0]));
            end else if (answer[0] != '0) begin
                fail($sformatf("APB answer signals %09x without pready", answer[0]));
            end
        end

    semaphore apb_lock = new(1);

    task automatic apb_access(input logic write, input logic [15:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output logic error,
                              input int hold = 0, input int start_edge = 0, input int abort = 0);
        int ticket;
        apb_lock.get(1);
        @(posedge pclk);
        #1;
        ticket = command_done + 1;
        command_write = write;
        command_address = address;
        command_data = data;
        command_hold = hold;
        command_abort = abort;
        command_start_edge = start_edge;
        command_valid = 1'b1;
        wait (command_done == ticket);
        read_data = result_data;
        error = result_error;
        apb_lock.put(1);
    endtask

    function automatic logic [15:0] register_address(input int id, input int offset);
        return 16'(id << 12 | offset);
    endfunction

    task automatic expect_read(input int id, input int offset, input logic [31:0] value,
                               input string what, input logic [31:0] mask = 32'hFFFFFFFF);
        logic [31:0] data;
        logic error;
        apb_access(1'b0, register_address(id, offset), 32'd0, data, error);
        if (error !== 1'b0)
            fail($sformatf("%s: read of %04x answered with pslverr", what, register_address(id, offset)));
        else if ((data & mask) != (value & mask))
            fail($sformatf("%s: read of %04x gave %08x, expected %08x (mask %08x)", what,
                           register_address(id, offset), data, value, mask));
    endtask

    task automatic expect_write(input int id, input int offset, input logic [31:0] value,
                                input string what);
        logic [31:0] data;
        logic error;
        apb_access(1'b1, register_address(id, offset), value, data, error);
        if (error !== 1'b0)
            fail($sformatf("%s: write of %04x answered with pslverr", what, register_address(id, offset)));
    endtask

    task automatic expect_error(input logic write, input int id, input int offset, input string what);
        logic [31:0] data;
        logic error;
        apb_access(write, register_address(id, offset), 32'hDEADBEEF, data, error);
        if (error !== 1'b1)
            fail($sformatf("%s: %s of %04x not answered with pslverr", what,
                           write ? string'("write") : string'("read"), register_address(id, offset)));
    endtask

    // Sleeping through the cycles keeps the simulation fast.
    task automatic wait_for_cycle(input int at);
        if (at - cycle > 4)
            #((at - cycle - 2) * clk_period);
        while (cycle < at)
            @(posedge clk);
    endtask

    // Register accesses of the case

    logic apb_done = 1'b0;

    initial begin
        #1;
        wait (rst_n);
        for (int number = 0; number < apb_count; number++) begin
            automatic logic [191:0] op = apb_table[number];
            automatic int at = int'(op[191:160]);
            automatic int kind = int'(op[159:128]);
            automatic logic [15:0] address = 16'(op[127:96]);
            automatic logic [31:0] value = op[95:64];
            automatic logic [31:0] mask = op[63:32];
            automatic logic [31:0] data;
            automatic logic error;
            wait_for_cycle(at);
            apb_access(kind == 0, address, value, data, error);
            if (error !== op[0])
                fail($sformatf("register access %0d (%04x): pslverr %0d, expected %0d", number, address,
                               error, op[0]));
            else if (kind == 1 && (data & mask) != (value & mask))
                fail($sformatf("register access %0d: %04x read %08x, expected %08x (mask %08x)",
                               number, address, data, value, mask));
            else if (kind == 2 && data == 0)
                fail($sformatf("register access %0d: %04x read 0, expected a count", number, address));
        end
        apb_done = 1'b1;
    end

    // Scenario resets, each 16 pclk periods, with the procedure that checks
    // the APB target while its domain is in reset

    int scenario_resets_done = 0;

    initial begin
        #1;
        for (int number = 0; number < reset_count; number++) begin
            automatic int at = int'(reset_table[number][63:32]);
            automatic int which = int'(reset_table[number][31:0]);
            wait_for_cycle(at);
            #0.3;
            fork
                hold_resets((which & 1) != 0, (which & 2) != 0, (which & 4) != 0, RESET_LENGTH - 0.1);
                if (test == "reset_core")
                    check_target_in_reset();
                // The packet engine keeps offering its beats until the ready
                // falls, and drops what is left a few edges later.
                if (which & 1) begin
                    repeat (8) @(posedge clk);
                    #0.1;
                    abort_end = at + 138;
                    abort_streams = 1'b1;
                    @(posedge clk);
                    #0.1 abort_streams = 1'b0;
                end
            join
            if (which & 1)
                drop_cut_transforms();
            scenario_resets_done = number + 1;
        end
    end

    // While the block is in reset its own accesses end with pslverr, and
    // accesses for the neighbours pass through it.
    task automatic check_target_in_reset();
        logic [31:0] data, value;
        logic error;
        int below = slot_of(3);
        #(5 * PCLK_PERIOD);
        apb_access(1'b0, register_address(dut_id, 'h004), 32'd0, data, error);
        if (error !== 1'b1)
            fail("own read during reset not answered with pslverr");
        value = $urandom;
        apb_access(1'b1, register_address(3, 'h004), value, data, error);
        if (error !== 1'b0)
            fail("write to the instance below the block failed during its reset");
        apb_access(1'b0, register_address(3, 'h004), 32'd0, data, error);
        if (error !== 1'b0 || data != value)
            fail($sformatf("read from the instance below the block during its reset: %08x pslverr %0d, expected %08x",
                           data, error, value));
        expect_read(0, 'h000, {16'hB0B0, 16'd0}, "instance above the block during its reset");
        if (below < 0)
            fail("no neighbour with inst_id 3");
        wait (rst_n && presetn);
        #(12 * PCLK_PERIOD);
        expect_read(dut_id, 'h000, ID_VALUE, "ID after the reset window");
        value = $urandom;
        expect_write(dut_id, 'h004, value, "SCRATCH after the reset window");
        expect_read(dut_id, 'h004, value, "SCRATCH after the reset window");
    endtask

    // End of run

    logic procedure_done = 1'b0;

    initial begin
        #1;
        if (test == "apb")
            register_procedure();
        else if (test == "reset_apb")
            reset_procedure();
        else if (test == "reset_core")
            wait (scenario_resets_done == reset_count);
        procedure_done = 1'b1;
    end

    logic run_complete = 1'b0;

    always @(posedge clk)
        if (procedure_done && apb_done && sec_done && wgt_done && cycle >= end_cycle
            && (expect_next >= expect_count || (flags & FLAG_OPEN_TAIL) != 0))
            run_complete <= 1'b1;

    initial begin
        wait (run_complete);
        repeat (200) @(posedge clk);
        report();
        $finish;
    end

    task automatic report();
        int worst_symbol = 0, worst_latency = 0;
        for (int sync = 0; sync < sync_count && sync < 64; sync++) begin
            int latency = sync_first_sample[sync] - sync_seen_cycle[sync];
            int length = sync_last_sample[sync] - sync_seen_cycle[sync];
            if (sync_first_sample[sync] < 0 || sync_seen_cycle[sync] < 0)
                continue;
            $display("BENCH sync %0d: cycle %0d, first sample after %0d, last after %0d cycles", sync,
                     sync_seen_cycle[sync], latency, length);
            if (latency > worst_latency) worst_latency = latency;
            if (length > worst_symbol) worst_symbol = length;
        end
        for (int number = 0; number < latency_count; number++) begin
            int sync = int'(latency_table[number][63:32]);
            int reference = int'(latency_table[number][31:0]);
            int latency = sync_first_sample[sync] - sync_seen_cycle[sync];
            int normal = sync_first_sample[reference] - sync_seen_cycle[reference];
            if (sync_first_sample[sync] < 0 || latency > normal)
                fail($sformatf("sync %0d: first sample after %0d cycles, sync %0d took %0d", sync, latency,
                               reference, normal));
        end
        if (flags & FLAG_FIGURES) begin
            if (worst_symbol == 0)
                fail("no symbol completed, so no figures");
            $display("FIGURE symbol_cycles %0d", worst_symbol);
            $display("FIGURE latency_cycles %0d", worst_latency);
        end
        if (expect_next < expect_count && (flags & FLAG_OPEN_TAIL) == 0)
            fail($sformatf("%0d of %0d expected transforms received", expect_next, expect_count));
        if (failures == 0 && sec_errors + wgt_errors > 0)
            first_failure = "stream timing, see BENCH ERROR lines";
        failures += sec_errors + wgt_errors;
        $display("BENCH %s: %0d samples taken, %0d transforms checked, %0d register accesses, %0d cycles",
                 test, samples_taken, expect_next, command_done, cycle);
    endtask

    final begin
        if (failures == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL: %0d failed checks in run %s, first: %s", failures, test, first_failure);
    end

    // Register file and pass-through

    int unmapped [8] = '{'h014, 'h018, 'h01C, 'h040, 'h044, 'h100, 'h800, 'hFFC};
    int stray [4] = '{6, 7, 9, 15};

    task automatic register_procedure();
        logic [31:0] data;
        logic error;
        int latency [0:SLOTS-1];
        wait (rst_n);
        #(20 * PCLK_PERIOD);

        // before the case's first event
        expect_read(dut_id, 'h000, ID_VALUE, "ID reset value");
        expect_read(dut_id, 'h004, 0, "SCRATCH reset value");
        expect_read(dut_id, 'h008, 32'h7FF, "IFFT_SCALE reset value");
        expect_read(dut_id, 'h00C, 0, "STATUS reset value");
        expect_read(dut_id, 'h010, 0, "TIMING reset value");
        for (int number = 0; number < 8; number++)
            expect_read(dut_id, 'h020 + 4 * number, 0, $sformatf("COUNT%0d reset value", number));
        expect_write(dut_id, 'h000, 32'h12345678, "write to ID");
        expect_read(dut_id, 'h000, ID_VALUE, "ID after a write");
        expect_write(dut_id, 'h010, 32'h1FF, "write to TIMING");
        expect_read(dut_id, 'h010, 0, "TIMING after a write");
        for (int number = 0; number < 8; number++)
            expect_write(dut_id, 'h020 + 4 * number, 32'hFFFFFFFF, "counter clear");
        expect_write(dut_id, 'h00C, 32'hFFFFFFFF, "STATUS clear");
        expect_read(dut_id, 'h00C, 0, "STATUS after a clear");
        expect_write(dut_id, 'h006, 32'h5A5AA5A5, "SCRATCH with paddr[1:0] set");
        expect_read(dut_id, 'h005, 32'h5A5AA5A5, "SCRATCH with paddr[1:0] set");
        expect_read(dut_id, 'h007, 32'h5A5AA5A5, "SCRATCH with paddr[1:0] set");
        foreach (unmapped[number]) begin
            expect_error(1'b1, dut_id, unmapped[number], "unmapped register");
            expect_error(1'b0, dut_id, unmapped[number], "unmapped register");
        end
        expect_read(dut_id, 'h004, 32'h5A5AA5A5, "SCRATCH after unmapped writes");
        expect_read(dut_id, 'h008, 32'h7FF, "IFFT_SCALE after unmapped writes");
        expect_read(dut_id, 'h00C, 0, "STATUS after unmapped writes");
        for (int number = 0; number < 8; number++)
            expect_read(dut_id, 'h020 + 4 * number, 0, "counters after unmapped writes");
        if (cycle >= events_from)
            fail($sformatf("register checks ran into the case's events, which start in cycle %0d",
                           events_from));

        for (int bit_number = 0; bit_number < 32; bit_number++) begin
            expect_write(dut_id, 'h004, 32'd1 << bit_number, "SCRATCH walking one");
            expect_read(dut_id, 'h004, 32'd1 << bit_number, "SCRATCH walking one");
        end
        expect_write(dut_id, 'h004, 32'hFFFFFFFF, "SCRATCH ones");
        expect_read(dut_id, 'h004, 32'hFFFFFFFF, "SCRATCH ones");
        expect_write(dut_id, 'h008, 32'hFFFFFFFF, "IFFT_SCALE ones");
        expect_read(dut_id, 'h008, 32'h7FF, "IFFT_SCALE keeps 11 bits");
        expect_write(dut_id, 'h008, 32'h00000555, "IFFT_SCALE");
        expect_read(dut_id, 'h008, 32'h555, "IFFT_SCALE");
        expect_write(dut_id, 'h008, 32'h000002AA, "IFFT_SCALE");
        expect_read(dut_id, 'h008, 32'h2AA, "IFFT_SCALE");
        expect_write(dut_id, 'h008, 32'h7FF, "IFFT_SCALE back to its reset value");

        // neighbours above and below, with the chain's latency
        for (int slot = 0; slot < SLOTS; slot++) begin
            int id;
            logic [31:0] value;
            latency[slot] = -1;
            if (slot == dut_position)
                continue;
            id = neighbour_id[slot];
            value = $urandom;
            expect_write(id, 'h004, value, $sformatf("neighbour %0d", id));
            apb_access(1'b0, register_address(id, 'h004), 0, data, error);
            if (error !== 1'b0 || data != value)
                fail($sformatf("neighbour %0d SCRATCH read %08x pslverr %0d, expected %08x", id, data,
                               error, value));
            latency[slot] = result_latency;
            expect_read(id, 'h000, {16'hB0B0, 13'd0, 3'(id)}, $sformatf("neighbour %0d ID", id));
            expect_error(1'b0, id, 'h00C, $sformatf("neighbour %0d unmapped", id));
        end
        for (int slot = 1; slot < SLOTS; slot++)
            if (slot != dut_position && latency[slot] >= 0 && latency[0] >= 0
                && latency[slot] - latency[0] != 2 * slot)
                fail($sformatf("neighbour in slot %0d answered after %0d pclk cycles, slot 0 after %0d",
                               slot, latency[slot], latency[0]));

        // instance numbers 6 to 15 are answered by inst_id 0 alone
        foreach (stray[number]) begin
            int answers_before = answers_seen;
            expect_error(stray[number] & 1, stray[number], 'h000, "stray instance number");
            #(20 * PCLK_PERIOD);
            if (answers_seen != answers_before + 1)
                fail($sformatf("instance %0d: %0d answers, expected one", stray[number],
                               answers_seen - answers_before));
        end
    endtask

    // Resets across the APB bridge

    int dut_penable_edges = 0;
    int dut_penable_edge_at = 0;
    int dut_answer_edge_at = 0;
    int dut_answers = 0;
    logic dut_penable_previous = 1'b0;

    always @(posedge pclk) begin
        if (dut_request_in[50] && dut_request_in[49] && !dut_penable_previous) begin
            dut_penable_edges <= dut_penable_edges + 1;
            dut_penable_edge_at <= pclk_edges;
        end
        dut_penable_previous <= dut_request_in[49];
        if (dut_answer_out[1] && addressed_history != 3'd0) begin
            dut_answers <= dut_answers + 1;
            dut_answer_edge_at <= pclk_edges;
        end
    end

    task automatic reset_procedure();
        logic [31:0] data;
        logic error;
        int hop_delay;

        // nothing stray may reach the master once the 16 periods are over
        wait (presetn && rst_n);
        #(20 * PCLK_PERIOD);

        expect_read(dut_id, 'h000, ID_VALUE, "ID after power-on");
        for (int slot = 0; slot < SLOTS; slot++)
            if (slot != dut_position)
                expect_read(neighbour_id[slot], 'h000, {16'hB0B0, 13'd0, neighbour_id[slot]},
                            "neighbour ID through the column");
        foreach (stray[number]) begin
            int answers_before = answers_seen;
            int own_before = dut_answers;
            expect_error(stray[number] & 1, stray[number], 'h004, "stray instance number");
            #(20 * PCLK_PERIOD);
            if (answers_seen != answers_before + 1 || dut_answers != own_before + 1)
                fail($sformatf("instance %0d: %0d answers, %0d from the block, expected one from it",
                               stray[number], answers_seen - answers_before, dut_answers - own_before));
        end

        // the master's penable reaches the block's port after its hops
        hop_delay = 2 + dut_position;

        // presetn one pclk period after penable reaches the block, penable held
        begin
            int answers_before = answers_seen;
            int edges_before = dut_penable_edges;
            int asserted_edge;
            fork
                apb_access(1'b0, register_address(dut_id, 'h000), 0, data, error, 60);
                begin
                    wait (dut_penable_edges != edges_before);
                    @(posedge pclk);
                    #0.5;
                    asserted_edge = pclk_edges;
                    hold_resets(1'b0, 1'b1, 1'b0, RESET_LENGTH);
                end
            join
            #(30 * PCLK_PERIOD);
            $display("BENCH presetn during a held access: answered %0d pclk edges after the reset, pslverr %0d",
                     dut_answer_edge_at - asserted_edge, error);
            if (answers_seen != answers_before + 1)
                fail($sformatf("presetn during a held access: %0d answers, expected one",
                               answers_seen - answers_before));
            else if (error !== 1'b1 && dut_answer_edge_at >= asserted_edge + 4)
                fail("presetn during a held access: answered without pslverr after the reset took effect");
        end

        // an access that the master drops before its answer ends unanswered,
        // and the next access gets its own answer
        begin
            int answers_before = answers_seen;
            expect_write(dut_id, 'h004, 32'h600DF00D, "set-up of the dropped access");
            apb_access(1'b0, register_address(dut_id, 'h004), 0, data, error, 0, 0, 3);
            expect_read(dut_id, 'h000, ID_VALUE, "access after a dropped one");
            #(20 * PCLK_PERIOD);
            if (answers_seen != answers_before + 2)
                fail($sformatf("dropped access: %0d answers for three accesses, expected two",
                               answers_seen - answers_before));
        end

        // a dropped write followed at once by an access with another offset
        // to another instance must not land on that offset
        begin
            int answers_before;
            expect_write(dut_id, 'h004, 32'h2468ACE0, "set-up of the dropped write");
            expect_write(dut_id, 'h008, 32'h2AA, "set-up of the dropped write");
            answers_before = answers_seen;
            apb_access(1'b1, register_address(dut_id, 'h004), 32'h13579BDF, data, error, 0, 0, 1);
            expect_error(1'b0, neighbour_id[0], 'h008, "access after a dropped write");
            #(20 * PCLK_PERIOD);
            if (answers_seen != answers_before + 1)
                fail($sformatf("dropped write: %0d answers for two accesses, expected one",
                               answers_seen - answers_before));
            expect_read(dut_id, 'h008, 32'h2AA, "IFFT_SCALE after a dropped write to SCRATCH");
            apb_access(1'b0, register_address(dut_id, 'h004), 0, data, error);
            if (error !== 1'b0 || (data != 32'h2468ACE0 && data != 32'h13579BDF))
                fail($sformatf("SCRATCH %08x pslverr %0d after a dropped write", data, error));
        end

        // each reset in each cycle of a write and of a read
        for (int which = 1; which <= 3; which++)
            for (int write = 1; write >= 0; write--)
                for (int delay = 0; delay <= 10; delay++)
                    reset_during_access(which, write, delay);

        // an access whose penable reaches the block in the first cycle after each reset
        for (int which = 1; which <= 3; which++)
            access_after_reset(which, hop_delay);

        // test_mode bypasses the reset chain, so rst_n acts at the next clk edge
        #(20 * PCLK_PERIOD);
        test_mode = 1'b1;
        @(posedge clk);
        if (!sec_tready || !wgt_tready)
            fail("sec_tready or wgt_tready low while idle before the test_mode reset");
        #0.3;
        rst_n = 1'b0;
        reset_fall_cycle = cycle;
        core_in_reset = 1'b1;
        repeat (2) @(posedge clk);
        #0.1;
        if (sec_tready || wgt_tready || iq_valid)
            fail("test_mode: ready or valid high two clk cycles after rst_n fell");
        #(RESET_LENGTH);
        rst_n = 1'b1;
        reset_rise_cycle = cycle;
        #(4 * PCLK_PERIOD);
        test_mode = 1'b0;
        #(12 * PCLK_PERIOD);
        expect_read(dut_id, 'h004, 0, "SCRATCH after the test_mode reset");
    endtask

    // which: 1 rst_n, 2 presetn, 3 both
    task automatic reset_during_access(input int which, input logic write, input int delay);
        logic [31:0] before_value, value, data, after_value;
        logic error, error_seen;
        int answers_before, edges_before, asserted_edge;
        string what = $sformatf("%s %s in pclk cycle %0d of the access", reset_name(which),
                                write ? string'("write") : string'("read"), delay);
        before_value = $urandom;
        value = $urandom;
        expect_write(dut_id, 'h004, before_value, {what, ", set-up"});
        answers_before = answers_seen;
        edges_before = dut_penable_edges;
        fork
            begin
                apb_access(write, register_address(dut_id, 'h004), value, data, error_seen);
                error = error_seen;
            end
            begin
                wait (dut_penable_edges != edges_before);
                repeat (delay) @(posedge pclk);
                #0.5;
                asserted_edge = pclk_edges;
                hold_resets((which & 1) != 0, (which & 2) != 0, 1'b0, RESET_LENGTH);
            end
        join
        #(16 * PCLK_PERIOD);
        if (answers_seen != answers_before + 1)
            fail($sformatf("%s: %0d answers, expected one", what, answers_seen - answers_before));
        // presetn takes effect two pclk edges after the pin falls, rst_n four
        // clk edges and then two pclk edges after it. An answer that leaves the
        // block more than one edge after that must be pslverr; the one edge
        // allows for an answer register in the target ahead of the hop.
        if (error === 1'b0 && dut_answer_edge_at >= asserted_edge + (which == 1 ? 5 : 4))
            fail($sformatf("%s: answered without pslverr %0d pclk edges after the reset", what,
                           dut_answer_edge_at - asserted_edge));
        if (error === 1'b0 && !write && data != before_value)
            fail($sformatf("%s: read gave %08x, expected %08x", what, data, before_value));

        apb_access(1'b0, register_address(dut_id, 'h000), 0, data, error_seen);
        if (error_seen !== 1'b0 || data != ID_VALUE)
            fail($sformatf("%s: ID read after the reset gave %08x pslverr %0d", what, data, error_seen));
        apb_access(1'b0, register_address(dut_id, 'h004), 0, after_value, error_seen);
        if (error_seen !== 1'b0)
            fail($sformatf("%s: SCRATCH read after the reset answered with pslverr", what));
        else if (which & 1) begin
            if (after_value != 0)
                fail($sformatf("%s: SCRATCH %08x after the core reset, expected 0", what, after_value));
        end else if (write && error === 1'b0 && after_value != value)
            fail($sformatf("%s: SCRATCH %08x, expected the answered write %08x", what, after_value, value));
        else if (after_value != before_value && !(write && after_value == value))
            fail($sformatf("%s: SCRATCH %08x, expected %08x or %08x", what, after_value, before_value, value));
        value = $urandom;
        expect_write(dut_id, 'h004, value, {what, ", write after"});
        #(12 * PCLK_PERIOD);
        expect_read(dut_id, 'h004, value, {what, ", no replay"});
    endtask

    task automatic access_after_reset(input int which, input int hop_delay);
        logic [31:0] data, value, before_value, expected;
        logic window_error;
        int release_edge;
        string what = $sformatf("access in the first cycle after %s", reset_name(which));
        before_value = $urandom;
        value = $urandom;
        expect_write(dut_id, 'h004, before_value, {what, ", set-up"});
        @(posedge pclk);
        #0.5;
        release_edge = pclk_edges + 16;
        fork
            hold_resets((which & 1) != 0, (which & 2) != 0, 1'b0, RESET_LENGTH);
            apb_access(1'b1, register_address(dut_id, 'h004), value, data, window_error, 0,
                       release_edge - hop_delay);
        join
        #(30 * PCLK_PERIOD);
        if (dut_penable_edge_at != release_edge)
            fail($sformatf("%s: penable reached the block %0d pclk edges after the release, expected 1",
                           what, dut_penable_edge_at - release_edge + 1));
        // performed when answered without pslverr, refused otherwise
        expected = window_error === 1'b0 ? value : (which & 1) ? 32'd0 : before_value;
        expect_read(dut_id, 'h004, expected, $sformatf("%s (pslverr %0d)", what, window_error));
        expect_write(dut_id, 'h004, value ^ 32'hFFFF0000, {what, ", after the window"});
        expect_read(dut_id, 'h004, value ^ 32'hFFFF0000, {what, ", after the window"});
    endtask

endmodule
