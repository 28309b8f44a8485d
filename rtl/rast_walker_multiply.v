// Signed 25-bit multiplicand times seven Booth digits plus two addends, left in carry-save form.
module rast_walker_multiply #(
  parameter WIDTH = 51
) (
  input  wire [24:0]      multiplicand,
  input  wire [6:0]       digit_one,       // digit i is 1, 2, -1 or -2 times 4^i, or 0
  input  wire [6:0]       digit_two,
  input  wire [5:0]       digit_negative,  // the top digit of an unsigned multiplier is never negative
  input  wire [WIDTH-1:0] addend_sum,
  input  wire [WIDTH-1:0] addend_carry,
  output wire [WIDTH-1:0] sum,
  output wire [WIDTH-1:0] carry
);

  // BOOTH ROWS
  // Each 26-bit row enters with its sign bit inverted, and row 0 carries the constant that takes
  // back the 2^25 this adds per row, so no row needs sign extension. The +1 of a negative row
  // goes into the free low bits of the next row.
  localparam [63:0] CORRECTION = 64'd0 - (64'h1555 << 25);

  wire [25:0] double = {multiplicand, 1'b0};
  wire [25:0] single = {multiplicand[24], multiplicand};
  wire [6:0]  negative = {1'b0, digit_negative};
  wire [WIDTH-1:0] row [0:6];

  genvar i;
  generate
    for (i = 0; i < 7; i = i + 1) begin : g_row
      wire [25:0] magnitude = digit_one[i] ? single : (digit_two[i] ? double : 26'd0);
      wire [25:0] signed_row = negative[i] ? ~magnitude : magnitude;

      if (i == 0) begin : g_first
        wire [WIDTH-26:0] high = CORRECTION[WIDTH-1:25] + {{(WIDTH-26){1'b0}}, ~signed_row[25]};
        assign row[i] = {high, signed_row[24:0]};
      end else begin : g_next
        wire [WIDTH-1:0] field = {{(WIDTH-26){1'b0}}, ~signed_row[25], signed_row[24:0]};
        wire [WIDTH-1:0] previous = {{(WIDTH-1){1'b0}}, negative[i-1]};
        assign row[i] = (field << (2 * i)) | (previous << (2 * i - 2));
      end
    end
  endgenerate

  // CARRY-SAVE TREE
  wire [WIDTH-1:0] level1_sum [0:2];
  wire [WIDTH-1:0] level1_carry [0:2];

  generate
    for (i = 0; i < 3; i = i + 1) begin : g_level1
      wire [WIDTH-1:0] a = row[3*i];
      wire [WIDTH-1:0] b = (i < 2) ? row[3*i+1] : addend_sum;
      wire [WIDTH-1:0] c = (i < 2) ? row[3*i+2] : addend_carry;
      assign level1_sum[i] = a ^ b ^ c;
      assign level1_carry[i] = ((a & b) | (a & c) | (b & c)) << 1;
    end
  endgenerate

  wire [WIDTH-1:0] level2_sum0 = level1_sum[0] ^ level1_carry[0] ^ level1_sum[1];
  wire [WIDTH-1:0] level2_carry0 = ((level1_sum[0] & level1_carry[0]) | (level1_sum[0] & level1_sum[1]) | (level1_carry[0] & level1_sum[1])) << 1;
  wire [WIDTH-1:0] level2_sum1 = level1_carry[1] ^ level1_sum[2] ^ level1_carry[2];
  wire [WIDTH-1:0] level2_carry1 = ((level1_carry[1] & level1_sum[2]) | (level1_carry[1] & level1_carry[2]) | (level1_sum[2] & level1_carry[2])) << 1;

  wire [WIDTH-1:0] level3_sum = level2_sum0 ^ level2_carry0 ^ level2_sum1;
  wire [WIDTH-1:0] level3_carry = ((level2_sum0 & level2_carry0) | (level2_sum0 & level2_sum1) | (level2_carry0 & level2_sum1)) << 1;

  assign sum = level3_sum ^ level3_carry ^ level2_carry1;
  assign carry = ((level3_sum & level3_carry) | (level3_sum & level2_carry1) | (level3_carry & level2_carry1)) << 1;

endmodule
