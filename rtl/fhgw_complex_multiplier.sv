// Twiddle multiplication of the transform in four pipeline stages. The
// first adds a + b, S - C and C + S, the second forms the radix-4 Booth
// partial products of k1 = C(a+b), k2 = a(S-C) and k3 = b(C+S) and reduces
// re = k1 - k3 and im = k1 + k2 (with the rounding constant) to carry-save
// form, the third adds the low 17 bits and the fourth adds the rest with
// that carry, rounds off 15 bits and saturates to 16.
`default_nettype none

module fhgw_complex_multiplier (
  input  wire logic        gclk,
  input  wire logic [31:0] in_sample,
  input  wire logic [15:0] cosine,
  input  wire logic [15:0] sine,
  input  wire logic        bypass,
  output logic [31:0]      out_sample
);

  // Pre-add
  logic [15:0] real_in;
  logic [15:0] imaginary_in;
  logic [16:0] sample_sum;
  logic [16:0] twiddle_difference;
  logic [16:0] twiddle_sum;
  logic [15:0] cosine_added;
  logic [15:0] real_added;
  logic [15:0] imaginary_added;
  logic bypass_added;

  assign real_in = in_sample[15:0];
  assign imaginary_in = in_sample[31:16];

  always_ff @(posedge gclk) begin
    sample_sum <= 17'($signed(real_in)) + 17'($signed(imaginary_in));
    twiddle_difference <= 17'($signed(sine)) - 17'($signed(cosine));
    twiddle_sum <= 17'($signed(cosine)) + 17'($signed(sine));
    cosine_added <= cosine;
    real_added <= real_in;
    imaginary_added <= imaginary_in;
    bypass_added <= bypass;
  end

  // Partial products
  // Each row is the 18-bit product of a Booth digit with its sign bit
  // inverted, so the sign extensions of all rows fold into one constant.
  function automatic logic [17:0] booth_row(input logic [16:0] multiplicand, input logic [2:0] digit, input logic negate);
    logic negative;
    logic single;
    logic double;
    logic [17:0] magnitude;
    negative = digit[2] ^ negate;
    single = digit[1] ^ digit[0];
    double = (digit == 3'b011) || (digit == 3'b100);
    if (single) begin
      magnitude = {multiplicand[16], multiplicand};
    end else if (double) begin
      magnitude = {multiplicand, 1'b0};
    end else begin
      magnitude = 18'd0;
    end
    return (magnitude ^ {18{negative}}) ^ 18'h20000;
  endfunction

  function automatic logic [32:0] row_constant();
    logic [32:0] constant;
    constant = 33'd1 << 14;
    for (int digit = 0; digit < 8; digit++) begin
      constant = constant - (33'd2 << (17 + 2 * digit));
    end
    return constant;
  endfunction

  localparam logic [32:0] ROW_CONSTANT = row_constant();

  logic [16:0] cosine_bits;
  logic [16:0] real_bits;
  logic [16:0] imaginary_bits;
  logic [32:0] real_rows [19];
  logic [32:0] imaginary_rows [19];

  assign cosine_bits = {cosine_added, 1'b0};
  assign real_bits = {real_added, 1'b0};
  assign imaginary_bits = {imaginary_added, 1'b0};

  // Rows 0 to 7 hold k1, rows 8 to 15 -k3 or k2, rows 16 and 17 the +1 of
  // negative digits and row 18 the constant with the rounding bit.
  always_comb begin
    real_rows[16] = '0;
    real_rows[17] = '0;
    imaginary_rows[16] = '0;
    imaginary_rows[17] = '0;
    for (int digit = 0; digit < 8; digit++) begin
      real_rows[digit] = 33'(booth_row(sample_sum, cosine_bits[2 * digit +: 3], 1'b0)) << (2 * digit);
      real_rows[8 + digit] = 33'(booth_row(twiddle_sum, imaginary_bits[2 * digit +: 3], 1'b1)) << (2 * digit);
      imaginary_rows[digit] = real_rows[digit];
      imaginary_rows[8 + digit] = 33'(booth_row(twiddle_difference, real_bits[2 * digit +: 3], 1'b0)) << (2 * digit);
      real_rows[16][2 * digit] = cosine_bits[2 * digit + 2];
      real_rows[17][2 * digit] = ~imaginary_bits[2 * digit + 2];
      imaginary_rows[16][2 * digit] = cosine_bits[2 * digit + 2];
      imaginary_rows[17][2 * digit] = real_bits[2 * digit + 2];
    end
    real_rows[18] = ROW_CONSTANT;
    imaginary_rows[18] = ROW_CONSTANT;
  end

  // Carry-save reduction, in this module so that constant row bits simplify
  function automatic int rows_after(input int levels);
    int count;
    count = 19;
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

  logic [32:0] partial_sum [2];
  logic [32:0] partial_carry [2];

  for (genvar tree = 0; tree < 2; tree++) begin : reduction
    for (genvar level = 0; level < LEVELS; level++) begin : stage
      localparam int IN = rows_after(level);
      localparam int GROUPS = IN / 3;
      localparam int OUT = IN - GROUPS;

      logic [32:0] addends [IN];
      logic [32:0] reduced [OUT];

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

  logic [32:0] real_sum;
  logic [32:0] real_carry;
  logic [32:0] imaginary_sum;
  logic [32:0] imaginary_carry;
  logic [15:0] real_reduced;
  logic [15:0] imaginary_reduced;
  logic bypass_reduced;

  always_ff @(posedge gclk) begin
    real_sum <= partial_sum[0];
    real_carry <= partial_carry[0];
    imaginary_sum <= partial_sum[1];
    imaginary_carry <= partial_carry[1];
    real_reduced <= real_added;
    imaginary_reduced <= imaginary_added;
    bypass_reduced <= bypass_added;
  end

  // Final add, low half
  // The 33-bit carry-propagate add is split over two stages, because in one
  // it was the longest path of the transform after placement.
  logic [17:0] real_low;
  logic [17:0] imaginary_low;
  logic [15:0] real_high_sum;
  logic [15:0] real_high_carry;
  logic [15:0] imaginary_high_sum;
  logic [15:0] imaginary_high_carry;
  logic [15:0] real_added_low;
  logic [15:0] imaginary_added_low;
  logic bypass_low;

  always_ff @(posedge gclk) begin
    real_low <= 18'(real_sum[16:0]) + 18'(real_carry[16:0]);
    imaginary_low <= 18'(imaginary_sum[16:0]) + 18'(imaginary_carry[16:0]);
    real_high_sum <= real_sum[32:17];
    real_high_carry <= real_carry[32:17];
    imaginary_high_sum <= imaginary_sum[32:17];
    imaginary_high_carry <= imaginary_carry[32:17];
    real_added_low <= real_reduced;
    imaginary_added_low <= imaginary_reduced;
    bypass_low <= bypass_reduced;
  end

  // Final add, round and saturate
  logic [15:0] real_high;
  logic [15:0] imaginary_high;
  logic [17:0] real_rounded;
  logic [17:0] imaginary_rounded;
  logic [15:0] real_saturated;
  logic [15:0] imaginary_saturated;

  assign real_high = real_high_sum + real_high_carry + 16'(real_low[17]);
  assign imaginary_high = imaginary_high_sum + imaginary_high_carry + 16'(imaginary_low[17]);
  assign real_rounded = {real_high, real_low[16:15]};
  assign imaginary_rounded = {imaginary_high, imaginary_low[16:15]};
  assign real_saturated = (real_rounded[17:15] == 3'b000 || real_rounded[17:15] == 3'b111) ? real_rounded[15:0] : {real_rounded[17], {15{~real_rounded[17]}}};
  assign imaginary_saturated = (imaginary_rounded[17:15] == 3'b000 || imaginary_rounded[17:15] == 3'b111) ? imaginary_rounded[15:0] : {imaginary_rounded[17], {15{~imaginary_rounded[17]}}};

  always_ff @(posedge gclk) begin
    if (bypass_low) begin
      out_sample <= {imaginary_added_low, real_added_low};
    end else begin
      out_sample <= {imaginary_saturated, real_saturated};
    end
  end

endmodule

`default_nettype wire
