// Rounds the transform output to 15 bits, tags it and sends it east on
// valid/ready. Samples enter a 16-entry FIFO in advance cycles, and the FIFO
// head moves to the output register whenever that register is empty or
// taken, decided by iq_ready straight from the pin. The registered FIFO
// level makes the stall request, and the FIFO keeps room for the samples
// that still arrive before advance follows it.
`default_nettype none

module fhgw_egress (
  input  wire logic        clk,
  input  wire logic        reset,
  input  wire logic        advance,
  input  wire logic        scan_en,
  input  wire logic        in_valid,
  input  wire logic        in_first,
  input  wire logic        in_last,
  input  wire logic [8:0]  in_tag,
  input  wire logic [15:0] in_re,
  input  wire logic [15:0] in_im,
  input  wire logic        iq_ready,
  output logic             iq_valid,
  output logic [14:0]      iq_i,
  output logic [14:0]      iq_q,
  output logic [1:0]       iq_carrier,
  output logic [2:0]       iq_antenna,
  output logic [3:0]       iq_symbol,
  output logic             iq_first,
  output logic             iq_last,
  output logic             stall
);

  localparam int WIDTH = 41;

  // Rounding to 15 bits
  logic [15:0] real_halved;
  logic [15:0] imaginary_halved;
  logic [14:0] real_sample;
  logic [14:0] imaginary_sample;
  logic [WIDTH-1:0] entry_in;

  assign real_halved = 16'((17'($signed(in_re)) + 17'sd1) >>> 1);
  assign imaginary_halved = 16'((17'($signed(in_im)) + 17'sd1) >>> 1);
  // Only 32767 overflows once halved, and it saturates.
  assign real_sample = (real_halved[15] == real_halved[14]) ? real_halved[14:0] : 15'h3fff;
  assign imaginary_sample = (imaginary_halved[15] == imaginary_halved[14]) ? imaginary_halved[14:0] : 15'h3fff;
  assign entry_in = {in_last, in_first, in_tag, imaginary_sample, real_sample};

  // FIFO
  logic push;
  logic pop;
  logic load;
  logic empty;
  logic [3:0] write_pointer;
  logic [3:0] read_pointer;
  logic [4:0] level;
  logic [WIDTH-1:0] entries [16];

  assign push = advance && in_valid;
  assign empty = level == 5'd0;
  assign load = !iq_valid || iq_ready;
  assign pop = load && !empty;

  for (genvar entry = 0; entry < 16; entry++) begin : storage
    logic entry_clock;
    logic [WIDTH-1:0] stored;

    fhgw_clock_gate u_entry_gate (
      .clk(clk),
      .enable(push && write_pointer == 4'(entry)),
      .scan_en(scan_en),
      .gclk(entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      stored <= entry_in;
    end

    assign entries[entry] = stored;
  end

  // iq_ready arrives late, so it only selects between values prepared from
  // registers.
  logic [3:0] read_pointer_next;
  logic [4:0] level_popped;
  logic [4:0] level_kept;

  assign read_pointer_next = read_pointer + 4'd1;
  assign level_popped = push ? level : level - 5'd1;
  assign level_kept = push ? level + 5'd1 : level;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= 4'd0;
      read_pointer <= 4'd0;
      level <= 5'd0;
      stall <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 4'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer_next;
        level <= level_popped;
      end else begin
        level <= level_kept;
      end
      stall <= level >= 5'd4;
    end
  end

  // Never more than 16 samples
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(push && !pop && level == 5'd16));
    end
  end

  // Output register
  always_ff @(posedge clk) begin
    if (reset) begin
      iq_valid <= 1'b0;
      {iq_last, iq_first, iq_symbol, iq_antenna, iq_carrier, iq_q, iq_i} <= '0;
    end else if (load) begin
      iq_valid <= !empty;
      {iq_last, iq_first, iq_symbol, iq_antenna, iq_carrier, iq_q, iq_i} <= entries[read_pointer];
      // An empty FIFO's head entry may never have been written, so the
      // markers are cleared to keep them known with iq_valid low.
      if (empty) begin
        iq_first <= 1'b0;
        iq_last <= 1'b0;
      end
    end
  end

endmodule

`default_nettype wire
