// Symbol walk and read pipeline control.
// At each sync we wait for ingress to grant the symbol's half (and, at a new
// subframe, for the loader to grant the set) and for their write queues to
// drain. Then we walk carrier, antenna and the 2,048 bins of each transform in
// bit-reversed order, one bin per advance edge, and the last bin of the walk
// hands the half (and set) back once it has passed the scale lookup.
`default_nettype none

module fhgw_scheduler #(
  parameter int CARRIERS = 3
) (
  input  wire                 clk,
  input  wire                 gclk,
  input  wire                 reset,
  input  wire                 advance,
  input  wire                 stall,

  input  wire                 tim_sync,
  input  wire  [3:0]          tim_symbol,
  input  wire  [3:0]          tim_subframe,
  output logic                new_subframe,

  input  wire                 half_grant,
  input  wire                 half_stale,
  output logic [1:0]          half_release,
  input  wire  [1:0]          symbol_pending,

  input  wire                 set_grant,
  input  wire  [CARRIERS-1:0] set_complete,
  output logic [1:0]          set_release,
  input  wire  [1:0]          weight_pending,

  output logic                symbol_read,
  output logic [10:0]         symbol_address,
  output logic [1:0]          symbol_byte,
  output logic                lookup_half,
  output logic [1:0]          lookup_carrier,
  output logic [6:0]          lookup_prb,
  output logic                weight_read,
  output logic [1:0]          weight_carrier,
  output logic [10:0]         weight_address,

  input  wire  [2:0]          section_events,
  input  wire  [1:0]          weight_events,
  output logic [7:0]          event_pulse,

  output logic                walk_busy,
  output logic                bin_valid,
  output logic                bin_first,
  output logic                bin_last,
  output logic [8:0]          bin_tag,
  output logic                bin_zero
);

  localparam logic [1:0] LAST_CARRIER = 2'(CARRIERS - 1);

  // Subframe tracking
  logic       sync_seen;
  logic [3:0] last_subframe;

  assign new_subframe = tim_sync && (!sync_seen || tim_subframe != last_subframe);

  always_ff @(posedge clk) begin
    if (reset) begin
      sync_seen <= 1'b0;
      last_subframe <= 4'd0;
    end else if (tim_sync) begin
      sync_seen <= 1'b1;
      last_subframe <= tim_subframe;
    end
  end

  // Walk position (stage 0)
  logic                walk_valid;
  logic [10:0]         walk_position;
  logic [2:0]          walk_antenna;
  logic [1:0]          walk_carrier;
  logic [3:0]          walk_symbol;
  logic                walk_half;
  logic                walk_set;
  logic                walk_stale;
  logic [CARRIERS-1:0] walk_complete;
  logic                stop_after;

  logic final_transform;
  logic transform_done;
  logic walk_ends;
  logic walk_free;

  assign final_transform = walk_antenna == 3'd7 && walk_carrier == LAST_CARRIER;
  assign transform_done = walk_valid && advance && walk_position == 11'd2047;
  assign walk_ends = transform_done && (final_transform || stop_after || tim_sync);
  assign walk_free = !walk_valid || walk_ends;

  // Pending symbol
  logic                pending;
  logic [3:0]          pending_symbol;
  logic                pending_set;
  logic                pending_granted;
  logic                pending_stale;
  logic                pending_set_wait;
  logic [1:0]          set_held;
  logic [1:0]          release_due;
  logic [CARRIERS-1:0] set_flags [2];

  logic pending_half;
  logic start_walk;
  logic unfinished;

  assign pending_half = pending_symbol[0];
  assign start_walk = pending && pending_granted && !pending_set_wait && !symbol_pending[pending_half]
                      && !(set_held[pending_set] && weight_pending[pending_set]) && walk_free && !tim_sync;
  assign unfinished = pending || (walk_valid && !(transform_done && final_transform));

  always_ff @(posedge clk) begin
    if (reset) begin
      pending <= 1'b0;
      pending_granted <= 1'b0;
      pending_stale <= 1'b0;
      pending_set_wait <= 1'b0;
      pending_symbol <= 4'd0;
      pending_set <= 1'b0;
    end else if (tim_sync) begin
      pending <= 1'b1;
      pending_symbol <= tim_symbol;
      pending_set <= tim_subframe[0];
      pending_granted <= 1'b0;
      pending_stale <= 1'b0;
      pending_set_wait <= new_subframe || (pending && pending_set_wait);
    end else begin
      if (start_walk) begin
        pending <= 1'b0;
      end
      if (half_grant) begin
        pending_granted <= 1'b1;
        pending_stale <= half_stale;
      end
      if (set_grant) begin
        pending_set_wait <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (set_grant) begin
      set_flags[pending_set] <= set_complete;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      walk_valid <= 1'b0;
      walk_position <= 11'd0;
      walk_antenna <= 3'd0;
      walk_carrier <= 2'd0;
      stop_after <= 1'b0;
    end else if (start_walk) begin
      walk_valid <= 1'b1;
      walk_position <= 11'd0;
      walk_antenna <= 3'd0;
      walk_carrier <= 2'd0;
      stop_after <= 1'b0;
    end else if (walk_ends) begin
      walk_valid <= 1'b0;
      stop_after <= 1'b0;
    end else begin
      if (walk_valid && advance) begin
        walk_position <= walk_position + 11'd1;
        if (walk_position == 11'd2047) begin
          walk_antenna <= walk_antenna + 3'd1;
          if (walk_antenna == 3'd7) begin
            walk_carrier <= walk_carrier + 2'd1;
          end
        end
      end
      if (tim_sync && walk_valid) begin
        stop_after <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start_walk) begin
      walk_symbol <= pending_symbol;
      walk_half <= pending_half;
      walk_set <= pending_set;
      walk_stale <= pending_stale;
      walk_complete <= set_held[pending_set] ? set_flags[pending_set] : '0;
    end
  end

  // Bin map of stage 1
  logic [10:0] bin;
  logic        bin_low;
  logic        bin_high;
  logic        bin_active;
  logic [10:0] element;

  always_comb begin
    for (int i = 0; i < 11; i++) begin
      bin[i] = walk_position[10 - i];
    end
  end

  // Elements 0-599 sit in bins 1448-2047 and elements 600-1199 in bins 1-600,
  // so both cases are bin + 599 + bin_low modulo 2048.
  assign bin_low = bin >= 11'd1448;
  assign bin_high = bin != 11'd0 && bin <= 11'd600;
  assign bin_active = bin_low || bin_high;
  assign element = bin_active ? bin + 11'd599 + 11'(bin_low) : 11'd0;

  // Pipeline stages 1 to 6, one per advance edge
  logic        s1_valid;
  logic        s1_first;
  logic        s1_last;
  logic        s1_end;
  logic        s1_zero;
  logic        s1_active;
  logic        s1_set_end;
  logic        s1_half;
  logic        s1_set;
  logic [3:0]  s1_symbol;
  logic [2:0]  s1_antenna;
  logic [1:0]  s1_carrier;
  logic [10:0] s1_element;

  always_ff @(posedge gclk) begin
    if (reset) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= walk_valid;
    end
  end

  always_ff @(posedge gclk) begin
    s1_first <= walk_position == 11'd0;
    s1_last <= walk_position == 11'd2047;
    s1_end <= walk_position == 11'd2047 && (final_transform || stop_after || tim_sync);
    s1_zero <= !bin_active || walk_stale || !walk_complete[walk_carrier];
    s1_active <= bin_active;
    s1_set_end <= walk_symbol == 4'd13;
    s1_half <= walk_half;
    s1_set <= walk_set;
    s1_symbol <= walk_symbol;
    s1_antenna <= walk_antenna;
    s1_carrier <= walk_carrier;
    s1_element <= element;
  end

  // Stage 2: word address and PRB
  // With word = 64 * high + low, word / 3 = 21 * high + (high + low) / 3, which
  // keeps the divide to one narrow add, a small table and one more add.
  logic [8:0] word;
  logic [9:0] carrier_base;
  logic [6:0] digit_sum;
  logic [4:0] digit_third;
  logic [6:0] high_part;
  logic [6:0] prb;

  assign word = s1_element[10:2];
  assign digit_sum = 7'(word[8:6]) + 7'(word[5:0]);

  always_comb begin
    digit_third = 5'd0;
    for (int i = 1; i < 23; i++) begin
      if (digit_sum >= 7'(3 * i)) begin
        digit_third = 5'(i);
      end
    end
  end

  always_comb begin
    case (word[8:6])
      3'd1: high_part = 7'd21;
      3'd2: high_part = 7'd42;
      3'd3: high_part = 7'd63;
      3'd4: high_part = 7'd84;
      default: high_part = 7'd0;
    endcase
  end

  assign prb = high_part + 7'(digit_third);

  always_comb begin
    case (s1_carrier)
      2'd1: carrier_base = 10'd300;
      2'd2: carrier_base = 10'd600;
      default: carrier_base = 10'd0;
    endcase
  end

  logic        s2_valid;
  logic        s2_first;
  logic        s2_last;
  logic        s2_end;
  logic        s2_zero;
  logic        s2_active;
  logic        s2_set_end;
  logic        s2_half;
  logic        s2_set;
  logic [3:0]  s2_symbol;
  logic [2:0]  s2_antenna;
  logic [1:0]  s2_carrier;
  logic [10:0] s2_symbol_address;
  logic [6:0]  s2_prb;
  logic [1:0]  s2_byte;

  always_ff @(posedge gclk) begin
    if (reset) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge gclk) begin
    s2_first <= s1_first;
    s2_last <= s1_last;
    s2_end <= s1_end;
    s2_zero <= s1_zero;
    s2_active <= s1_active;
    s2_set_end <= s1_set_end;
    s2_half <= s1_half;
    s2_set <= s1_set;
    s2_symbol <= s1_symbol;
    s2_antenna <= s1_antenna;
    s2_carrier <= s1_carrier;
    s2_symbol_address <= {s1_half, carrier_base + 10'(word)};
    s2_prb <= prb;
    s2_byte <= s1_element[1:0];
  end

  // Stage 3: symbol buffer read address held, weight address
  logic [9:0] antenna_base;

  always_comb begin
    case (s2_antenna)
      3'd1: antenna_base = 10'd100;
      3'd2: antenna_base = 10'd200;
      3'd3: antenna_base = 10'd300;
      3'd4: antenna_base = 10'd400;
      3'd5: antenna_base = 10'd500;
      3'd6: antenna_base = 10'd600;
      3'd7: antenna_base = 10'd700;
      default: antenna_base = 10'd0;
    endcase
  end

  logic        s3_valid;
  logic        s3_first;
  logic        s3_last;
  logic        s3_end;
  logic        s3_zero;
  logic        s3_active;
  logic        s3_set_end;
  logic        s3_half;
  logic        s3_set;
  logic [3:0]  s3_symbol;
  logic [2:0]  s3_antenna;
  logic [1:0]  s3_carrier;
  logic [10:0] s3_symbol_address;
  logic [10:0] s3_weight_address;
  logic [6:0]  s3_prb;
  logic [1:0]  s3_byte;

  always_ff @(posedge gclk) begin
    if (reset) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
    end
  end

  always_ff @(posedge gclk) begin
    s3_first <= s2_first;
    s3_last <= s2_last;
    s3_end <= s2_end;
    s3_zero <= s2_zero;
    s3_active <= s2_active;
    s3_set_end <= s2_set_end;
    s3_half <= s2_half;
    s3_set <= s2_set;
    s3_symbol <= s2_symbol;
    s3_antenna <= s2_antenna;
    s3_carrier <= s2_carrier;
    s3_symbol_address <= s2_symbol_address;
    s3_weight_address <= {s2_set, antenna_base + 10'(s2_prb)};
    s3_prb <= s2_prb;
    s3_byte <= s2_byte;
  end

  // Stage 4: symbol buffer read under way, weight address held
  logic        s4_valid;
  logic        s4_first;
  logic        s4_last;
  logic        s4_end;
  logic        s4_zero;
  logic        s4_active;
  logic        s4_set_end;
  logic        s4_half;
  logic        s4_set;
  logic [3:0]  s4_symbol;
  logic [2:0]  s4_antenna;
  logic [1:0]  s4_carrier;
  logic [10:0] s4_weight_address;
  logic [6:0]  s4_prb;
  logic [1:0]  s4_byte;

  always_ff @(posedge gclk) begin
    if (reset) begin
      s4_valid <= 1'b0;
    end else begin
      s4_valid <= s3_valid;
    end
  end

  always_ff @(posedge gclk) begin
    s4_first <= s3_first;
    s4_last <= s3_last;
    s4_end <= s3_end;
    s4_zero <= s3_zero;
    s4_active <= s3_active;
    s4_set_end <= s3_set_end;
    s4_half <= s3_half;
    s4_set <= s3_set;
    s4_symbol <= s3_symbol;
    s4_antenna <= s3_antenna;
    s4_carrier <= s3_carrier;
    s4_weight_address <= s3_weight_address;
    s4_prb <= s3_prb;
    s4_byte <= s3_byte;
  end

  // Stage 5: symbol word held, weight read under way
  logic       s5_valid;
  logic       s5_first;
  logic       s5_last;
  logic       s5_end;
  logic       s5_zero;
  logic       s5_set_end;
  logic       s5_half;
  logic       s5_set;
  logic [3:0] s5_symbol;
  logic [2:0] s5_antenna;
  logic [1:0] s5_carrier;
  logic [6:0] s5_prb;

  always_ff @(posedge gclk) begin
    if (reset) begin
      s5_valid <= 1'b0;
    end else begin
      s5_valid <= s4_valid;
    end
  end

  always_ff @(posedge gclk) begin
    s5_first <= s4_first;
    s5_last <= s4_last;
    s5_end <= s4_end;
    s5_zero <= s4_zero;
    s5_set_end <= s4_set_end;
    s5_half <= s4_half;
    s5_set <= s4_set;
    s5_symbol <= s4_symbol;
    s5_antenna <= s4_antenna;
    s5_carrier <= s4_carrier;
    s5_prb <= s4_prb;
  end

  // Stage 6: expander boundary
  always_ff @(posedge gclk) begin
    if (reset) begin
      bin_valid <= 1'b0;
    end else begin
      bin_valid <= s5_valid;
    end
  end

  always_ff @(posedge gclk) begin
    bin_first <= s5_first;
    bin_last <= s5_last;
    bin_zero <= s5_zero;
    bin_tag <= {s5_symbol, s5_antenna, s5_carrier};
  end

  // Macro reads
  // We issue a read only when the next edge will be an advance edge. A bin in
  // the pipeline keeps walk_busy high, so advance follows !stall one cycle
  // later, and each read lands on the edge that moves its bin on. One hold
  // register per macro then covers a stall in the cycle after the read. The
  // assertions below check that every read met an advance edge.
  assign symbol_read = !reset && !stall && (advance ? s2_valid && s2_active : s3_valid && s3_active);
  assign symbol_address = advance ? s2_symbol_address : s3_symbol_address;
  assign symbol_byte = s4_byte;
  assign weight_read = !reset && !stall && (advance ? s3_valid && s3_active : s4_valid && s4_active);
  assign weight_address = advance ? s3_weight_address : s4_weight_address;
  assign weight_carrier = advance ? s3_carrier : s4_carrier;
  assign lookup_half = s5_half;
  assign lookup_carrier = s5_carrier;
  assign lookup_prb = s5_prb;

  logic symbol_read_issued;
  logic weight_read_issued;

  always_ff @(posedge clk) begin
    if (reset) begin
      symbol_read_issued <= 1'b0;
      weight_read_issued <= 1'b0;
    end else begin
      symbol_read_issued <= symbol_read;
      weight_read_issued <= weight_read;
      assert (!symbol_read_issued || advance);
      assert (!weight_read_issued || advance);
    end
  end

  // Busy while any stage holds a bin
  logic walk_valid_next;
  logic stages_next;

  assign walk_valid_next = start_walk || (walk_valid && !walk_ends);
  assign stages_next = advance ? walk_valid || s1_valid || s2_valid || s3_valid || s4_valid || s5_valid
                               : s1_valid || s2_valid || s3_valid || s4_valid || s5_valid || bin_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      walk_busy <= 1'b0;
    end else begin
      walk_busy <= walk_valid_next || stages_next;
    end
  end

  // Hand-back of halves and sets
  // The last bin of a walk hands its half back once it has passed the scale
  // lookup. Its set goes back then too after symbol 13, or when a sync has
  // named another subframe meanwhile, unless a later walk still reads it.
  logic       end_moving;
  logic [1:0] set_walk_pending;
  logic [1:0] end_release;
  logic [1:0] sync_release;
  logic [1:0] half_release_next;

  assign end_moving = advance && s5_valid && s5_end;

  always_comb begin
    for (int q = 0; q < 2; q++) begin
      set_walk_pending[q] = (walk_valid && walk_set == q[0])
                            || (s1_valid && s1_end && s1_set == q[0])
                            || (s2_valid && s2_end && s2_set == q[0])
                            || (s3_valid && s3_end && s3_set == q[0])
                            || (s4_valid && s4_end && s4_set == q[0])
                            || (s5_valid && s5_end && s5_set == q[0] && !advance);
      end_release[q] = end_moving && s5_set == q[0] && !set_walk_pending[q]
                       && (s5_set_end || release_due[q] || new_subframe);
      sync_release[q] = new_subframe && set_held[q] && !set_walk_pending[q] && !(end_moving && s5_set == q[0]);
      half_release_next[q] = (end_moving && s5_half == q[0])
                             || (tim_sync && pending && pending_granted && pending_half == q[0]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      set_held <= 2'b00;
      release_due <= 2'b00;
      set_release <= 2'b00;
      half_release <= 2'b00;
    end else begin
      set_release <= end_release | sync_release;
      half_release <= half_release_next;
      for (int q = 0; q < 2; q++) begin
        if (new_subframe) begin
          set_held[q] <= 1'b0;
        end else if (set_grant && pending_set == q[0]) begin
          set_held[q] <= 1'b1;
        end else if (end_release[q]) begin
          set_held[q] <= 1'b0;
        end
        if (end_release[q] || sync_release[q]) begin
          release_due[q] <= 1'b0;
        end else if (new_subframe && set_walk_pending[q]) begin
          release_due[q] <= 1'b1;
        end
      end
    end
  end

  // Events: 5 WGT_MISSING, 6 HALF_STALE, 7 OVERRUN, the rest passed through
  logic missing;

  assign missing = walk_valid && advance && walk_position == 11'd0 && !walk_complete[walk_carrier];

  always_ff @(posedge clk) begin
    if (reset) begin
      event_pulse <= 8'd0;
    end else begin
      event_pulse <= {tim_sync && unfinished, start_walk && pending_stale, missing, weight_events, section_events};
    end
  end

endmodule

`default_nettype wire
