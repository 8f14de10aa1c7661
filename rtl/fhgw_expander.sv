// Turns one bin of both layers into a frequency-domain sample for the
// transform, in five gclk stages: index to point times the section
// mantissa, rounding by the section exponent, the weight products of both
// layers reduced in carry-save form, the final add, and rounding by 7 + F
// with saturation to 16 bits. Null bins give 0, and a layer whose PRB was
// not written contributes 0.
`default_nettype none

module fhgw_expander (
  input  wire logic        gclk,
  input  wire logic        reset,
  input  wire logic        bin_valid,
  input  wire logic        bin_first,
  input  wire logic        bin_last,
  input  wire logic [8:0]  bin_tag,
  input  wire logic        bin_zero,
  input  wire logic [1:0]  layer_present,
  input  wire logic [15:0] layer_index,
  input  wire logic [3:0]  layer_modulation,
  input  wire logic [1:0]  layer_shift,
  input  wire logic [21:0] layer_mantissa,
  input  wire logic [7:0]  layer_exponent,
  input  wire logic [35:0] weight,
  output logic             out_valid,
  output logic             out_first,
  output logic             out_last,
  output logic [8:0]       out_tag,
  output logic [15:0]      out_re,
  output logic [15:0]      out_im,
  output logic             busy
);

  // Control along the pipeline
  logic [4:0] valid_pipe;
  logic [4:0] first_pipe;
  logic [4:0] last_pipe;
  logic [3:0] zero_pipe;
  logic [8:0] tag_pipe [5];

  always_ff @(posedge gclk) begin
    if (reset) begin
      valid_pipe <= '0;
      first_pipe <= '0;
      last_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[3:0], bin_valid};
      first_pipe <= {first_pipe[3:0], bin_valid && bin_first};
      last_pipe <= {last_pipe[3:0], bin_valid && bin_last};
    end
  end

  always_ff @(posedge gclk) begin
    zero_pipe <= {zero_pipe[2:0], bin_zero};
    tag_pipe[0] <= bin_tag;
    for (int stage = 1; stage < 5; stage++) begin
      tag_pipe[stage] <= tag_pipe[stage - 1];
    end
  end

  // Point times mantissa
  // Component order: 0 I of layer 0, 1 Q of layer 0, 2 I of layer 1, 3 Q of layer 1.
  logic [4:0] point [4];
  logic [15:0] product [4];
  logic [3:0] exponent_product [2];
  logic [35:0] weight_product;

  for (genvar component = 0; component < 4; component++) begin : points
    localparam int LAYER = component / 2;

    logic [7:0] index;
    logic [1:0] modulation;
    logic shift;

    assign index = layer_index[8 * LAYER +: 8];
    assign modulation = layer_modulation[2 * LAYER +: 2];
    assign shift = layer_shift[LAYER];

    // The m-bit code, the shift flag and 4 - m zeros form the 5-bit point.
    always_comb begin
      if (!layer_present[LAYER]) begin
        point[component] = 5'd0;
      end else if (component % 2 == 0) begin
        case (modulation)
          2'd0: point[component] = {index[1], shift, 3'b000};
          2'd1: point[component] = {index[3:2], shift, 2'b00};
          2'd2: point[component] = {index[5:3], shift, 1'b0};
          default: point[component] = {index[7:4], shift};
        endcase
      end else begin
        case (modulation)
          2'd0: point[component] = {index[0], shift, 3'b000};
          2'd1: point[component] = {index[1:0], shift, 2'b00};
          2'd2: point[component] = {index[2:0], shift, 1'b0};
          default: point[component] = {index[3:0], shift};
        endcase
      end
    end

    always_ff @(posedge gclk) begin
      product[component] <= 16'($signed(point[component]) * $signed({1'b0, layer_mantissa[11 * LAYER +: 11]}));
    end
  end

  always_ff @(posedge gclk) begin
    exponent_product[0] <= layer_exponent[3:0];
    exponent_product[1] <= layer_exponent[7:4];
    weight_product <= weight;
  end

  // Section scale
  logic [15:0] scaled [4];
  logic [35:0] weight_scaled;

  for (genvar component = 0; component < 4; component++) begin : section_scale
    logic [3:0] exponent;
    logic [15:0] shifted;
    logic [15:0] rounded;

    assign exponent = exponent_product[component / 2];
    // rnd(v, E) is taken as ((v >> (E-1)) + 1) >> 1, which is the same.
    assign shifted = 16'($signed(product[component]) >>> (exponent - 4'd1));
    assign rounded = 16'(($signed(17'($signed(shifted))) + 17'sd1) >>> 1);

    always_ff @(posedge gclk) begin
      if (exponent == 4'd0) begin
        scaled[component] <= product[component];
      end else begin
        scaled[component] <= rounded;
      end
    end
  end

  always_ff @(posedge gclk) begin
    weight_scaled <= weight_product;
  end

  // Weight products
  // Booth digits of the weights select the scaled points. Each row has its
  // sign bit inverted so the sign extensions fold into one constant, and the
  // +1 of a negative digit sits in the row of the next digit.
  function automatic logic [16:0] booth_row(input logic [15:0] multiplicand, input logic [2:0] digit, input logic negate);
    logic negative;
    logic single;
    logic double;
    logic [16:0] magnitude;
    negative = digit[2] ^ negate;
    single = digit[1] ^ digit[0];
    double = (digit == 3'b011) || (digit == 3'b100);
    if (single) begin
      magnitude = {multiplicand[15], multiplicand};
    end else if (double) begin
      magnitude = {multiplicand, 1'b0};
    end else begin
      magnitude = 17'd0;
    end
    return (magnitude ^ {17{negative}}) ^ 17'h10000;
  endfunction

  function automatic logic [25:0] row_constant();
    logic [25:0] constant;
    constant = '0;
    for (int digit = 0; digit < 4; digit++) begin
      constant = constant - (26'd4 << (16 + 2 * digit));
    end
    return constant;
  endfunction

  localparam logic [25:0] ROW_CONSTANT = row_constant();

  // Weight k: 0 wi0, 1 wq0, 2 wi1, 3 wq1. Real part rows use wi * I and
  // -wq * Q, imaginary part rows wi * Q and wq * I.
  logic [8:0] weight_bits [4];
  logic [25:0] real_rows [17];
  logic [25:0] imaginary_rows [17];
  logic [2:0] real_last_negatives;
  logic [2:0] imaginary_last_negatives;

  for (genvar k = 0; k < 4; k++) begin : weight_digits
    assign weight_bits[k] = {weight_scaled[8 * k +: 8], 1'b0};
  end

  always_comb begin
    real_last_negatives = 3'd0;
    imaginary_last_negatives = 3'd0;
    for (int k = 0; k < 4; k++) begin
      for (int digit = 0; digit < 4; digit++) begin
        real_rows[4 * k + digit] = 26'(booth_row(scaled[2 * (k / 2) + k % 2], weight_bits[k][2 * digit +: 3], k % 2 == 1)) << (2 * digit);
        imaginary_rows[4 * k + digit] = 26'(booth_row(scaled[2 * (k / 2) + 1 - k % 2], weight_bits[k][2 * digit +: 3], 1'b0)) << (2 * digit);
        if (digit > 0) begin
          real_rows[4 * k + digit][2 * digit - 2] = weight_bits[k][2 * digit] ^ (k % 2 == 1);
          imaginary_rows[4 * k + digit][2 * digit - 2] = weight_bits[k][2 * digit];
        end
      end
      real_last_negatives = real_last_negatives + 3'(weight_bits[k][8] ^ (k % 2 == 1));
      imaginary_last_negatives = imaginary_last_negatives + 3'(weight_bits[k][8]);
    end
    real_rows[16] = ROW_CONSTANT | (26'(real_last_negatives) << 6);
    imaginary_rows[16] = ROW_CONSTANT | (26'(imaginary_last_negatives) << 6);
  end

  // Carry-save reduction, in this module so that constant row bits simplify
  function automatic int rows_after(input int levels);
    int count;
    count = 17;
    for (int level = 0; level < levels; level++) begin
      count = count - count / 3;
    end
    return count;
  endfunction

  function automatic int level_count();
    int levels;
    levels = 0;
    while (rows_after(levels) > 2) begin
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();

  logic [25:0] partial_sum [2];
  logic [25:0] partial_carry [2];

  for (genvar tree = 0; tree < 2; tree++) begin : reduction
    for (genvar level = 0; level < LEVELS; level++) begin : stage
      localparam int IN = rows_after(level);
      localparam int GROUPS = IN / 3;
      localparam int OUT = IN - GROUPS;

      logic [25:0] addends [IN];
      logic [25:0] reduced [OUT];

      if (level > 0) begin : later
        assign addends = stage[level - 1].reduced;
      end else if (tree == 0) begin : real_rows_in
        assign addends = real_rows;
      end else begin : imaginary_rows_in
        assign addends = imaginary_rows;
      end

      always_comb begin
        for (int group = 0; group < GROUPS; group++) begin
          reduced[2 * group] = addends[3 * group] ^ addends[3 * group + 1] ^ addends[3 * group + 2];
          reduced[2 * group + 1] = ((addends[3 * group] & addends[3 * group + 1]) | (addends[3 * group] & addends[3 * group + 2]) | (addends[3 * group + 1] & addends[3 * group + 2])) << 1;
        end
        for (int row = 3 * GROUPS; row < IN; row++) begin
          reduced[row - GROUPS] = addends[row];
        end
      end
    end

    assign partial_sum[tree] = stage[LEVELS - 1].reduced[0];
    assign partial_carry[tree] = stage[LEVELS - 1].reduced[1];
  end

  logic [25:0] real_sum;
  logic [25:0] real_carry;
  logic [25:0] imaginary_sum;
  logic [25:0] imaginary_carry;
  logic [3:0] exponent_weighted;

  always_ff @(posedge gclk) begin
    real_sum <= partial_sum[0];
    real_carry <= partial_carry[0];
    imaginary_sum <= partial_sum[1];
    imaginary_carry <= partial_carry[1];
    exponent_weighted <= weight_scaled[35:32];
  end

  // Layer sum
  logic [25:0] real_total;
  logic [25:0] imaginary_total;
  logic [3:0] exponent_total;

  always_ff @(posedge gclk) begin
    real_total <= real_sum + real_carry;
    imaginary_total <= imaginary_sum + imaginary_carry;
    exponent_total <= exponent_weighted;
  end

  // Weight exponent and saturation
  logic [19:0] real_shifted;
  logic [19:0] imaginary_shifted;
  logic [19:0] real_rounded;
  logic [19:0] imaginary_rounded;
  logic [15:0] real_saturated;
  logic [15:0] imaginary_saturated;

  assign real_shifted = 20'($signed(real_total) >>> (5'd6 + 5'(exponent_total)));
  assign imaginary_shifted = 20'($signed(imaginary_total) >>> (5'd6 + 5'(exponent_total)));
  assign real_rounded = 20'(($signed(21'($signed(real_shifted))) + 21'sd1) >>> 1);
  assign imaginary_rounded = 20'(($signed(21'($signed(imaginary_shifted))) + 21'sd1) >>> 1);
  assign real_saturated = (real_rounded[19:15] == 5'b00000 || real_rounded[19:15] == 5'b11111) ? real_rounded[15:0] : {real_rounded[19], {15{~real_rounded[19]}}};
  assign imaginary_saturated = (imaginary_rounded[19:15] == 5'b00000 || imaginary_rounded[19:15] == 5'b11111) ? imaginary_rounded[15:0] : {imaginary_rounded[19], {15{~imaginary_rounded[19]}}};

  always_ff @(posedge gclk) begin
    if (zero_pipe[3]) begin
      out_re <= 16'd0;
      out_im <= 16'd0;
    end else begin
      out_re <= real_saturated;
      out_im <= imaginary_saturated;
    end
  end

  assign out_valid = valid_pipe[4];
  assign out_first = first_pipe[4];
  assign out_last = last_pipe[4];
  assign out_tag = tag_pipe[4];
  assign busy = |valid_pipe;

endmodule

`default_nettype wire
