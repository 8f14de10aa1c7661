// Symbol buffer: two 2048x39 macros, their write queues, the scale table and
// the map of written PRBs. Queued words are written in cycles that carry no
// read. Every read lands on an advance edge, so one hold register per macro
// keeps its word when the next advance edge comes late, and one stage later
// the element's index meets its section's scale and written bit.
`default_nettype none

module fhgw_symbol_buffer #(
  parameter int CARRIERS = 3
) (
  input  wire         clk,
  input  wire         gclk,
  input  wire         reset,
  input  wire         scan_en,

  input  wire         queue_push,
  input  wire         queue_layer,
  input  wire  [10:0] queue_address,
  input  wire  [63:0] queue_data,
  input  wire  [6:0]  queue_info,
  input  wire         queue_pair,
  output logic [1:0]  queue_ready,
  output logic [1:0]  write_pending,

  input  wire         scale_write,
  input  wire  [7:0]  scale_entry,
  input  wire  [14:0] scale_value,
  input  wire         map_clear,
  input  wire         map_clear_half,
  input  wire         map_mark,
  input  wire  [3:0]  map_row,
  input  wire  [6:0]  map_first,
  input  wire  [6:0]  map_end,

  input  wire         read_next,
  input  wire  [10:0] read_address,
  input  wire  [1:0]  read_byte,
  input  wire         lookup_half,
  input  wire  [1:0]  lookup_carrier,
  input  wire  [6:0]  lookup_prb,

  output logic [1:0]  layer_present,
  output logic [15:0] layer_index,
  output logic [3:0]  layer_modulation,
  output logic [1:0]  layer_shift,
  output logic [21:0] layer_mantissa,
  output logic [7:0]  layer_exponent
);

  // Reads of both macros
  logic read_issued;
  logic read_last;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_issued <= 1'b0;
      read_last <= 1'b0;
    end else begin
      read_issued <= read_next;
      read_last <= read_issued;
    end
  end

  logic capture_clock;

  fhgw_clock_gate u_capture_gate (
    .clk(clk),
    .enable(read_last),
    .scan_en(scan_en),
    .gclk(capture_clock)
  );

  // Scale table and written map, seen by the lookup
  logic [14:0] scale_table [2][CARRIERS][2][16];
  logic [99:0] written [2][CARRIERS][2];

  // Macros, u_sb0 for layer 0 and u_sb1 for layer 1
  logic        memory_ce [2];
  logic        memory_we [2];
  logic [10:0] memory_address [2];
  logic [38:0] memory_write_data [2];
  logic [38:0] memory_read_data [2];

  fhgw_sram_2048x39 u_sb0 (
    .clk(clk),
    .ce(memory_ce[0]),
    .we(memory_we[0]),
    .address(memory_address[0]),
    .write_data(memory_write_data[0]),
    .read_data(memory_read_data[0])
  );

  fhgw_sram_2048x39 u_sb1 (
    .clk(clk),
    .ce(memory_ce[1]),
    .we(memory_we[1]),
    .address(memory_address[1]),
    .write_data(memory_write_data[1]),
    .read_data(memory_read_data[1])
  );

  // Write queue and read path per layer
  logic [1:0] pending_low;
  logic [1:0] pending_high;

  for (genvar l = 0; l < 2; l++) begin : g_layer
    // Write queue of two beats, two words each
    logic [82:0] slot [2];
    logic        write_slot;
    logic        read_slot;
    logic [1:0]  fill;
    logic        second;
    logic [82:0] head;
    logic        write_now;
    logic        pop;

    for (genvar i = 0; i < 2; i++) begin : g_slot
      logic slot_clock;
      logic [82:0] value;

      fhgw_clock_gate u_gate (
        .clk(clk),
        .enable(queue_push && queue_layer == l[0] && write_slot == i[0]),
        .scan_en(scan_en),
        .gclk(slot_clock)
      );

      always_ff @(posedge slot_clock) begin
        value <= {queue_pair, queue_info, queue_address, queue_data};
      end

      assign slot[i] = value;
    end

    assign head = slot[read_slot];
    assign write_now = !read_next && fill != 2'd0;
    assign pop = write_now && (second || !head[82]);

    always_ff @(posedge clk) begin
      if (reset) begin
        write_slot <= 1'b0;
        read_slot <= 1'b0;
        fill <= 2'd0;
        second <= 1'b0;
      end else begin
        if (queue_push && queue_layer == l[0]) begin
          write_slot <= !write_slot;
        end
        if (pop) begin
          read_slot <= !read_slot;
        end
        fill <= fill + 2'(queue_push && queue_layer == l[0]) - 2'(pop);
        if (write_now) begin
          second <= !pop;
        end
      end
    end

    assign queue_ready[l] = fill != 2'd2;
    assign pending_low[l] = (fill != 2'd0 && !slot[read_slot][74]) || (fill == 2'd2 && !slot[!read_slot][74]);
    assign pending_high[l] = (fill != 2'd0 && slot[read_slot][74]) || (fill == 2'd2 && slot[!read_slot][74]);

    // Macro inputs straight from flops
    always_ff @(posedge clk) begin
      if (reset) begin
        memory_ce[l] <= 1'b0;
        memory_we[l] <= 1'b0;
      end else begin
        memory_ce[l] <= read_next || write_now;
        memory_we[l] <= write_now;
      end
    end

    always_ff @(posedge clk) begin
      memory_address[l] <= read_next ? read_address : head[74:64] + 11'(second);
      memory_write_data[l] <= {head[81:75], second ? head[63:32] : head[31:0]};
    end

    // Read word held for a late advance edge
    logic [38:0] held;
    logic [38:0] word;

    always_ff @(posedge capture_clock) begin
      held <= memory_read_data[l];
    end

    assign word = read_last ? memory_read_data[l] : held;

    // Element of the word
    logic [7:0] element_index;
    logic [1:0] element_modulation;
    logic       element_shift;
    logic [3:0] element_slot;

    always_ff @(posedge gclk) begin
      element_index <= word[8 * read_byte +: 8];
      element_modulation <= word[33:32];
      element_shift <= word[34];
      element_slot <= word[38:35];
    end

    // Scale lookup and written-map check
    // An AND-OR over one-hot selects maps to about two thirds of the cells of
    // the equivalent index multiplexer.
    logic [14:0] scale_found;
    logic        written_found;

    always_comb begin
      scale_found = '0;
      written_found = 1'b0;
      for (int h = 0; h < 2; h++) begin
        for (int c = 0; c < CARRIERS; c++) begin
          for (int s = 0; s < 16; s++) begin
            scale_found = scale_found | (scale_table[h][c][l][s] & {15{lookup_half == h[0] && lookup_carrier == c[1:0] && element_slot == s[3:0]}});
          end
          for (int p = 0; p < 100; p++) begin
            written_found = written_found | (written[h][c][l][p] && lookup_half == h[0] && lookup_carrier == c[1:0] && lookup_prb == p[6:0]);
          end
        end
      end
    end

    always_ff @(posedge gclk) begin
      layer_index[8 * l +: 8] <= element_index;
      layer_modulation[2 * l +: 2] <= element_modulation;
      layer_shift[l] <= element_shift;
      {layer_exponent[4 * l +: 4], layer_mantissa[11 * l +: 11]} <= scale_found;
      layer_present[l] <= written_found;
    end
  end

  assign write_pending = {|pending_high, |pending_low};

  // Scale table, one clock gate per entry
  for (genvar h = 0; h < 2; h++) begin : g_scale_half
    for (genvar c = 0; c < CARRIERS; c++) begin : g_scale_carrier
      for (genvar l = 0; l < 2; l++) begin : g_scale_layer
        for (genvar s = 0; s < 16; s++) begin : g_entry
          logic entry_clock;
          logic [14:0] value;

          fhgw_clock_gate u_gate (
            .clk(clk),
            .enable(scale_write && scale_entry == {h[0], c[1:0], l[0], s[3:0]}),
            .scan_en(scan_en),
            .gclk(entry_clock)
          );

          always_ff @(posedge entry_clock) begin
            value <= scale_value;
          end

          assign scale_table[h][c][l][s] = value;
        end
      end
    end
  end

  // Written map, one clock gate per row
  logic [99:0] mark_mask;

  always_comb begin
    for (int p = 0; p < 100; p++) begin
      mark_mask[p] = 7'(p) >= map_first && 7'(p) < map_end;
    end
  end

  for (genvar h = 0; h < 2; h++) begin : g_map_half
    for (genvar c = 0; c < CARRIERS; c++) begin : g_map_carrier
      for (genvar l = 0; l < 2; l++) begin : g_map_layer
        logic row_clock;
        logic row_clear;
        logic row_mark;
        logic [99:0] row;

        assign row_clear = reset || (map_clear && map_clear_half == h[0]);
        assign row_mark = map_mark && map_row == {h[0], c[1:0], l[0]};

        fhgw_clock_gate u_gate (
          .clk(clk),
          .enable(row_clear || row_mark),
          .scan_en(scan_en),
          .gclk(row_clock)
        );

        always_ff @(posedge row_clock) begin
          if (row_clear) begin
            row <= '0;
          end else begin
            row <= row | mark_mask;
          end
        end

        assign written[h][c][l] = row;
      end
    end
  end

endmodule

`default_nettype wire
