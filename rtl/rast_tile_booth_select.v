// Radix-8 Booth row: the value times one digit, a negated row left one short of its +1.
module rast_tile_booth_select #(
  parameter WIDTH = 25
) (
  input  wire [WIDTH-1:0] value,
  input  wire [WIDTH+1:0] triple,    // three times the value
  input  wire [4:0]       digit,     // {negative, four, three, two, one}
  output wire [WIDTH+1:0] row,
  output wire             negative
);

  wire [WIDTH+1:0] single = {{2{value[WIDTH-1]}}, value};
  wire [WIDTH+1:0] double = {value[WIDTH-1], value, 1'b0};
  wire [WIDTH+1:0] quadruple = {value, 2'b00};
  wire [WIDTH+1:0] magnitude = ({(WIDTH+2){digit[0]}} & single)
                               | ({(WIDTH+2){digit[1]}} & double)
                               | ({(WIDTH+2){digit[2]}} & triple)
                               | ({(WIDTH+2){digit[3]}} & quadruple);

  assign negative = digit[4];
  assign row = magnitude ^ {(WIDTH+2){digit[4]}};

endmodule
