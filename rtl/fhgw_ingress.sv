// Section stream parser and owner of the two symbol-buffer halves.
// Beats pass a pin register and a three-entry skid buffer, and each header is
// judged against its half before its data words go to the symbol buffer's
// write queue. At a sync we first parse every beat of that symbol taken before
// it and only then take the half into use, so a section is on time exactly
// when its last beat was taken before the sync.
`default_nettype none

module fhgw_ingress #(
  parameter int CARRIERS = 3
) (
  input  wire         clk,
  input  wire         reset,
  input  wire         reset_early,
  input  wire         stream_close,
  input  wire         scan_en,

  input  wire  [63:0] sec_tdata,
  input  wire         sec_tvalid,
  input  wire         sec_tlast,
  input  wire         sec_tuser,
  output logic        sec_tready,

  input  wire         tim_sync,
  input  wire  [3:0]  tim_symbol,
  input  wire  [3:0]  tim_subframe,

  output logic        half_grant,
  output logic        half_stale,
  input  wire  [1:0]  half_release,

  output logic        queue_push,
  output logic        queue_layer,
  output logic [10:0] queue_address,
  output logic [63:0] queue_data,
  output logic [6:0]  queue_info,
  output logic        queue_pair,
  input  wire  [1:0]  queue_ready,

  output logic        scale_write,
  output logic [7:0]  scale_entry,
  output logic [14:0] scale_value,
  output logic        map_clear,
  output logic        map_clear_half,
  output logic        map_mark,
  output logic [3:0]  map_row,
  output logic [6:0]  map_first,
  output logic [6:0]  map_end,

  output logic [2:0]  section_events
);

  // Pin register
  logic [63:0] pin_data;
  logic        pin_last;
  logic        pin_user;
  logic        pin_valid;
  logic        pin_ready;
  logic        push;

  always_ff @(posedge clk) begin
    pin_data <= sec_tdata;
    pin_last <= sec_tlast;
    pin_user <= sec_tuser;
    pin_valid <= sec_tvalid;
    pin_ready <= sec_tready;
  end

  assign push = pin_valid && pin_ready;

  // Header checks, stored with the beat
  logic [7:0] pin_end;
  logic       pin_bad;

  assign pin_end = 8'(pin_data[22:16]) + 8'(pin_data[30:24]);
  assign pin_bad = pin_data[3:0] > 4'd13
                   || pin_data[7:4] > 4'd9
                   || 32'(pin_data[9:8]) >= CARRIERS
                   || pin_data[22:16] > 7'd99
                   || pin_data[30:24] == 7'd0
                   || pin_data[30:24] > 7'd100
                   || pin_end > 8'd100;

  // Tag of the section each beat belongs to: a header's own {subframe, symbol},
  // or that of the last header taken for a data beat
  logic [7:0] input_tag;
  logic [7:0] pin_tag;

  assign pin_tag = pin_user ? pin_data[7:0] : input_tag;

  always_ff @(posedge clk) begin
    if (reset) begin
      input_tag <= 8'd0;
    end else if (push && pin_user) begin
      input_tag <= pin_data[7:0];
    end
  end

  // Skid buffer
  logic [66:0] entry [3];
  logic [1:0]  write_slot;
  logic [1:0]  read_slot;
  logic [1:0]  fill;
  logic        pop;
  logic [66:0] head;
  logic [7:0]  entry_tag [3];
  logic [2:0]  entry_valid;
  logic        head_valid;
  logic [63:0] head_data;
  logic        head_last;
  logic        head_user;
  logic        head_bad;

  for (genvar i = 0; i < 3; i++) begin : g_entry
    logic entry_clock;
    logic [74:0] value;

    fhgw_clock_gate u_gate (
      .clk(clk),
      .enable(push && write_slot == 2'(i)),
      .scan_en(scan_en),
      .gclk(entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      value <= {pin_tag, pin_bad, pin_user, pin_last, pin_data};
    end

    assign entry[i] = value[66:0];
    assign entry_tag[i] = value[74:67];
    assign entry_valid[i] = fill == 2'd3
                            || (fill == 2'd2 && (read_slot == 2'(i) || read_slot == (i == 0 ? 2'd2 : 2'(i - 1))))
                            || (fill == 2'd1 && read_slot == 2'(i));
  end

  assign head = entry[read_slot];
  assign head_valid = fill != 2'd0;
  assign head_bad = head[66];
  assign head_user = head[65];
  assign head_last = head[64];
  assign head_data = head[63:0];

  always_ff @(posedge clk) begin
    if (reset) begin
      write_slot <= 2'd0;
      read_slot <= 2'd0;
      fill <= 2'd0;
    end else begin
      if (push) begin
        write_slot <= write_slot == 2'd2 ? 2'd0 : write_slot + 2'd1;
      end
      if (pop) begin
        read_slot <= read_slot == 2'd2 ? 2'd0 : read_slot + 2'd1;
      end
      fill <= fill + 2'(push) - 2'(pop);
      assert (!(push && !pop && fill == 2'd3));
    end
  end

  // Ready
  // Room for the beat in the pin register and one more. The flop is cleared
  // by the early tap of the reset chain, so the port is low at every edge at
  // which the reset holds the logic behind it; in test_mode, where rst_n
  // clears the logic at the next edge, stream_close holds the port low in
  // the cycle itself.
  logic ready;

  always_ff @(posedge clk) begin
    if (reset_early) begin
      ready <= 1'b0;
    end else begin
      ready <= 3'(fill) + 3'(push) - 3'(pop) + 3'(sec_tready) <= 3'd2;
    end
  end

  assign sec_tready = ready && !stream_close;

  // Half ownership
  logic       in_use [2];
  logic       tag_valid [2];
  logic [7:0] tag [2];

  // Sync hand-over
  // Beats of the starting symbol taken up to the cycle of the registered sync
  // are marked due, and the half is taken into use once the parser has taken
  // all of them and holds no header of that symbol. Beats of other symbols do
  // not hold the hand-over up.
  logic       apply_pending;
  logic [3:0] apply_symbol;
  logic [3:0] apply_subframe;
  logic [2:0] due;
  logic       apply_ready;
  logic       apply_now;
  logic       apply_half;
  logic       header_due;

  assign apply_half = apply_symbol[0];
  assign apply_ready = apply_pending && due == 3'd0 && !header_due;
  assign apply_now = apply_ready && !in_use[apply_half] && !tim_sync;
  assign half_grant = apply_now;
  assign half_stale = !tag_valid[apply_half] || tag[apply_half] != {apply_subframe, apply_symbol};

  always_ff @(posedge clk) begin
    if (reset) begin
      apply_pending <= 1'b0;
      apply_symbol <= 4'd0;
      apply_subframe <= 4'd0;
    end else if (tim_sync) begin
      apply_pending <= 1'b1;
      apply_symbol <= tim_symbol;
      apply_subframe <= tim_subframe;
    end else if (apply_now) begin
      apply_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 3; i++) begin
      if (reset) begin
        due[i] <= 1'b0;
      end else if (tim_sync) begin
        due[i] <= (entry_valid[i] && !(pop && read_slot == 2'(i)) && entry_tag[i] == {tim_subframe, tim_symbol})
                  || (push && write_slot == 2'(i) && pin_tag == {tim_subframe, tim_symbol});
      end else if (pop && read_slot == 2'(i)) begin
        due[i] <= 1'b0;
      end
    end
  end

  // Parser
  typedef enum logic [1:0] {
    IDLE,
    HEADER,
    DATA,
    DISCARD
  } state_t;

  state_t state;

  // Section under way
  logic [3:0] section_symbol;
  logic [3:0] section_subframe;
  logic [1:0] section_carrier;
  logic       section_layer;
  logic       section_shift;
  logic [1:0] section_modulation;
  logic [6:0] section_first;
  logic [6:0] section_count;
  logic [14:0] section_scale;
  logic [3:0] section_slot;
  logic [7:0] beats_left;
  logic [8:0] word_offset;

  // Judgement of the held header against its half
  logic       section_half;
  logic       tag_match;
  logic       take;
  logic [4:0] slot_count [2][CARRIERS][2];
  logic [4:0] slot_current;
  logic [3:0] slot_used;
  logic [4:0] slot_next;
  logic       late;
  logic       early;
  logic       overflow;
  logic       freeze;

  assign freeze = apply_ready;
  assign header_due = state == HEADER && {section_subframe, section_symbol} == {apply_subframe, apply_symbol};
  assign section_half = section_symbol[0];
  assign tag_match = tag_valid[section_half] && tag[section_half] == {section_subframe, section_symbol};
  assign take = !in_use[section_half] && !tag_match;
  assign slot_current = slot_count[section_half][section_carrier][section_layer];
  assign slot_used = take ? 4'd0 : slot_current[3:0];
  assign slot_next = take ? 5'd1 : slot_current + 5'd1;
  assign late = in_use[section_half] && tag_match;
  assign early = in_use[section_half] && !tag_match;
  assign overflow = !take && slot_current[4];

  // Write queue space, counting the push still in the output register
  logic can_push;
  logic expected_last;

  assign can_push = queue_ready[section_layer] && !(queue_push && queue_layer == section_layer);
  assign expected_last = beats_left == 8'd1;

  // Section base address: carrier * 300 + first PRB * 3, below the half bit.
  // It is registered from the held header, ready before the first data beat.
  logic [9:0] carrier_base;
  logic [9:0] section_base;

  always_comb begin
    case (section_carrier)
      2'd1: carrier_base = 10'd300;
      2'd2: carrier_base = 10'd600;
      default: carrier_base = 10'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    section_base <= carrier_base + 10'(section_first) + 10'({section_first, 1'b0});
  end

  // Parser decisions
  logic header_accept;
  logic data_push;
  logic late_event;
  logic overflow_event;
  logic framing_event;
  logic abort;

  assign abort = apply_now && state == DATA && section_half == apply_half;

  always_comb begin
    pop = 1'b0;
    header_accept = 1'b0;
    data_push = 1'b0;
    late_event = abort;
    overflow_event = 1'b0;
    framing_event = 1'b0;
    if (!freeze) begin
      case (state)
        IDLE: begin
          if (head_valid) begin
            pop = 1'b1;
            framing_event = !head_user || head_bad || head_last;
          end
        end
        HEADER: begin
          header_accept = !in_use[section_half] && !overflow;
          late_event = late;
          overflow_event = !in_use[section_half] && overflow;
        end
        DATA: begin
          if (head_valid) begin
            if (head_user) begin
              framing_event = 1'b1;
            end else if (head_last != expected_last) begin
              pop = 1'b1;
              framing_event = 1'b1;
            end else if (can_push) begin
              pop = 1'b1;
              data_push = 1'b1;
            end
          end
        end
        default: begin
          if (head_valid && !head_user) begin
            pop = 1'b1;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
    end else if (abort) begin
      state <= DISCARD;
    end else if (!freeze) begin
      case (state)
        IDLE: begin
          if (head_valid) begin
            if (head_user && !head_bad && !head_last) begin
              state <= HEADER;
            end else if (!head_last) begin
              state <= DISCARD;
            end
          end
        end
        HEADER: begin
          if (header_accept) begin
            state <= DATA;
          end else if (!early) begin
            state <= DISCARD;
          end
        end
        DATA: begin
          if (head_valid) begin
            if (head_user) begin
              state <= IDLE;
            end else if (head_last != expected_last) begin
              if (head_last) begin
                state <= IDLE;
              end else begin
                state <= DISCARD;
              end
            end else if (can_push && head_last) begin
              state <= IDLE;
            end
          end
        end
        default: begin
          if (head_valid && (head_user || head_last)) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // Header capture and section progress
  always_ff @(posedge clk) begin
    if (!freeze && state == IDLE && head_valid) begin
      section_symbol <= head_data[3:0];
      section_subframe <= head_data[7:4];
      section_carrier <= head_data[9:8];
      section_layer <= head_data[10];
      section_shift <= head_data[11];
      section_modulation <= head_data[13:12];
      section_first <= head_data[22:16];
      section_count <= head_data[30:24];
      section_scale <= {head_data[47:44], head_data[42:32]};
    end
    if (header_accept) begin
      section_slot <= slot_used;
      beats_left <= 8'((9'(section_count) + 9'({section_count, 1'b0}) + 9'd1) >> 1);
      word_offset <= 9'd0;
    end else if (data_push) begin
      beats_left <= beats_left - 8'd1;
      word_offset <= word_offset + 9'd2;
    end
  end

  // Half state and slot counts
  always_ff @(posedge clk) begin
    for (int h = 0; h < 2; h++) begin
      if (reset) begin
        in_use[h] <= 1'b0;
        tag_valid[h] <= 1'b0;
      end else if (apply_now && apply_half == h[0]) begin
        in_use[h] <= 1'b1;
        tag_valid[h] <= 1'b1;
      end else if (half_release[h]) begin
        in_use[h] <= 1'b0;
      end else if (header_accept && take && section_half == h[0]) begin
        tag_valid[h] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int h = 0; h < 2; h++) begin
      if (apply_now && apply_half == h[0]) begin
        tag[h] <= {apply_subframe, apply_symbol};
      end else if (header_accept && take && section_half == h[0]) begin
        tag[h] <= {section_subframe, section_symbol};
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int h = 0; h < 2; h++) begin
      for (int c = 0; c < CARRIERS; c++) begin
        for (int l = 0; l < 2; l++) begin
          if (reset) begin
            slot_count[h][c][l] <= 5'd0;
          end else if (header_accept && section_half == h[0]) begin
            if (section_carrier == c[1:0] && section_layer == l[0]) begin
              slot_count[h][c][l] <= slot_next;
            end else if (take) begin
              slot_count[h][c][l] <= 5'd0;
            end
          end
        end
      end
    end
  end

  // Requests to the symbol buffer
  always_ff @(posedge clk) begin
    if (reset) begin
      queue_push <= 1'b0;
      scale_write <= 1'b0;
      map_clear <= 1'b0;
      map_mark <= 1'b0;
      section_events <= 3'd0;
    end else begin
      queue_push <= data_push;
      scale_write <= header_accept;
      map_clear <= header_accept && take;
      map_mark <= data_push && head_last;
      section_events <= {framing_event, overflow_event, late_event};
    end
  end

  always_ff @(posedge clk) begin
    queue_layer <= section_layer;
    queue_address <= {section_half, section_base + 10'(word_offset)};
    queue_data <= head_data;
    queue_info <= {section_slot, section_shift, section_modulation};
    queue_pair <= !(expected_last && section_count[0]);
    scale_entry <= {section_half, section_carrier, section_layer, slot_used};
    scale_value <= section_scale;
    map_clear_half <= section_half;
    map_row <= {section_half, section_carrier, section_layer};
    map_first <= section_first;
    map_end <= section_first + section_count;
  end

endmodule

`default_nettype wire
