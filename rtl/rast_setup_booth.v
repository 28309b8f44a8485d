// Radix-4 Booth partial product rows, from encoded digits, that sum to the product modulo 2^WIDTH.
module rast_setup_booth #(
  parameter MULTIPLICAND_WIDTH = 16,
  parameter DIGITS             = 8,
  parameter WIDTH              = 32
) (
  input  [MULTIPLICAND_WIDTH-1:0] multiplicand,
  input  [DIGITS-1:0]             one,
  input  [DIGITS-1:0]             two,
  input  [DIGITS-1:0]             negative,
  output [DIGITS*WIDTH-1:0]       rows,
  output                          last_negative  // weight 2^(2*DIGITS-2), left to the caller
);

  // Sign extension is replaced by the prefix s s ~s on the first row and 1 ~s on the
  // others. Their constant parts add up to 2^(MULTIPLICAND_WIDTH+2*DIGITS), which
  // vanishes because every use has WIDTH <= MULTIPLICAND_WIDTH + 2*DIGITS.

  // PARTIAL PRODUCTS
  wire [MULTIPLICAND_WIDTH:0] single = {multiplicand[MULTIPLICAND_WIDTH-1], multiplicand};
  wire [MULTIPLICAND_WIDTH:0] double = {multiplicand, 1'b0};

  genvar digit;
  generate
    for (digit = 0; digit < DIGITS; digit = digit + 1) begin : partial
      wire [MULTIPLICAND_WIDTH:0] chosen  = ({(MULTIPLICAND_WIDTH+1){one[digit]}} & single) | ({(MULTIPLICAND_WIDTH+1){two[digit]}} & double);
      wire [MULTIPLICAND_WIDTH:0] flipped = chosen ^ {(MULTIPLICAND_WIDTH+1){negative[digit]}};
      wire                        sign    = flipped[MULTIPLICAND_WIDTH];

      if (digit == 0) begin : first
        wire [MULTIPLICAND_WIDTH+WIDTH+2:0] placed = {{WIDTH{1'b0}}, ~sign, sign, sign, flipped[MULTIPLICAND_WIDTH-1:0]};

        assign rows[0 +: WIDTH] = placed[WIDTH-1:0];
      end else begin : later
        // The +1 of the previous negative digit rides in the two free bits below this row
        wire [MULTIPLICAND_WIDTH+WIDTH+3:0] body   = {{WIDTH{1'b0}}, 1'b1, ~sign, flipped[MULTIPLICAND_WIDTH-1:0], 1'b0, negative[digit-1]};
        wire [MULTIPLICAND_WIDTH+WIDTH+3:0] placed = body << (2 * digit - 2);

        assign rows[digit*WIDTH +: WIDTH] = placed[WIDTH-1:0];
      end
    end
  endgenerate

  assign last_negative = negative[DIGITS-1];

endmodule
