// Reciprocal of the doubled triangle area by a seed table and one Newton step.
module rast_reciprocal (
  input         clk,
  input  [3:0]  load,        // end of the input, normalize, seed and product steps
  input  [49:0] magnitude,
  output [5:0]  shift,       // leading zeros of magnitude, 49 - k
  output [23:0] reciprocal
);

  // SEED TABLE
  // Every seed lies between 2^15 and 2^16, so bit 15 is left out of the table.
  wire [14:0] seed_table   [0:255];
  wire [31:0] square_table [0:255];

  genvar index;
  generate
    for (index = 0; index < 256; index = index + 1) begin : entry
      localparam [31:0] SEED = ((32'd1 << 26) / (513 + 2 * index) + 1) / 2;
      assign seed_table[index]   = SEED[14:0];
      assign square_table[index] = SEED * SEED;
    end
  endgenerate

  // LEADING ZEROS
  function [5:0] leading_zeros;
    input [49:0] value;
    integer position;
    begin
      leading_zeros = 6'd50;
      for (position = 0; position < 50; position = position + 1)
        if (value[position])
          leading_zeros = 6'd49 - position[5:0];
    end
  endfunction

  // INPUT
  reg [49:0] magnitude_held;

  always @(posedge clk)
    if (load[0])
      magnitude_held <= magnitude;

  // NORMALIZE
  wire [5:0]  zeros_found = leading_zeros(magnitude_held);
  wire [49:0] normalized  = magnitude_held << zeros_found;

  reg [5:0]  zeros;
  reg [23:0] mantissa;

  always @(posedge clk)
    if (load[1]) begin
      zeros    <= zeros_found;
      mantissa <= normalized[49:26];
    end

  assign shift = zeros;

  // SEED
  // Table lookup
  wire [7:0]  seed_index = mantissa[22:15];
  wire [12:0] mantissa_one;
  wire [12:0] mantissa_two;
  wire [12:0] mantissa_negative;

  // Digits of m
  rast_setup_booth_encoder #(
    .DIGITS (13)
  ) u_encoder (
    .multiplier ({2'b00, mantissa}),
    .negate     (1'b1),
    .one        (mantissa_one),
    .two        (mantissa_two),
    .negative   (mantissa_negative)
  );

  reg [14:0] seed;
  reg [31:0] seed_square;
  reg [12:0] digit_one;
  reg [12:0] digit_two;
  reg [12:0] digit_negative;

  always @(posedge clk)
    if (load[2]) begin
      seed           <= seed_table[seed_index];
      seed_square    <= square_table[seed_index];
      digit_one      <= mantissa_one;
      digit_two      <= mantissa_two;
      digit_negative <= mantissa_negative;
    end

  // NEWTON STEP
  // R = (T << 8) + ((T * (2^39 - m*T)) >>> 31) is formed as (T*2^40 - T^2*m) >> 31,
  // the same integer, so a single product follows the table.
  wire [13*55-1:0] product_rows;
  wire             product_last_negative;

  rast_setup_booth #(
    .MULTIPLICAND_WIDTH (33),
    .DIGITS             (13),
    .WIDTH              (55)
  ) u_booth (
    .multiplicand  ({1'b0, seed_square}),
    .one           (digit_one),
    .two           (digit_two),
    .negative      (digit_negative),
    .rows          (product_rows),
    .last_negative (product_last_negative)
  );

  // T << 40 and the last increment, which is always 1 here. The missing bit 15
  // of the seed would land on bit 55, outside the sum.
  wire [54:0]     seed_row = {seed, 15'd0, product_last_negative, 24'd0};
  wire [3*55-1:0] product_reduced;

  // Three rows out, added in the next step
  rast_setup_compressor #(
    .ROWS    (14),
    .OUTPUTS (3),
    .WIDTH   (55)
  ) u_compressor (
    .rows    ({seed_row, product_rows}),
    .reduced (product_reduced)
  );

  reg [3*55-1:0] product_held;

  always @(posedge clk)
    if (load[3])
      product_held <= product_reduced;

  // RESULT
  // The sum lies between 2^53 and 2^55, so the arithmetic modulo 2^55 is exact.
  wire [54:0] product_total = product_held[54:0] + product_held[109:55] + product_held[164:110];

  assign reciprocal = product_total[54:31];

endmodule
