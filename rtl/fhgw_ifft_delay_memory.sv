// Delay lines of up to three transform stages in one single-port SRAM.
// Each line collects eight samples into a 256-bit word, writes it in its
// own slot of a fixed eight-cycle schedule and reads it back into a register
// that shifts the samples out again. Line l of 2**WORD_BITS words delays by
// 8 * 2**WORD_BITS - 1 cycles, with its write in slot 2l + 2 and its read in
// slot 2l + 5, so reads are always two or more slots apart.
`default_nettype none

module fhgw_ifft_delay_memory #(
  parameter int LINES = 2,
  parameter int ADDRESS_BITS = 6,
  parameter int WORD_BITS_0 = 3,
  parameter int WORD_BITS_1 = 4,
  parameter int WORD_BITS_2 = 5
) (
  input  wire logic                    clk,
  input  wire logic                    gclk,
  input  wire logic                    reset,
  input  wire logic                    advance,
  input  wire logic                    scan_en,
  input  wire logic [32*LINES-1:0]     line_in,
  output logic [32*LINES-1:0]          line_out,
  output logic                         memory_ce,
  output logic                         memory_we,
  output logic [ADDRESS_BITS-1:0]      memory_address,
  output logic [255:0]                 memory_wdata,
  input  wire logic [255:0]            memory_rdata
);

  function automatic int word_bits(input int line);
    if (line == 0) begin
      return WORD_BITS_0;
    end
    return (line == 1) ? WORD_BITS_1 : WORD_BITS_2;
  endfunction

  function automatic int base(input int line);
    int address;
    address = 0;
    for (int previous = 0; previous < line; previous++) begin
      address = address + (1 << word_bits(previous));
    end
    return address;
  endfunction

  // Schedule phase, counted in advance cycles
  logic [2:0] phase;

  always_ff @(posedge gclk) begin
    if (reset) begin
      phase <= 3'd0;
    end else begin
      phase <= phase + 3'd1;
    end
  end

  // Read capture
  // Read data is valid only in the cycle after the read, which need not be
  // an advance cycle, so it is always captured on the free clock. The lines
  // take it two advance cycles after the read, before the next read of the
  // macro can replace it.
  logic read_last;
  logic hold_clock;
  logic [255:0] hold;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_last <= 1'b0;
    end else begin
      read_last <= memory_ce && !memory_we;
    end
  end

  fhgw_clock_gate u_hold_gate (
    .clk(clk),
    .enable(read_last),
    .scan_en(scan_en),
    .gclk(hold_clock)
  );

  always_ff @(posedge hold_clock) begin
    hold <= memory_rdata;
  end

  // Lines
  logic [255:0] write_word [LINES];
  logic [ADDRESS_BITS-1:0] write_address [LINES];
  logic [ADDRESS_BITS-1:0] read_address [LINES];

  for (genvar line = 0; line < LINES; line++) begin : lines
    localparam int BITS = word_bits(line);
    localparam int BASE = base(line);

    // Odd places of both shift chains hold inverted data, so that each
    // flop's inverted output drives the next one directly (the library's
    // flops have only QN).
    logic [31:0] collected [8];
    logic [BITS-1:0] count;
    logic [31:0] samples [8];

    always_ff @(posedge gclk) begin
      collected[0] <= line_in[32 * line +: 32];
      for (int sample = 1; sample < 8; sample++) begin
        collected[sample] <= ~collected[sample - 1];
      end
    end

    always_comb begin
      for (int sample = 0; sample < 8; sample++) begin
        write_word[line][32 * sample +: 32] = collected[7 - sample] ^ {32{sample % 2 == 0}};
      end
    end

    always_ff @(posedge gclk) begin
      if (reset) begin
        count <= '0;
      end else if (phase == 3'(2 * line + 1)) begin
        count <= count + 1'b1;
      end
    end

    assign write_address[line] = ADDRESS_BITS'(BASE) + ADDRESS_BITS'(count);
    assign read_address[line] = ADDRESS_BITS'(BASE) + ADDRESS_BITS'(BITS'(count + 1'b1));

    // The top sample is loaded in every cycle; it only matters at a load.
    always_ff @(posedge gclk) begin
      samples[7] <= ~hold[255:224];
      for (int sample = 0; sample < 7; sample++) begin
        if (phase == 3'(2 * line + 7)) begin
          samples[sample] <= hold[32 * sample +: 32] ^ {32{sample % 2 == 1}};
        end else begin
          samples[sample] <= ~samples[sample + 1];
        end
      end
    end

    assign line_out[32 * line +: 32] = samples[0];
  end

  // Macro access, registered one cycle ahead
  logic ce_request;

  always_ff @(posedge gclk) begin
    if (reset) begin
      ce_request <= 1'b0;
      memory_we <= 1'b0;
      memory_address <= '0;
    end else begin
      ce_request <= 1'b0;
      memory_we <= 1'b0;
      for (int line = 0; line < LINES; line++) begin
        if (phase == 3'(2 * line + 1)) begin
          ce_request <= 1'b1;
          memory_we <= 1'b1;
          memory_address <= write_address[line];
        end
        if (phase == 3'(2 * line + 4)) begin
          ce_request <= 1'b1;
          memory_address <= read_address[line];
        end
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (LINES == 3 && phase[2]) begin
      memory_wdata <= write_word[LINES - 1];
    end else if (phase[1]) begin
      memory_wdata <= write_word[1];
    end else begin
      memory_wdata <= write_word[0];
    end
  end

  // The macro sees only advance cycles, like the gated registers around it.
  assign memory_ce = ce_request && advance;

endmodule

`default_nettype wire
