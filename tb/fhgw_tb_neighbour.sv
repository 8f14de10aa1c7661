// Behavioural stand-in for another instance of the column: APB and timing hops and a small target

module fhgw_tb_neighbour (
    input  logic        clk,
    input  logic        pclk,
    input  logic        presetn,
    input  logic [2:0]  inst_id,
    input  logic [50:0] request_in,
    output logic [50:0] request_out,
    input  logic [33:0] answer_in,
    output logic [33:0] answer_out,
    input  logic [8:0]  timing_in,
    output logic [8:0]  timing_out
);

    // request {psel, penable, pwrite, paddr[15:0], pwdata[31:0]}
    // answer {prdata[31:0], pready, pslverr}
    logic [50:0] request;
    logic [33:0] answer;
    logic [8:0]  timing;
    logic        penable_seen;
    logic [31:0] scratch;
    logic [33:0] own;

    // Hops start from a random state, as a real instance would.
    initial begin
        request = {19'($urandom), $urandom};
        answer = {2'($urandom), $urandom};
        timing = 9'($urandom);
        penable_seen = 1'($urandom);
        scratch = $urandom;
    end

    assign request_out = request;
    assign answer_out = answer;
    assign timing_out = timing;

    wire        psel = request[50];
    wire        penable = request[49];
    wire        pwrite = request[48];
    wire [15:0] paddr = request[47:32];
    wire [31:0] pwdata = request[31:0];
    wire [3:0]  target = paddr[15:12];
    wire        mine = target == {1'b0, inst_id} || (inst_id == 3'd0 && target >= 4'd6);
    wire        start = psel && penable && !penable_seen && mine;

    always_comb begin
        own = '0;
        if (start) begin
            own[1] = 1'b1;
            if (!presetn || target != {1'b0, inst_id})
                own[0] = 1'b1;
            else if (paddr[11:2] == 10'd0)
                own[33:2] = pwrite ? 32'd0 : {16'hB0B0, 13'd0, inst_id};
            else if (paddr[11:2] == 10'd1)
                own[33:2] = pwrite ? 32'd0 : scratch;
            else
                own[0] = 1'b1;
        end
    end

    always @(posedge pclk) begin
        request <= request_in;
        penable_seen <= penable;
        answer <= answer_in | own;
        if (!presetn)
            scratch <= 32'd0;
        else if (start && pwrite && target == {1'b0, inst_id} && paddr[11:2] == 10'd1)
            scratch <= pwdata;
    end

    always @(posedge clk)
        timing <= timing_in;

endmodule
