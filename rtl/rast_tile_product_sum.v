// Carry-save sum of two radix-8 Booth products by the block indices and one addend.
module rast_tile_product_sum #(
  parameter WIDTH = 25,              // signed multiplicands
  parameter ADD_WIDTH = 47,          // signed addend
  parameter ADD_SHIFT = 0,
  parameter SHIFT = 7,               // weight of the products
  parameter OUT = 48
) (
  input  wire [WIDTH-1:0]     first,
  input  wire [WIDTH+1:0]     first_triple,
  input  wire [24:0]          first_digits,    // five digits as {negative, four, three, two, one}
  input  wire [WIDTH-1:0]     second,
  input  wire [WIDTH+1:0]     second_triple,
  input  wire [24:0]          second_digits,
  input  wire [ADD_WIDTH-1:0] addend,
  output wire [OUT-1:0]       sum,
  output wire [OUT-1:0]       carry
);

  genvar d;
  genvar g;

  // SIGN CORRECTION
  // Rows carry their sign bit inverted in place of a sign extension, and one constant row
  // subtracts the weight of every sign bit (two rows share each digit position), so the
  // tree stays as narrow as the rows.
  function [OUT-1:0] correction;
    input integer digit_count;
    integer step;
    begin
      correction = {OUT{1'b0}} - ({{(OUT-1){1'b0}}, 1'b1} << (ADD_WIDTH - 1 + ADD_SHIFT));
      for (step = 0; step < digit_count; step = step + 1) begin
        correction = correction - ({{(OUT-2){1'b0}}, 2'b10} << (WIDTH + 1 + SHIFT + 3 * step));
      end
    end
  endfunction

  // ROWS
  // The block indices are unsigned, so the top digit is never negative and the +1 of
  // each negated row fits in the empty low bits of the row above it.
  wire [12*OUT-1:0] level0;
  wire [4:0]        first_negative;
  wire [4:0]        second_negative;

  assign level0[10*OUT +: OUT] = {{(OUT-ADD_WIDTH){1'b0}}, ~addend[ADD_WIDTH-1], addend[ADD_WIDTH-2:0]} << ADD_SHIFT;
  assign level0[11*OUT +: OUT] = correction(5);

  generate
    for (d = 0; d < 5; d = d + 1) begin : g_digit
      wire [WIDTH+1:0] first_row;
      wire [WIDTH+1:0] second_row;
      wire [OUT-1:0]   first_placed;
      wire [OUT-1:0]   second_placed;

      rast_tile_booth_select #(
        .WIDTH (WIDTH)
      ) u_first (
        .value    (first),
        .triple   (first_triple),
        .digit    (first_digits[5*d +: 5]),
        .row      (first_row),
        .negative (first_negative[d])
      );

      rast_tile_booth_select #(
        .WIDTH (WIDTH)
      ) u_second (
        .value    (second),
        .triple   (second_triple),
        .digit    (second_digits[5*d +: 5]),
        .row      (second_row),
        .negative (second_negative[d])
      );

      assign first_placed = {{(OUT-WIDTH-2){1'b0}}, ~first_row[WIDTH+1], first_row[WIDTH:0]} << (SHIFT + 3 * d);
      assign second_placed = {{(OUT-WIDTH-2){1'b0}}, ~second_row[WIDTH+1], second_row[WIDTH:0]} << (SHIFT + 3 * d);

      if (d == 0) begin : g_low
        assign level0[OUT*(2*d) +: OUT] = first_placed;
        assign level0[OUT*(2*d+1) +: OUT] = second_placed;
      end else begin : g_upper
        assign level0[OUT*(2*d) +: OUT] = first_placed | ({{(OUT-1){1'b0}}, first_negative[d-1]} << (SHIFT + 3 * d - 3));
        assign level0[OUT*(2*d+1) +: OUT] = second_placed | ({{(OUT-1){1'b0}}, second_negative[d-1]} << (SHIFT + 3 * d - 3));
      end
    end
  endgenerate

  // CARRY-SAVE TREE
  // Twelve rows in five 3:2 levels: 12, 8, 6, 4, 3, 2
  wire [8*OUT-1:0] level1;
  wire [6*OUT-1:0] level2;
  wire [4*OUT-1:0] level3;

  generate
    for (g = 0; g < 4; g = g + 1) begin : g_level1
      rast_tile_carry_save #(.WIDTH (OUT)) u_save (
        .a     (level0[OUT*(3*g) +: OUT]),
        .b     (level0[OUT*(3*g+1) +: OUT]),
        .c     (level0[OUT*(3*g+2) +: OUT]),
        .sum   (level1[OUT*(2*g) +: OUT]),
        .carry (level1[OUT*(2*g+1) +: OUT])
      );
    end

    for (g = 0; g < 2; g = g + 1) begin : g_level2
      rast_tile_carry_save #(.WIDTH (OUT)) u_save (
        .a     (level1[OUT*(3*g) +: OUT]),
        .b     (level1[OUT*(3*g+1) +: OUT]),
        .c     (level1[OUT*(3*g+2) +: OUT]),
        .sum   (level2[OUT*(2*g) +: OUT]),
        .carry (level2[OUT*(2*g+1) +: OUT])
      );
    end

    for (g = 0; g < 2; g = g + 1) begin : g_level3
      rast_tile_carry_save #(.WIDTH (OUT)) u_save (
        .a     (level2[OUT*(3*g) +: OUT]),
        .b     (level2[OUT*(3*g+1) +: OUT]),
        .c     (level2[OUT*(3*g+2) +: OUT]),
        .sum   (level3[OUT*(2*g) +: OUT]),
        .carry (level3[OUT*(2*g+1) +: OUT])
      );
    end
  endgenerate

  assign level2[4*OUT +: 2*OUT] = level1[6*OUT +: 2*OUT];

  wire [OUT-1:0] level4_sum;
  wire [OUT-1:0] level4_carry;

  rast_tile_carry_save #(.WIDTH (OUT)) u_level4 (
    .a     (level3[0 +: OUT]),
    .b     (level3[OUT +: OUT]),
    .c     (level3[2*OUT +: OUT]),
    .sum   (level4_sum),
    .carry (level4_carry)
  );

  rast_tile_carry_save #(.WIDTH (OUT)) u_level5 (
    .a     (level4_sum),
    .b     (level4_carry),
    .c     (level3[3*OUT +: OUT]),
    .sum   (sum),
    .carry (carry)
  );

endmodule
