// 2,048-point inverse FFT, radix-2^2 single-path delay-feedback in
// decimation in time, taking one sample per advance cycle with no gap needed
// between transforms. Bins enter in bit-reversed order and time samples
// leave in natural order. Stage s delays by 2**s samples, in registers up to
// stage 5, in u_dl_small for stages 6 and 7 and in u_dl_large for stages 8
// to 10. A counter at each stage gives the position of the sample it holds,
// and the tag and scale travel with the transform.
`default_nettype none

module fhgw_ifft (
  input  wire logic        clk,
  input  wire logic        gclk,
  input  wire logic        reset,
  input  wire logic        advance,
  input  wire logic        scan_en,
  input  wire logic [10:0] ifft_scale,
  input  wire logic        in_valid,
  input  wire logic        in_first,
  input  wire logic [8:0]  in_tag,
  input  wire logic [15:0] in_re,
  input  wire logic [15:0] in_im,
  input  wire logic        upstream_busy,
  output logic             out_valid,
  output logic             out_first,
  output logic             out_last,
  output logic [8:0]       out_tag,
  output logic [15:0]      out_re,
  output logic [15:0]      out_im,
  output logic             pipe_busy
);

  // Pipeline points in cycles after the input register. A stage's counter
  // sits where its input step starts: one register of rotation ahead of the
  // butterfly for odd stages, and for even stages four cycles of twiddle
  // lookup, overlapping the stage before, then four of multiplier.
  function automatic int lead(input int stage);
    if (stage == 0) begin
      return 0;
    end
    return (stage % 2 == 1) ? 1 : 8;
  endfunction

  function automatic int counter_point(input int stage);
    int point;
    point = 0;
    for (int previous = 0; previous < stage; previous++) begin
      point = point + lead(previous) + (1 << previous) + 1;
      if ((previous + 1) % 2 == 0) begin
        point = point - 4;
      end
    end
    return point;
  endfunction

  function automatic int output_point(input int stage);
    return counter_point(stage) + lead(stage) + (1 << stage) + 1;
  endfunction

  localparam int OUTPUT_OFFSET = output_point(10) - counter_point(10);

  // Input register
  logic [31:0] input_sample;
  logic input_start;
  logic input_valid;
  logic [10:0] input_position;
  logic [10:0] transform_scale;
  logic [8:0] input_tag;

  assign input_start = in_valid && in_first;

  always_ff @(posedge gclk) begin
    input_sample <= {in_im, in_re};
  end

  always_ff @(posedge gclk) begin
    if (reset) begin
      transform_scale <= 11'h7ff;
      input_tag <= 9'd0;
    end else if (input_start) begin
      transform_scale <= ifft_scale;
      input_tag <= in_tag;
    end
  end

  fhgw_ifft_counter u_input_counter (
    .gclk(gclk),
    .reset(reset),
    .start(input_start),
    .valid(input_valid),
    .position(input_position)
  );

  // Stages
  logic [31:0] stage_sample [12];
  logic [31:0] line_in [11];
  logic [31:0] line_out [11];
  logic chain_valid [12];
  logic [10:0] chain_position [12];
  logic [11:0] busy_points;

  assign stage_sample[0] = input_sample;
  assign chain_valid[0] = input_valid;
  assign chain_position[0] = input_position;

  for (genvar stage = 0; stage < 11; stage++) begin : stages
    fhgw_ifft_stage #(
      .STAGE(stage),
      .OFFSET(counter_point(stage) - ((stage == 0) ? 0 : counter_point(stage - 1)))
    ) u_stage (
      .gclk(gclk),
      .reset(reset),
      .previous_valid(chain_valid[stage]),
      .previous_position(chain_position[stage]),
      .scale(transform_scale[stage]),
      .in_sample(stage_sample[stage]),
      .line_out(line_out[stage]),
      .line_in(line_in[stage]),
      .out_sample(stage_sample[stage + 1]),
      .valid(chain_valid[stage + 1]),
      .position(chain_position[stage + 1])
    );

    // Stage 0 has no line of its own, see its butterfly.
    if (stage == 0) begin : direct_line
      assign line_out[stage] = line_in[stage];
    end else if (stage < 6) begin : register_line
      fhgw_ifft_delay #(.LENGTH((1 << stage) - 1)) u_line (
        .gclk(gclk),
        .data_in(line_in[stage]),
        .data_out(line_out[stage])
      );
    end
  end

  for (genvar point = 0; point < 12; point++) begin : busy_point
    assign busy_points[point] = chain_valid[point];
  end

  // Stages 6 and 7
  logic small_ce;
  logic small_we;
  logic [5:0] small_address;
  logic [255:0] small_wdata;
  logic [255:0] small_rdata;

  fhgw_ifft_delay_memory #(
    .LINES(2),
    .ADDRESS_BITS(6),
    .WORD_BITS_0(3),
    .WORD_BITS_1(4)
  ) u_small_lines (
    .clk(clk),
    .gclk(gclk),
    .reset(reset),
    .advance(advance),
    .scan_en(scan_en),
    .line_in({line_in[7], line_in[6]}),
    .line_out({line_out[7], line_out[6]}),
    .memory_ce(small_ce),
    .memory_we(small_we),
    .memory_address(small_address),
    .memory_wdata(small_wdata),
    .memory_rdata(small_rdata)
  );

  fhgw_sram_64x256 u_dl_small (
    .clk(clk),
    .ce(small_ce),
    .we(small_we),
    .addr(small_address),
    .wdata(small_wdata),
    .rdata(small_rdata)
  );

  // Stages 8, 9 and 10
  logic large_ce;
  logic large_we;
  logic [7:0] large_address;
  logic [255:0] large_wdata;
  logic [255:0] large_rdata;

  fhgw_ifft_delay_memory #(
    .LINES(3),
    .ADDRESS_BITS(8),
    .WORD_BITS_0(5),
    .WORD_BITS_1(6),
    .WORD_BITS_2(7)
  ) u_large_lines (
    .clk(clk),
    .gclk(gclk),
    .reset(reset),
    .advance(advance),
    .scan_en(scan_en),
    .line_in({line_in[10], line_in[9], line_in[8]}),
    .line_out({line_out[10], line_out[9], line_out[8]}),
    .memory_ce(large_ce),
    .memory_we(large_we),
    .memory_address(large_address),
    .memory_wdata(large_wdata),
    .memory_rdata(large_rdata)
  );

  fhgw_sram_256x256 u_dl_large (
    .clk(clk),
    .ce(large_ce),
    .we(large_we),
    .addr(large_address),
    .wdata(large_wdata),
    .rdata(large_rdata)
  );

  // Output
  logic output_start;
  logic [10:0] output_position;
  logic [8:0] middle_tag;

  assign output_start = chain_valid[11] && chain_position[11] == 11'(OUTPUT_OFFSET - 1);

  fhgw_ifft_counter u_output_counter (
    .gclk(gclk),
    .reset(reset),
    .start(output_start),
    .valid(out_valid),
    .position(output_position)
  );

  // The input tag is held until the next transform starts, 2,048 cycles
  // on at the earliest, which is sooner than the output, so it waits in
  // between at the last stage.
  always_ff @(posedge gclk) begin
    if (reset) begin
      middle_tag <= 9'd0;
      out_tag <= 9'd0;
    end else begin
      if (chain_valid[11] && chain_position[11] == 11'd0) begin
        middle_tag <= input_tag;
      end
      if (output_start) begin
        out_tag <= middle_tag;
      end
    end
  end

  assign out_first = out_valid && output_position == 11'd0;
  assign out_last = out_valid && output_position == 11'd2047;
  assign out_re = stage_sample[11][15:0];
  assign out_im = stage_sample[11][31:16];

  assign pipe_busy = upstream_busy || (|busy_points) || out_valid;

endmodule

`default_nettype wire
