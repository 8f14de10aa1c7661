// Radix-2 butterfly of one single-path delay-feedback stage. In the first
// half of each block the input enters the delay line and the line's head,
// a finished difference of the block before, leaves the stage. In the second
// half the head u meets the input v: u + v leaves and u - v enters the line.
// The difference is registered at 17 bits and scaled on its way into the
// line, one cycle later, so the line delay is one short of the stage's.
`default_nettype none

module fhgw_ifft_butterfly #(
  parameter bit DIRECT_LINE = 1'b0
) (
  input  wire logic        gclk,
  input  wire logic        reset,
  input  wire logic [31:0] in_sample,
  input  wire logic        second_half,
  input  wire logic        scale,
  input  wire logic [31:0] line_out,
  output logic [31:0]      line_in,
  output logic [31:0]      out_sample
);

  logic second_half_delayed;

  always_ff @(posedge gclk) begin
    if (reset) begin
      second_half_delayed <= 1'b0;
    end else begin
      second_half_delayed <= second_half;
    end
  end

  for (genvar lane = 0; lane < 2; lane++) begin : component
    logic signed [15:0] head;
    logic signed [15:0] head_out;
    logic signed [15:0] input_value;
    logic signed [16:0] sum;
    logic signed [15:0] sum_scaled;
    logic signed [15:0] sum_saturated;
    logic signed [16:0] difference;
    logic signed [16:0] difference_halved;
    logic signed [15:0] difference_scaled;
    logic signed [15:0] difference_saturated;

    // A stage with no line delay (stage 0) meets in the second half the raw
    // input registered one cycle before, so the head is taken straight from
    // that register. This keeps the rounding of differences off the adders.
    if (DIRECT_LINE) begin : direct
      assign head = difference[15:0];
      assign head_out = line_in[16 * lane +: 16];
    end else begin : delayed
      assign head = line_out[16 * lane +: 16];
      assign head_out = head;
    end

    assign input_value = in_sample[16 * lane +: 16];

    // Output: line head or scaled sum
    assign sum = 17'(head) + 17'(input_value) + {16'd0, scale};
    assign sum_scaled = sum[16:1];
    assign sum_saturated = (sum[16] == sum[15]) ? sum[15:0] : {sum[16], {15{~sum[16]}}};

    always_ff @(posedge gclk) begin
      if (!second_half) begin
        out_sample[16 * lane +: 16] <= head_out;
      end else if (scale) begin
        out_sample[16 * lane +: 16] <= sum_scaled;
      end else begin
        out_sample[16 * lane +: 16] <= sum_saturated;
      end
    end

    // Line input: raw input, or the difference one cycle later
    always_ff @(posedge gclk) begin
      if (second_half) begin
        difference <= 17'(head) - 17'(input_value);
      end else begin
        difference <= 17'(input_value);
      end
    end

    // Only 32767 - (-32768) overflows once scaled, and it saturates.
    assign difference_halved = 17'((18'(difference) + 18'sd1) >>> 1);
    assign difference_scaled = (difference_halved[16] == difference_halved[15]) ? difference_halved[15:0] : {difference_halved[16], {15{~difference_halved[16]}}};
    assign difference_saturated = (difference[16] == difference[15]) ? difference[15:0] : {difference[16], {15{~difference[16]}}};

    always_comb begin
      if (!second_half_delayed) begin
        line_in[16 * lane +: 16] = difference[15:0];
      end else if (scale) begin
        line_in[16 * lane +: 16] = difference_scaled;
      end else begin
        line_in[16 * lane +: 16] = difference_saturated;
      end
    end
  end

endmodule

`default_nettype wire
