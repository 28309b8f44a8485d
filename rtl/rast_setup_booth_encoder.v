// Radix-4 Booth digits of a multiplier, each as select-one, select-two and negative.
module rast_setup_booth_encoder #(
  parameter DIGITS = 8
) (
  input  [2*DIGITS-1:0] multiplier,
  input                 negate,
  output [DIGITS-1:0]   one,
  output [DIGITS-1:0]   two,
  output [DIGITS-1:0]   negative
);

  wire [2*DIGITS:0] window = {multiplier, 1'b0};

  genvar digit;
  generate
    for (digit = 0; digit < DIGITS; digit = digit + 1) begin : encode
      wire [2:0] bits = window[2*digit +: 3];

      assign one[digit]      = bits[1] ^ bits[0];
      assign two[digit]      = (bits[2] & ~bits[1] & ~bits[0]) | (~bits[2] & bits[1] & bits[0]);
      assign negative[digit] = bits[2] ^ negate;
    end
  endgenerate

endmodule
