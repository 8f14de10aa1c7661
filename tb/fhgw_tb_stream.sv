// AXI4-Stream source that plays the chunks of one stream from tests/cases

module fhgw_tb_stream #(
    parameter string NAME = "sec"
) (
    input  logic        clk,
    input  int          cycle,
    input  logic        bubbles,
    input  logic        abort,
    input  int          abort_end,
    output logic        tvalid,
    output logic [63:0] tdata,
    output logic        tlast,
    output logic        tuser,
    input  logic        tready,
    output logic        done,
    output int          errors
);

    localparam int CHUNKS = 4096;
    localparam int BEATS = 32768;

    logic [191:0] chunk_table [0:CHUNKS-1];
    logic [65:0]  beat_table [0:BEATS-1];
    int           chunk_count;
    int           chunk;
    int           beat;
    int           idle;
    int           played;
    logic         overdue;

    logic [191:0] current;
    int hold_cycle, window, deadline, beat_count, repeats;

    always_comb begin
        current = chunk_table[chunk];
        hold_cycle = int'(current[159:128]);
        window = int'(current[127:96]);
        deadline = int'(current[95:64]);
        beat_count = int'(current[15:0]);
        repeats = int'(current[31:16]);
    end

    initial begin
        string test, folder;
        logic [31:0] parameters [0:15];
        if (!$value$plusargs("test=%s", test))
            test = "workload";
        folder = {"tests/cases/", test, "/"};
        $readmemh({folder, "run.hex"}, parameters);
        chunk_count = int'(NAME == "sec" ? parameters[5] : parameters[6]);
        if (chunk_count > 0) begin
            $readmemh({folder, NAME, "_chunk.hex"}, chunk_table);
            $readmemh({folder, NAME, "_beat.hex"}, beat_table);
        end
        chunk = 0;
        beat = 0;
        played = 0;
        overdue = 1'b0;
        idle = 0;
        errors = 0;
        tvalid = 1'b0;
        tdata = '0;
        tlast = 1'b0;
        tuser = 1'b0;
    end

    assign done = chunk >= chunk_count;

    // Check the timing rules of a chunk whose last beat was taken in `at`.
    task automatic finish_chunk(input int at);
        if (hold_cycle != 0 && window >= 0)
            $display("BENCH %s chunk %0d: last beat taken in cycle %0d, offered from cycle %0d",
                     NAME, chunk, at, hold_cycle);
        if (hold_cycle != 0 && window >= 0 && (at < hold_cycle || at > hold_cycle + window)) begin
            $display("BENCH ERROR %s chunk %0d: last beat taken in cycle %0d, expected %0d to %0d",
                     NAME, chunk, at, hold_cycle, hold_cycle + window);
            errors <= errors + 1;
        end
        if (deadline != 0 && at > deadline && !overdue) begin
            $display("BENCH ERROR %s chunk %0d: last beat taken in cycle %0d, after its deadline %0d",
                     NAME, chunk, at, deadline);
            errors <= errors + 1;
        end
    endtask

    always @(posedge clk) begin
        automatic int next_chunk = chunk;
        automatic int next_beat = beat;
        automatic logic presenting = tvalid;
        automatic int next_idle = idle > 0 ? idle - 1 : 0;
        automatic int next_played = played;

        // beat taken in this cycle
        if (tvalid && tready) begin
            presenting = 1'b0;
            if (beat == beat_count - 1 && played < repeats) begin
                next_played = played + 1;
                next_beat = 0;
            end else if (beat == beat_count - 1) begin
                finish_chunk(cycle);
                next_chunk = chunk + 1;
                next_beat = 0;
                next_played = 0;
            end else begin
                next_beat = beat + 1;
            end
            if (bubbles && $urandom_range(7) == 0)
                next_idle = $urandom_range(3, 1);
        end

        // a core reset drops the chunk in flight and all released before it ends
        if (abort) begin
            presenting = 1'b0;
            next_beat = 0;
            next_played = 0;
            while (next_chunk < chunk_count && int'(chunk_table[next_chunk][191:160]) < abort_end)
                next_chunk++;
        end

        // a blocked stream would otherwise only show at the watchdog
        if (!done && deadline != 0 && cycle == deadline + 1 && next_chunk == chunk) begin
            $display("BENCH ERROR %s chunk %0d: last beat not taken by its deadline %0d", NAME, chunk,
                     deadline);
            errors <= errors + 1;
            overdue <= 1'b1;
        end
        if (next_chunk != chunk)
            overdue <= 1'b0;

        chunk <= next_chunk;
        beat <= next_beat;
        idle <= next_idle;
        played <= next_played;

        if (presenting) begin
            // an offered beat stays until it is taken
        end else if (next_chunk < chunk_count && next_idle == 0) begin
            automatic logic [191:0] entry = chunk_table[next_chunk];
            automatic int release_at = int'(entry[191:160]);
            automatic int hold_at = int'(entry[159:128]);
            automatic int last = int'(entry[15:0]) - 1;
            automatic logic [65:0] word = beat_table[int'(entry[63:32]) + next_beat];
            if ((next_beat > 0 || next_played > 0 || cycle + 1 >= release_at)
                && (next_beat != last || hold_at == 0 || cycle + 1 >= hold_at)) begin
                tvalid <= 1'b1;
                tuser <= word[65];
                tlast <= word[64];
                tdata <= word[63:0];
            end else begin
                tvalid <= 1'b0;
            end
        end else begin
            tvalid <= 1'b0;
        end
    end

endmodule
