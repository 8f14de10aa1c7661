// Weight buffer: one 2048x39 macro per carrier and a two-word write queue.
// A queued word is written into its carrier's macro in a cycle that carries no
// read of that macro. A read lands on an advance edge, its word is held in case
// the next advance edge is late, and that edge moves it to the boundary.
`default_nettype none

module fhgw_weight_buffer #(
  parameter int CARRIERS = 3
) (
  input  wire         clk,
  input  wire         gclk,
  input  wire         reset,
  input  wire         scan_en,

  input  wire         queue_push,
  input  wire  [1:0]  queue_carrier,
  input  wire  [10:0] queue_address,
  input  wire  [35:0] queue_data,
  output logic        queue_ready,
  output logic [1:0]  write_pending,

  input  wire         read_next,
  input  wire  [1:0]  read_carrier,
  input  wire  [10:0] read_address,
  input  wire  [1:0]  lookup_carrier,

  output logic [35:0] weight
);

  // Write queue
  logic [48:0] slot [2];
  logic        write_slot;
  logic        read_slot;
  logic [1:0]  fill;
  logic [48:0] head;
  logic [1:0]  head_carrier;
  logic        pop;

  for (genvar i = 0; i < 2; i++) begin : g_slot
    logic slot_clock;
    logic [48:0] value;

    fhgw_clock_gate u_gate (
      .clk(clk),
      .enable(queue_push && write_slot == i[0]),
      .scan_en(scan_en),
      .gclk(slot_clock)
    );

    always_ff @(posedge slot_clock) begin
      value <= {queue_carrier, queue_address, queue_data};
    end

    assign slot[i] = value;
  end

  assign head = slot[read_slot];
  assign head_carrier = head[48:47];
  assign pop = fill != 2'd0 && !(read_next && read_carrier == head_carrier);

  always_ff @(posedge clk) begin
    if (reset) begin
      write_slot <= 1'b0;
      read_slot <= 1'b0;
      fill <= 2'd0;
    end else begin
      if (queue_push) begin
        write_slot <= !write_slot;
      end
      if (pop) begin
        read_slot <= !read_slot;
      end
      fill <= fill + 2'(queue_push) - 2'(pop);
    end
  end

  assign queue_ready = fill != 2'd2;
  assign write_pending[0] = (fill != 2'd0 && !slot[read_slot][46]) || (fill == 2'd2 && !slot[!read_slot][46]);
  assign write_pending[1] = (fill != 2'd0 && slot[read_slot][46]) || (fill == 2'd2 && slot[!read_slot][46]);

  // Macro inputs straight from flops, u_wb0 to u_wb2 by carrier
  logic        memory_ce [CARRIERS];
  logic        memory_we [CARRIERS];
  logic [10:0] memory_address [CARRIERS];
  logic [38:0] memory_write_data [CARRIERS];
  logic [38:0] memory_read_data [CARRIERS];
  logic        read_issued [CARRIERS];
  logic        read_last [CARRIERS];
  logic [35:0] held [CARRIERS];

  for (genvar m = 0; m < CARRIERS; m++) begin : g_macro
    logic read_here;
    logic write_here;
    logic capture_clock;
    logic [35:0] capture;

    assign read_here = read_next && read_carrier == m[1:0];
    assign write_here = pop && head_carrier == m[1:0];

    always_ff @(posedge clk) begin
      if (reset) begin
        memory_ce[m] <= 1'b0;
        memory_we[m] <= 1'b0;
        read_issued[m] <= 1'b0;
        read_last[m] <= 1'b0;
      end else begin
        memory_ce[m] <= read_here || write_here;
        memory_we[m] <= write_here;
        read_issued[m] <= read_here;
        read_last[m] <= read_issued[m];
      end
    end

    always_ff @(posedge clk) begin
      memory_address[m] <= read_here ? read_address : head[46:36];
      memory_write_data[m] <= {3'b000, head[35:0]};
    end

    // Read word held for a late advance edge
    fhgw_clock_gate u_capture_gate (
      .clk(clk),
      .enable(read_last[m]),
      .scan_en(scan_en),
      .gclk(capture_clock)
    );

    always_ff @(posedge capture_clock) begin
      capture <= memory_read_data[m][35:0];
    end

    assign held[m] = capture;
  end

  fhgw_sram_2048x39 u_wb0 (
    .clk(clk),
    .ce(memory_ce[0]),
    .we(memory_we[0]),
    .address(memory_address[0]),
    .write_data(memory_write_data[0]),
    .read_data(memory_read_data[0])
  );

  fhgw_sram_2048x39 u_wb1 (
    .clk(clk),
    .ce(memory_ce[1]),
    .we(memory_we[1]),
    .address(memory_address[1]),
    .write_data(memory_write_data[1]),
    .read_data(memory_read_data[1])
  );

  if (CARRIERS > 2) begin : g_third
    fhgw_sram_2048x39 u_wb2 (
      .clk(clk),
      .ce(memory_ce[2]),
      .we(memory_we[2]),
      .address(memory_address[2]),
      .write_data(memory_write_data[2]),
      .read_data(memory_read_data[2])
    );
  end

  // Boundary register
  always_ff @(posedge gclk) begin
    weight <= read_last[lookup_carrier] ? memory_read_data[lookup_carrier][35:0] : held[lookup_carrier];
  end

endmodule

`default_nettype wire
