// One radix-2 stage of the transform with its input step: nothing before
// stage 0, the trivial +j rotation before odd stages, and the twiddle
// multiplication before even stages from 2 on. The stage keeps its own
// position counter, started OFFSET cycles after the previous stage's, and
// takes its scale bit when the first sample of a transform reaches the
// butterfly, so a transform in flight keeps the scale it started with.
`default_nettype none

module fhgw_ifft_stage #(
  parameter int STAGE = 0,
  parameter int OFFSET = 0
) (
  input  wire logic        gclk,
  input  wire logic        reset,
  input  wire logic        previous_valid,
  input  wire logic [10:0] previous_position,
  input  wire logic        scale,
  input  wire logic [31:0] in_sample,
  input  wire logic [31:0] line_out,
  output logic [31:0]      line_in,
  output logic [31:0]      out_sample,
  output logic             valid,
  output logic [10:0]      position
);

  // Position
  if (OFFSET == 0) begin : shared_position
    assign valid = previous_valid;
    assign position = previous_position;
  end else begin : own_position
    logic start;

    assign start = previous_valid && previous_position == 11'(OFFSET - 1);

    fhgw_ifft_counter u_counter (
      .gclk(gclk),
      .reset(reset),
      .start(start),
      .valid(valid),
      .position(position)
    );
  end

  // Input step
  logic [31:0] butterfly_in;
  logic second_half;
  logic first_sample;

  if (STAGE == 0) begin : direct
    assign butterfly_in = in_sample;
    assign second_half = valid && position[0];
    assign first_sample = valid && position == 11'd0;
  end else if (STAGE % 2 == 1) begin : rotation
    fhgw_ifft_rotator u_rotator (
      .gclk(gclk),
      .in_sample(in_sample),
      .rotate(valid && position[STAGE:STAGE-1] == 2'b11),
      .out_sample(butterfly_in)
    );

    always_ff @(posedge gclk) begin
      if (reset) begin
        second_half <= 1'b0;
        first_sample <= 1'b0;
      end else begin
        second_half <= valid && position[STAGE];
        first_sample <= valid && position == 11'd0;
      end
    end
  end else begin : multiplication
    // The position runs eight cycles ahead of the butterfly input: four for
    // the twiddle and four for the multiplier.
    logic [15:0] cosine;
    logic [15:0] sine;
    logic bypass;
    logic [7:0] second_half_pipe;
    logic [7:0] first_sample_pipe;

    fhgw_ifft_twiddle #(.STAGE(STAGE)) u_twiddle (
      .gclk(gclk),
      .position(position),
      .cosine(cosine),
      .sine(sine),
      .bypass(bypass)
    );

    fhgw_complex_multiplier u_multiplier (
      .gclk(gclk),
      .in_sample(in_sample),
      .cosine(cosine),
      .sine(sine),
      .bypass(bypass),
      .out_sample(butterfly_in)
    );

    always_ff @(posedge gclk) begin
      if (reset) begin
        second_half_pipe <= '0;
        first_sample_pipe <= '0;
      end else begin
        second_half_pipe <= {second_half_pipe[6:0], valid && position[STAGE]};
        first_sample_pipe <= {first_sample_pipe[6:0], valid && position == 11'd0};
      end
    end

    assign second_half = second_half_pipe[7];
    assign first_sample = first_sample_pipe[7];
  end

  // Scale of the transform at the butterfly
  logic stage_scale;

  always_ff @(posedge gclk) begin
    if (reset) begin
      stage_scale <= 1'b1;
    end else if (first_sample) begin
      stage_scale <= scale;
    end
  end

  fhgw_ifft_butterfly #(.DIRECT_LINE(STAGE == 0)) u_butterfly (
    .gclk(gclk),
    .reset(reset),
    .in_sample(butterfly_in),
    .second_half(second_half),
    .scale(stage_scale),
    .line_out(line_out),
    .line_in(line_in),
    .out_sample(out_sample)
  );

endmodule

`default_nettype wire
