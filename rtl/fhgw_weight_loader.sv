// Weight stream parser, owner of the two weight sets and in-order word counts.
// Beats pass a pin register and a three-entry skid buffer. Each packet header
// is judged against the set of its subframe, and a data word is written only
// if it is its carrier's next expected (antenna, PRB) of that set. A sync that
// starts a new subframe takes the set into use once every beat of that
// subframe taken before the sync has been parsed, and reports per carrier
// whether all 800 words are in.
`default_nettype none

module fhgw_weight_loader #(
  parameter int CARRIERS = 3
) (
  input  wire                 clk,
  input  wire                 reset,
  input  wire                 reset_early,
  input  wire                 stream_close,
  input  wire                 scan_en,

  input  wire  [63:0]         wgt_tdata,
  input  wire                 wgt_tvalid,
  input  wire                 wgt_tlast,
  input  wire                 wgt_tuser,
  output logic                wgt_tready,

  input  wire                 tim_sync,
  input  wire  [3:0]          tim_subframe,
  input  wire                 new_subframe,

  output logic                set_grant,
  output logic [CARRIERS-1:0] set_complete,
  input  wire  [1:0]          set_release,

  output logic                queue_push,
  output logic [1:0]          queue_carrier,
  output logic [10:0]         queue_address,
  output logic [35:0]         queue_data,
  input  wire                 queue_ready,

  output logic [1:0]          weight_events
);

  // Pin register
  logic [35:0] pin_data;
  logic        pin_last;
  logic        pin_user;
  logic        pin_valid;
  logic        pin_ready;
  logic        push;

  always_ff @(posedge clk) begin
    pin_data <= wgt_tdata[35:0];
    pin_last <= wgt_tlast;
    pin_user <= wgt_tuser;
    pin_valid <= wgt_tvalid;
    pin_ready <= wgt_tready;
  end

  assign push = pin_valid && pin_ready;

  // Header checks, stored with the beat
  logic [7:0] pin_end;
  logic       pin_bad;

  assign pin_end = 8'(pin_data[22:16]) + 8'(pin_data[30:24]);
  assign pin_bad = pin_data[7:4] > 4'd9
                   || 32'(pin_data[9:8]) >= CARRIERS
                   || pin_data[22:16] > 7'd99
                   || pin_data[30:24] == 7'd0
                   || pin_data[30:24] > 7'd100
                   || pin_end > 8'd100;

  // Subframe of the packet each beat belongs to: a header's own, or that of
  // the last header taken for a data beat
  logic [3:0] input_tag;
  logic [3:0] pin_tag;

  assign pin_tag = pin_user ? pin_data[7:4] : input_tag;

  always_ff @(posedge clk) begin
    if (reset) begin
      input_tag <= 4'd0;
    end else if (push && pin_user) begin
      input_tag <= pin_data[7:4];
    end
  end

  // Skid buffer; a header uses bits 30:4 and a data beat bits 35:0
  logic [38:0] entry [3];
  logic [1:0]  write_slot;
  logic [1:0]  read_slot;
  logic [1:0]  fill;
  logic        pop;
  logic [38:0] head;
  logic [3:0]  entry_tag [3];
  logic [2:0]  entry_valid;
  logic        head_valid;
  logic [35:0] head_data;
  logic        head_last;
  logic        head_user;
  logic        head_bad;

  for (genvar i = 0; i < 3; i++) begin : g_entry
    logic entry_clock;
    logic [42:0] value;

    fhgw_clock_gate u_gate (
      .clk(clk),
      .enable(push && write_slot == 2'(i)),
      .scan_en(scan_en),
      .gclk(entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      value <= {pin_tag, pin_bad, pin_user, pin_last, pin_data};
    end

    assign entry[i] = value[38:0];
    assign entry_tag[i] = value[42:39];
    assign entry_valid[i] = fill == 2'd3
                            || (fill == 2'd2 && (read_slot == 2'(i) || read_slot == (i == 0 ? 2'd2 : 2'(i - 1))))
                            || (fill == 2'd1 && read_slot == 2'(i));
  end

  assign head = entry[read_slot];
  assign head_valid = fill != 2'd0;
  assign head_bad = head[38];
  assign head_user = head[37];
  assign head_last = head[36];
  assign head_data = head[35:0];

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
      ready <= 3'(fill) + 3'(push) - 3'(pop) + 3'(wgt_tready) <= 3'd2;
    end
  end

  assign wgt_tready = ready && !stream_close;

  // Set ownership and in-order counts per (set, carrier)
  logic       in_use [2];
  logic       tag_valid [2];
  logic [3:0] tag [2];
  logic [2:0] next_antenna [2][CARRIERS];
  logic [6:0] next_prb [2][CARRIERS];
  logic       done [2][CARRIERS];

  // Sync hand-over
  // Beats of the starting subframe taken up to the cycle of the registered
  // sync are marked due, and the set is taken into use once the parser has
  // taken all of them and holds no header of that subframe. An early packet of
  // another subframe does not hold the hand-over up.
  logic       apply_pending;
  logic [3:0] apply_subframe;
  logic [2:0] due;
  logic       apply_ready;
  logic       apply_now;
  logic       apply_set;
  logic       header_due;

  assign apply_set = apply_subframe[0];
  assign apply_ready = apply_pending && due == 3'd0 && !header_due;
  assign apply_now = apply_ready && !in_use[apply_set] && !tim_sync;
  assign set_grant = apply_now;

  always_comb begin
    for (int c = 0; c < CARRIERS; c++) begin
      set_complete[c] = tag_valid[apply_set] && tag[apply_set] == apply_subframe && done[apply_set][c];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      apply_pending <= 1'b0;
      apply_subframe <= 4'd0;
    end else if (new_subframe) begin
      apply_pending <= 1'b1;
      apply_subframe <= tim_subframe;
    end else if (apply_now) begin
      apply_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 3; i++) begin
      if (reset) begin
        due[i] <= 1'b0;
      end else if (new_subframe) begin
        due[i] <= (entry_valid[i] && !(pop && read_slot == 2'(i)) && entry_tag[i] == tim_subframe)
                  || (push && write_slot == 2'(i) && pin_tag == tim_subframe);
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

  // Packet under way
  logic [3:0]  packet_subframe;
  logic [1:0]  packet_carrier;
  logic [2:0]  packet_antenna;
  logic [6:0]  packet_first;
  logic [6:0]  packet_count;
  logic [6:0]  beats_left;
  logic [6:0]  word_prb;
  logic [10:0] word_address;

  // Judgement of the held header against its set
  logic packet_set;
  logic tag_match;
  logic take;
  logic late;
  logic early;
  logic freeze;

  assign freeze = apply_ready;
  assign header_due = state == HEADER && packet_subframe == apply_subframe;
  assign packet_set = packet_subframe[0];
  assign tag_match = tag_valid[packet_set] && tag[packet_set] == packet_subframe;
  assign take = !in_use[packet_set] && !tag_match;
  assign late = in_use[packet_set] && tag_match;
  assign early = in_use[packet_set] && !tag_match;

  // In-order check of a data word
  logic in_order;
  logic can_push;
  logic expected_last;

  // The packet works on a copy of its (set, carrier) count, written back on
  // each word, which keeps the 6:1 count selection out of the word check.
  logic [2:0] expect_antenna;
  logic [6:0] expect_prb;
  logic       expect_done;
  logic [2:0] advance_antenna;
  logic [6:0] advance_prb;
  logic       advance_done;

  assign in_order = !expect_done && expect_antenna == packet_antenna && expect_prb == word_prb;

  always_comb begin
    advance_antenna = expect_antenna;
    advance_prb = expect_prb + 7'd1;
    advance_done = expect_done;
    if (expect_prb == 7'd99) begin
      advance_antenna = expect_antenna + 3'd1;
      advance_prb = 7'd0;
      advance_done = expect_antenna == 3'd7;
    end
  end
  assign can_push = queue_ready && !queue_push;
  assign expected_last = beats_left == 7'd1;

  // Word address of the first PRB: antenna * 100 + first PRB
  logic [9:0] antenna_base;

  always_comb begin
    case (packet_antenna)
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

  // Parser decisions
  logic header_accept;
  logic data_step;
  logic data_push;
  logic late_event;
  logic order_event;
  logic abort;

  assign abort = apply_now && state == DATA && packet_set == apply_set;

  always_comb begin
    pop = 1'b0;
    header_accept = 1'b0;
    data_step = 1'b0;
    data_push = 1'b0;
    late_event = abort;
    order_event = 1'b0;
    if (!freeze) begin
      case (state)
        IDLE: begin
          if (head_valid) begin
            pop = 1'b1;
            order_event = !head_user || head_bad || head_last;
          end
        end
        HEADER: begin
          header_accept = !in_use[packet_set];
          late_event = late;
        end
        DATA: begin
          if (head_valid) begin
            if (head_user) begin
              order_event = 1'b1;
            end else if (head_last != expected_last) begin
              pop = 1'b1;
              order_event = 1'b1;
            end else if (!in_order) begin
              pop = 1'b1;
              data_step = 1'b1;
              order_event = 1'b1;
            end else if (can_push) begin
              pop = 1'b1;
              data_step = 1'b1;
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
            end else if (data_step && head_last) begin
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

  // Header capture and packet progress
  always_ff @(posedge clk) begin
    if (!freeze && state == IDLE && head_valid) begin
      packet_subframe <= head_data[7:4];
      packet_carrier <= head_data[9:8];
      packet_antenna <= head_data[12:10];
      packet_first <= head_data[22:16];
      packet_count <= head_data[30:24];
    end
    if (header_accept) begin
      expect_antenna <= take ? 3'd0 : next_antenna[packet_set][packet_carrier];
      expect_prb <= take ? 7'd0 : next_prb[packet_set][packet_carrier];
      expect_done <= take ? 1'b0 : done[packet_set][packet_carrier];
      beats_left <= packet_count;
      word_prb <= packet_first;
      word_address <= {packet_set, antenna_base + 10'(packet_first)};
    end else if (data_step) begin
      if (data_push) begin
        expect_antenna <= advance_antenna;
        expect_prb <= advance_prb;
        expect_done <= advance_done;
      end
      beats_left <= beats_left - 7'd1;
      word_prb <= word_prb + 7'd1;
      word_address <= word_address + 11'd1;
    end
  end

  // Set state and counts
  always_ff @(posedge clk) begin
    for (int q = 0; q < 2; q++) begin
      if (reset) begin
        in_use[q] <= 1'b0;
        tag_valid[q] <= 1'b0;
      end else if (apply_now && apply_set == q[0]) begin
        in_use[q] <= 1'b1;
        tag_valid[q] <= 1'b1;
      end else if (set_release[q]) begin
        in_use[q] <= 1'b0;
      end else if (header_accept && take && packet_set == q[0]) begin
        tag_valid[q] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int q = 0; q < 2; q++) begin
      if (apply_now && apply_set == q[0]) begin
        tag[q] <= apply_subframe;
      end else if (header_accept && take && packet_set == q[0]) begin
        tag[q] <= packet_subframe;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int q = 0; q < 2; q++) begin
      for (int c = 0; c < CARRIERS; c++) begin
        if (reset || (header_accept && take && packet_set == q[0])) begin
          next_antenna[q][c] <= 3'd0;
          next_prb[q][c] <= 7'd0;
          done[q][c] <= 1'b0;
        end else if (data_push && packet_set == q[0] && packet_carrier == c[1:0]) begin
          next_antenna[q][c] <= advance_antenna;
          next_prb[q][c] <= advance_prb;
          done[q][c] <= advance_done;
        end
      end
    end
  end

  // Requests to the weight buffer
  always_ff @(posedge clk) begin
    if (reset) begin
      queue_push <= 1'b0;
      weight_events <= 2'd0;
    end else begin
      queue_push <= data_push;
      weight_events <= {order_event, late_event};
    end
  end

  always_ff @(posedge clk) begin
    queue_carrier <= packet_carrier;
    queue_address <= word_address;
    queue_data <= head_data;
  end

endmodule

`default_nettype wire
