// Twiddle factor of the multiplication ahead of an even transform stage.
// The exponent follows from the sample's position, is folded into the first
// octant, looked up in a generated ROM of magnitudes and unfolded again, in
// four registers, so the twiddle is ready four cycles after the position.
// An exponent of 0 sets bypass, since such samples pass unchanged.
`default_nettype none

module fhgw_ifft_twiddle #(
  parameter int STAGE = 2
) (
  input  wire logic        gclk,
  input  wire logic [10:0] position,
  output logic [15:0]      cosine,
  output logic [15:0]      sine,
  output logic             bypass
);

  localparam int SIZE_BITS = (STAGE == 10) ? 11 : STAGE + 2;
  localparam int INDEX_BITS = SIZE_BITS - 2;
  localparam logic [INDEX_BITS-1:0] OCTANT = INDEX_BITS'(1 << (INDEX_BITS - 1));

  // Exponent
  logic [SIZE_BITS-1:0] exponent;

  if (STAGE == 10) begin : last_stage
    always_ff @(posedge gclk) begin
      if (position[10]) begin
        exponent <= {1'b0, position[9:0]};
      end else begin
        exponent <= 11'd0;
      end
    end
  end else begin : pair_stage
    // Sub-block q of four is multiplied by W(4h, i * r(q)) with r = 0, 2, 1, 3.
    logic [1:0] quarter;
    logic [SIZE_BITS-1:0] offset;
    logic [SIZE_BITS-1:0] single;
    logic [SIZE_BITS-1:0] double;

    assign quarter = position[STAGE+1:STAGE];
    assign offset = SIZE_BITS'(position[STAGE-1:0]);
    assign single = quarter[1] ? offset : '0;
    assign double = quarter[0] ? {offset[SIZE_BITS-2:0], 1'b0} : '0;

    always_ff @(posedge gclk) begin
      exponent <= single + double;
    end
  end

  // Octant fold
  logic [1:0] quadrant;
  logic [INDEX_BITS-1:0] remainder;
  logic [INDEX_BITS-1:0] index;
  logic swap;
  logic bypass_folded;

  assign remainder = exponent[INDEX_BITS-1:0];

  always_ff @(posedge gclk) begin
    quadrant <= exponent[SIZE_BITS-1:SIZE_BITS-2];
    swap <= remainder > OCTANT;
    bypass_folded <= exponent == '0;
    if (remainder > OCTANT) begin
      index <= INDEX_BITS'(0) - remainder;
    end else begin
      index <= remainder;
    end
  end

  // Lookup
  logic [15:0] table_cosine;
  logic [15:0] table_sine;
  logic [15:0] magnitude_cosine;
  logic [15:0] magnitude_sine;
  logic [1:0] quadrant_looked_up;
  logic swap_looked_up;
  logic bypass_looked_up;

  if (SIZE_BITS == 4) begin : size_16
    fhgw_twiddle_rom_16 u_rom (.index(index), .cosine(table_cosine), .sine(table_sine));
  end else if (SIZE_BITS == 6) begin : size_64
    fhgw_twiddle_rom_64 u_rom (.index(index), .cosine(table_cosine), .sine(table_sine));
  end else if (SIZE_BITS == 8) begin : size_256
    fhgw_twiddle_rom_256 u_rom (.index(index), .cosine(table_cosine), .sine(table_sine));
  end else if (SIZE_BITS == 10) begin : size_1024
    fhgw_twiddle_rom_1024 u_rom (.index(index), .cosine(table_cosine), .sine(table_sine));
  end else begin : size_2048
    fhgw_twiddle_rom_2048 u_rom (.index(index), .cosine(table_cosine), .sine(table_sine));
  end

  always_ff @(posedge gclk) begin
    magnitude_cosine <= table_cosine;
    magnitude_sine <= table_sine;
    quadrant_looked_up <= quadrant;
    swap_looked_up <= swap;
    bypass_looked_up <= bypass_folded;
  end

  // Unfold and sign
  // The magnitudes reach 32768, which saturates when positive and stays
  // exact when negated, as the rounding of the formula does.
  logic [15:0] first_cosine;
  logic [15:0] first_sine;
  logic [15:0] positive_cosine;
  logic [15:0] positive_sine;
  logic [15:0] negative_cosine;
  logic [15:0] negative_sine;

  assign first_cosine = swap_looked_up ? magnitude_sine : magnitude_cosine;
  assign first_sine = swap_looked_up ? magnitude_cosine : magnitude_sine;
  assign positive_cosine = first_cosine[15] ? 16'h7fff : first_cosine;
  assign positive_sine = first_sine[15] ? 16'h7fff : first_sine;
  assign negative_cosine = 16'd0 - first_cosine;
  assign negative_sine = 16'd0 - first_sine;

  // Exponents stay below three quarters of the circle (i * r(q) < 3h, and
  // below one half before stage 10), so the fourth quadrant never occurs.
  always_ff @(posedge gclk) begin
    bypass <= bypass_looked_up;
    case (quadrant_looked_up)
      2'd0: begin
        cosine <= positive_cosine;
        sine <= positive_sine;
      end
      2'd1: begin
        cosine <= negative_sine;
        sine <= positive_cosine;
      end
      default: begin
        cosine <= negative_cosine;
        sine <= negative_sine;
      end
    endcase
  end

endmodule

`default_nettype wire
