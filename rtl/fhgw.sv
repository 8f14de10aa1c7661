// Forcola-FHGW downlink converter, one instance of the column.
// Sections and weights enter on the west edge and fill the symbol and weight
// buffers. At each symbol sync the scheduler walks the bins of every
// transform through the expander, the inverse FFT and the egress to the east
// edge, all on the datapath clock gclk, which the registered enable advance
// stops while the egress is full or nothing is in flight.
`default_nettype none

module fhgw #(
  parameter int CARRIERS = 3
) (
  // Clocks, resets and scan
  input  wire         clk,
  input  wire         pclk,
  input  wire         rst_n,
  input  wire         presetn,
  input  wire         scan_en,
  input  wire         test_mode,
  input  wire  [7:0]  scan_in,
  output logic [7:0]  scan_out,

  // Instance strap
  input  wire  [2:0]  inst_id,

  // Section stream
  input  wire  [63:0] sec_tdata,
  input  wire         sec_tvalid,
  input  wire         sec_tlast,
  input  wire         sec_tuser,
  output logic        sec_tready,

  // Weight stream
  input  wire  [63:0] wgt_tdata,
  input  wire         wgt_tvalid,
  input  wire         wgt_tlast,
  input  wire         wgt_tuser,
  output logic        wgt_tready,

  // Samples
  output logic        iq_valid,
  input  wire         iq_ready,
  output logic [14:0] iq_i,
  output logic [14:0] iq_q,
  output logic [1:0]  iq_carrier,
  output logic [2:0]  iq_antenna,
  output logic [3:0]  iq_symbol,
  output logic        iq_first,
  output logic        iq_last,

  // APB chain, north
  input  wire         n_apb_psel,
  input  wire         n_apb_penable,
  input  wire         n_apb_pwrite,
  input  wire  [15:0] n_apb_paddr,
  input  wire  [31:0] n_apb_pwdata,
  output logic [31:0] n_apb_prdata,
  output logic        n_apb_pready,
  output logic        n_apb_pslverr,

  // APB chain, south
  output logic        s_apb_psel,
  output logic        s_apb_penable,
  output logic        s_apb_pwrite,
  output logic [15:0] s_apb_paddr,
  output logic [31:0] s_apb_pwdata,
  input  wire  [31:0] s_apb_prdata,
  input  wire         s_apb_pready,
  input  wire         s_apb_pslverr,

  // Timing bus
  input  wire         n_tim_sync,
  input  wire  [3:0]  n_tim_symbol,
  input  wire  [3:0]  n_tim_subframe,
  output logic        s_tim_sync,
  output logic [3:0]  s_tim_symbol,
  output logic [3:0]  s_tim_subframe
);

  // Chains are stitched after synthesis.
  assign scan_out = 8'd0;

  // Resets
  // The early taps close the input ports before the reset reaches the logic
  // behind them: the stream ports' ready flops and the APB target's refusal.
  logic reset;
  logic reset_early;
  logic apb_reset;
  logic apb_reset_early;

  fhgw_reset_sync u_reset_sync_core (
    .clk(clk),
    .reset_n_in(rst_n),
    .test_mode(test_mode),
    .reset_out(reset),
    .reset_early(reset_early)
  );

  // In test_mode the chain is bypassed and rst_n clears the logic at the next
  // clk edge, so the stream ports close in the cycle in which rst_n is low. In
  // shift the flops take their scan inputs and a reset clears nothing, so
  // scan_en keeps the ports as they are.
  logic stream_close;
  assign stream_close = test_mode && !scan_en && !rst_n;

  fhgw_reset_sync u_reset_sync_apb (
    .clk(pclk),
    .reset_n_in(presetn),
    .test_mode(test_mode),
    .reset_out(apb_reset),
    .reset_early(apb_reset_early)
  );

  // Timing bus hop
  // The hop register drives the south pins alone, so that it can sit at
  // mid-height between the pins with a light load. A second register of the
  // same inputs feeds the block's own logic. Both keep their own instance,
  // which stops synthesis merging them.
  logic       tim_sync;
  logic [3:0] tim_symbol;
  logic [3:0] tim_subframe;

  fhgw_timing_hop u_timing_hop (
    .clk(clk),
    .n_tim_sync(n_tim_sync),
    .n_tim_symbol(n_tim_symbol),
    .n_tim_subframe(n_tim_subframe),
    .tim_sync(s_tim_sync),
    .tim_symbol(s_tim_symbol),
    .tim_subframe(s_tim_subframe)
  );

  fhgw_timing_hop u_timing_local (
    .clk(clk),
    .n_tim_sync(n_tim_sync),
    .n_tim_symbol(n_tim_symbol),
    .n_tim_subframe(n_tim_subframe),
    .tim_sync(tim_sync),
    .tim_symbol(tim_symbol),
    .tim_subframe(tim_subframe)
  );

  // APB hop, target and registers
  logic [31:0] answer_rdata;
  logic        answer_ready;
  logic        answer_error;
  logic        reg_request;
  logic        reg_write;
  logic [9:0]  reg_address;
  logic [31:0] reg_wdata;
  logic [31:0] reg_rdata;
  logic        reg_error;
  logic [7:0]  event_pulse;
  logic [10:0] ifft_scale;

  fhgw_apb_hop u_apb_hop (
    .pclk(pclk),
    .n_apb_psel(n_apb_psel),
    .n_apb_penable(n_apb_penable),
    .n_apb_pwrite(n_apb_pwrite),
    .n_apb_paddr(n_apb_paddr),
    .n_apb_pwdata(n_apb_pwdata),
    .s_apb_psel(s_apb_psel),
    .s_apb_penable(s_apb_penable),
    .s_apb_pwrite(s_apb_pwrite),
    .s_apb_paddr(s_apb_paddr),
    .s_apb_pwdata(s_apb_pwdata),
    .s_apb_prdata(s_apb_prdata),
    .s_apb_pready(s_apb_pready),
    .s_apb_pslverr(s_apb_pslverr),
    .answer_rdata(answer_rdata),
    .answer_ready(answer_ready),
    .answer_error(answer_error),
    .n_apb_prdata(n_apb_prdata),
    .n_apb_pready(n_apb_pready),
    .n_apb_pslverr(n_apb_pslverr)
  );

  fhgw_apb_bridge u_apb_bridge (
    .pclk(pclk),
    .apb_reset(apb_reset),
    .apb_reset_early(apb_reset_early),
    .inst_id(inst_id),
    .psel(s_apb_psel),
    .penable(s_apb_penable),
    .pwrite(s_apb_pwrite),
    .paddr(s_apb_paddr[15:2]),
    .pwdata(s_apb_pwdata),
    .answer_rdata(answer_rdata),
    .answer_ready(answer_ready),
    .answer_error(answer_error),
    .clk(clk),
    .reset(reset),
    .reg_request(reg_request),
    .reg_write(reg_write),
    .reg_address(reg_address),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata),
    .reg_error(reg_error)
  );

  fhgw_regs u_regs (
    .clk(clk),
    .reset(reset),
    .reg_request(reg_request),
    .reg_write(reg_write),
    .reg_address(reg_address),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata),
    .reg_error(reg_error),
    .event_pulse(event_pulse),
    .tim_sync(tim_sync),
    .tim_symbol(tim_symbol),
    .tim_subframe(tim_subframe),
    .ifft_scale(ifft_scale)
  );

  // Datapath clock
  // The gate is held open in reset so that every gated flop sees the
  // synchronous reset. advance comes from a flop and the gate latches it while
  // clk is low, so a free-clk flop loaded on advance moves at exactly the
  // edges where gclk pulses.
  logic gclk;
  logic advance;
  logic stall;
  logic walk_busy;
  logic pipe_busy;

  always_ff @(posedge clk) begin
    advance <= reset || (!stall && (walk_busy || pipe_busy));
  end

  fhgw_clock_gate u_datapath_gate (
    .clk(clk),
    .enable(advance),
    .scan_en(scan_en),
    .gclk(gclk)
  );

  // Section path
  logic        half_grant;
  logic        half_stale;
  logic [1:0]  half_release;
  logic        section_push;
  logic        section_layer;
  logic [10:0] section_address;
  logic [63:0] section_data;
  logic [6:0]  section_info;
  logic        section_pair;
  logic [1:0]  section_ready;
  logic [1:0]  section_pending;
  logic        scale_write;
  logic [7:0]  scale_entry;
  logic [14:0] scale_value;
  logic        map_clear;
  logic        map_clear_half;
  logic        map_mark;
  logic [3:0]  map_row;
  logic [6:0]  map_first;
  logic [6:0]  map_end;
  logic [2:0]  section_events;

  fhgw_ingress #(
    .CARRIERS(CARRIERS)
  ) u_ingress (
    .clk(clk),
    .reset(reset),
    .reset_early(reset_early),
    .stream_close(stream_close),
    .scan_en(scan_en),
    .sec_tdata(sec_tdata),
    .sec_tvalid(sec_tvalid),
    .sec_tlast(sec_tlast),
    .sec_tuser(sec_tuser),
    .sec_tready(sec_tready),
    .tim_sync(tim_sync),
    .tim_symbol(tim_symbol),
    .tim_subframe(tim_subframe),
    .half_grant(half_grant),
    .half_stale(half_stale),
    .half_release(half_release),
    .queue_push(section_push),
    .queue_layer(section_layer),
    .queue_address(section_address),
    .queue_data(section_data),
    .queue_info(section_info),
    .queue_pair(section_pair),
    .queue_ready(section_ready),
    .scale_write(scale_write),
    .scale_entry(scale_entry),
    .scale_value(scale_value),
    .map_clear(map_clear),
    .map_clear_half(map_clear_half),
    .map_mark(map_mark),
    .map_row(map_row),
    .map_first(map_first),
    .map_end(map_end),
    .section_events(section_events)
  );

  // Read side towards the expander
  logic        symbol_read;
  logic [10:0] symbol_address;
  logic [1:0]  symbol_byte;
  logic        lookup_half;
  logic [1:0]  lookup_carrier;
  logic [6:0]  lookup_prb;
  logic        weight_read;
  logic [1:0]  weight_carrier;
  logic [10:0] weight_address;
  logic        bin_valid;
  logic        bin_first;
  logic        bin_last;
  logic [8:0]  bin_tag;
  logic        bin_zero;
  logic [1:0]  layer_present;
  logic [15:0] layer_index;
  logic [3:0]  layer_modulation;
  logic [1:0]  layer_shift;
  logic [21:0] layer_mantissa;
  logic [7:0]  layer_exponent;
  logic [35:0] weight;

  fhgw_symbol_buffer #(
    .CARRIERS(CARRIERS)
  ) u_symbol_buffer (
    .clk(clk),
    .gclk(gclk),
    .reset(reset),
    .scan_en(scan_en),
    .queue_push(section_push),
    .queue_layer(section_layer),
    .queue_address(section_address),
    .queue_data(section_data),
    .queue_info(section_info),
    .queue_pair(section_pair),
    .queue_ready(section_ready),
    .write_pending(section_pending),
    .scale_write(scale_write),
    .scale_entry(scale_entry),
    .scale_value(scale_value),
    .map_clear(map_clear),
    .map_clear_half(map_clear_half),
    .map_mark(map_mark),
    .map_row(map_row),
    .map_first(map_first),
    .map_end(map_end),
    .read_next(symbol_read),
    .read_address(symbol_address),
    .read_byte(symbol_byte),
    .lookup_half(lookup_half),
    .lookup_carrier(lookup_carrier),
    .lookup_prb(lookup_prb),
    .layer_present(layer_present),
    .layer_index(layer_index),
    .layer_modulation(layer_modulation),
    .layer_shift(layer_shift),
    .layer_mantissa(layer_mantissa),
    .layer_exponent(layer_exponent)
  );

  // Weight path
  logic                new_subframe;
  logic                set_grant;
  logic [CARRIERS-1:0] set_complete;
  logic [1:0]          set_release;
  logic                weight_push;
  logic [1:0]          weight_push_carrier;
  logic [10:0]         weight_push_address;
  logic [35:0]         weight_push_data;
  logic                weight_ready;
  logic [1:0]          weight_pending;
  logic [1:0]          weight_events;

  fhgw_weight_loader #(
    .CARRIERS(CARRIERS)
  ) u_weight_loader (
    .clk(clk),
    .reset(reset),
    .reset_early(reset_early),
    .stream_close(stream_close),
    .scan_en(scan_en),
    .wgt_tdata(wgt_tdata),
    .wgt_tvalid(wgt_tvalid),
    .wgt_tlast(wgt_tlast),
    .wgt_tuser(wgt_tuser),
    .wgt_tready(wgt_tready),
    .tim_sync(tim_sync),
    .tim_subframe(tim_subframe),
    .new_subframe(new_subframe),
    .set_grant(set_grant),
    .set_complete(set_complete),
    .set_release(set_release),
    .queue_push(weight_push),
    .queue_carrier(weight_push_carrier),
    .queue_address(weight_push_address),
    .queue_data(weight_push_data),
    .queue_ready(weight_ready),
    .weight_events(weight_events)
  );

  fhgw_weight_buffer #(
    .CARRIERS(CARRIERS)
  ) u_weight_buffer (
    .clk(clk),
    .gclk(gclk),
    .reset(reset),
    .scan_en(scan_en),
    .queue_push(weight_push),
    .queue_carrier(weight_push_carrier),
    .queue_address(weight_push_address),
    .queue_data(weight_push_data),
    .queue_ready(weight_ready),
    .write_pending(weight_pending),
    .read_next(weight_read),
    .read_carrier(weight_carrier),
    .read_address(weight_address),
    .lookup_carrier(lookup_carrier),
    .weight(weight)
  );

  // Symbol walk
  fhgw_scheduler #(
    .CARRIERS(CARRIERS)
  ) u_scheduler (
    .clk(clk),
    .gclk(gclk),
    .reset(reset),
    .advance(advance),
    .stall(stall),
    .tim_sync(tim_sync),
    .tim_symbol(tim_symbol),
    .tim_subframe(tim_subframe),
    .new_subframe(new_subframe),
    .half_grant(half_grant),
    .half_stale(half_stale),
    .half_release(half_release),
    .symbol_pending(section_pending),
    .set_grant(set_grant),
    .set_complete(set_complete),
    .set_release(set_release),
    .weight_pending(weight_pending),
    .symbol_read(symbol_read),
    .symbol_address(symbol_address),
    .symbol_byte(symbol_byte),
    .lookup_half(lookup_half),
    .lookup_carrier(lookup_carrier),
    .lookup_prb(lookup_prb),
    .weight_read(weight_read),
    .weight_carrier(weight_carrier),
    .weight_address(weight_address),
    .section_events(section_events),
    .weight_events(weight_events),
    .event_pulse(event_pulse),
    .walk_busy(walk_busy),
    .bin_valid(bin_valid),
    .bin_first(bin_first),
    .bin_last(bin_last),
    .bin_tag(bin_tag),
    .bin_zero(bin_zero)
  );

  // Expander, transform and egress
  logic        point_valid;
  logic        point_first;
  logic [8:0]  point_tag;
  logic [15:0] point_re;
  logic [15:0] point_im;
  logic        expander_busy;
  logic        sample_valid;
  logic        sample_first;
  logic        sample_last;
  logic [8:0]  sample_tag;
  logic [15:0] sample_re;
  logic [15:0] sample_im;

  fhgw_expander u_expander (
    .gclk(gclk),
    .reset(reset),
    .bin_valid(bin_valid),
    .bin_first(bin_first),
    .bin_last(bin_last),
    .bin_tag(bin_tag),
    .bin_zero(bin_zero),
    .layer_present(layer_present),
    .layer_index(layer_index),
    .layer_modulation(layer_modulation),
    .layer_shift(layer_shift),
    .layer_mantissa(layer_mantissa),
    .layer_exponent(layer_exponent),
    .weight(weight),
    .out_valid(point_valid),
    .out_first(point_first),
    .out_last(),
    .out_tag(point_tag),
    .out_re(point_re),
    .out_im(point_im),
    .busy(expander_busy)
  );

  fhgw_ifft u_ifft (
    .clk(clk),
    .gclk(gclk),
    .reset(reset),
    .advance(advance),
    .scan_en(scan_en),
    .ifft_scale(ifft_scale),
    .in_valid(point_valid),
    .in_first(point_first),
    .in_tag(point_tag),
    .in_re(point_re),
    .in_im(point_im),
    .upstream_busy(expander_busy),
    .out_valid(sample_valid),
    .out_first(sample_first),
    .out_last(sample_last),
    .out_tag(sample_tag),
    .out_re(sample_re),
    .out_im(sample_im),
    .pipe_busy(pipe_busy)
  );

  fhgw_egress u_egress (
    .clk(clk),
    .reset(reset),
    .advance(advance),
    .scan_en(scan_en),
    .in_valid(sample_valid),
    .in_first(sample_first),
    .in_last(sample_last),
    .in_tag(sample_tag),
    .in_re(sample_re),
    .in_im(sample_im),
    .iq_ready(iq_ready),
    .iq_valid(iq_valid),
    .iq_i(iq_i),
    .iq_q(iq_q),
    .iq_carrier(iq_carrier),
    .iq_antenna(iq_antenna),
    .iq_symbol(iq_symbol),
    .iq_first(iq_first),
    .iq_last(iq_last),
    .stall(stall)
  );

endmodule

`default_nettype wire
