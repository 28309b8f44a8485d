// One 3:2 carry-save level over whole words.
module rast_tile_carry_save #(
  parameter WIDTH = 48
) (
  input  wire [WIDTH-1:0] a,
  input  wire [WIDTH-1:0] b,
  input  wire [WIDTH-1:0] c,
  output wire [WIDTH-1:0] sum,
  output wire [WIDTH-1:0] carry
);

  wire [WIDTH-1:0] majority = (a & b) | (a & c) | (b & c);

  assign sum = a ^ b ^ c;
  assign carry = {majority[WIDTH-2:0], 1'b0};

endmodule
