// One edge of the walker: candidate values of the windows that can follow the next one.
module rast_walker_edge (
  input  wire [39:0] base,           // value at the next window's highest corner, units of 2048
  input  wire        leftward,       // direction of the walk from that window
  input  wire [24:0] coef_a,         // coefficients of the triangle taken next
  input  wire [24:0] coef_b,
  output wire [39:0] move,
  output wire [39:0] left,
  output wire [39:0] below
);

  // CANDIDATES
  // Every step is below 2^27, so the high 13 bits move by one at most. They are chosen by the
  // carry out of a 27-bit sum rather than waiting for a 40-bit carry chain.
  wire [26:0] step = {coef_a, 2'd0};
  wire [26:0] row_step = {coef_b[24], coef_b, 1'b0};
  wire [12:0] high = base[39:27];
  wire [12:0] high_up = high + 13'd1;
  wire [12:0] high_down = high - 13'd1;
  wire [28:0] base_low = {2'b0, base[26:0]};
  wire [28:0] move_low = leftward ? base_low - {{2{step[26]}}, step} : base_low + {{2{step[26]}}, step};
  wire [28:0] left_low = base_low - {{2{step[26]}}, step};
  wire [28:0] below_low = base_low + {{2{row_step[26]}}, row_step};

  // Bits 28 and 27 of a low sum are 01, 00 or 11 for a carry of +1, 0 or -1 into the high bits.
  assign move = {move_low[28] ? high_down : (move_low[27] ? high_up : high), move_low[26:0]};
  assign left = {left_low[28] ? high_down : (left_low[27] ? high_up : high), left_low[26:0]};
  assign below = {below_low[28] ? high_down : (below_low[27] ? high_up : high), below_low[26:0]};

endmodule
