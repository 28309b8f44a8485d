// Coarse walker: visits the 32x16 windows of each triangle in ladder order.
module rast_walker (
  input  wire         clk,
  input  wire         rst_n,

  input  wire         rec_valid,
  output wire         rec_ready,
  input  wire [511:0] rec_data,

  output wire         descriptor_valid,
  output wire [7:0]   descriptor_tiles,
  output wire [279:0] descriptor_beat0,
  output wire [279:0] descriptor_beat1,
  input  wire         descriptor_taken,

  output reg          window_valid,
  input  wire         window_ready,
  output reg  [10:0]  window_x,
  output reg  [11:0]  window_y,
  output reg  [7:0]   window_blocks,   // one block per tile, inside the box and an accepted region
  output reg  [4:0]   window_x_first,  // box columns inside the window
  output reg  [4:0]   window_x_last,
  output reg  [3:0]   window_y_first,  // box rows inside the window
  output reg  [3:0]   window_y_last,
  output reg          window_first,
  output reg          window_last,
  output reg  [7:0]   window_tiles,    // tiles that took the triangle's descriptor

  output wire         busy
);

  // LOAD STAGE
  wire         next_valid;
  wire         next_taken;
  wire [119:0] next_start;
  wire [74:0]  next_coef_a;
  wire [74:0]  next_coef_b;
  wire [63:0]  next_box;
  wire [10:0]  next_column;
  wire [7:0]   next_tiles;
  wire         load_busy;

  rast_walker_load u_load (
    .clk              (clk),
    .rst_n            (rst_n),
    .rec_valid        (rec_valid),
    .rec_ready        (rec_ready),
    .rec_data         (rec_data),
    .descriptor_valid (descriptor_valid),
    .descriptor_tiles (descriptor_tiles),
    .descriptor_beat0 (descriptor_beat0),
    .descriptor_beat1 (descriptor_beat1),
    .descriptor_taken (descriptor_taken),
    .next_valid       (next_valid),
    .next_taken       (next_taken),
    .next_start       (next_start),
    .next_coef_a      (next_coef_a),
    .next_coef_b      (next_coef_b),
    .next_box         (next_box),
    .next_column      (next_column),
    .next_tiles       (next_tiles),
    .busy             (load_busy)
  );

  // WALK STATE
  // Each edge keeps the values of every window that may come next, so a step is chosen from
  // register signs alone. Values are at a window's highest corner for the edge, in units of 2048.
  reg          active;
  reg          leftward;
  reg          first;
  reg  [10:0]  column;
  reg  [11:0]  row;
  reg  [10:0]  other_column;   // row start while going right, right end while going left
  reg  [83:0]  corner;         // current window per edge: sign, high bits clear, low 26 bits
  reg  [119:0] move_value;     // next window in the walking direction
  reg  [119:0] jump_value;     // left of the row start
  reg  [119:0] below_value;    // below the current window
  reg  [119:0] other_value;    // below the other marked window

  // TRIANGLE CONSTANTS
  reg  [74:0]  coef_a;
  reg  [74:0]  coef_b;
  reg  [2:0]   a_positive;
  reg  [2:0]   b_positive;
  reg  [2:0]   a_negative;
  reg  [17:0]  clip;                 // low bits of the box edges: x first, x last, y first, y last
  reg  [10:0]  last_column;
  reg  [10:0]  after_first_column;   // first column + 1
  reg  [10:0]  before_last_column;   // last column - 1
  reg  [11:0]  before_last_row;
  reg  [7:0]   tiles;

  // BOX POSITION
  // Flags chosen with the next column and row keep comparators out of the step loop.
  reg          at_first_column;
  reg          at_last_column;
  reg          other_at_first_column;
  reg          at_first_row;
  reg          at_last_row;

  // BOUND TESTS
  // A window wholly outside an edge with A <= 0 ends a walk to the right, since every window
  // further right is outside too. A >= 0 ends a walk to the left, and other windows are crossed.
  wire [2:0] move_sign = {move_value[119], move_value[79], move_value[39]};
  wire [2:0] jump_sign = {jump_value[119], jump_value[79], jump_value[39]};
  wire [2:0] below_sign = {below_value[119], below_value[79], below_value[39]};
  wire [2:0] other_sign = {other_value[119], other_value[79], other_value[39]};

  wire move_right_stop = |(move_sign & ~a_positive);
  wire move_left_stop = |(move_sign & ~a_negative);
  wire jump_left_stop = |(jump_sign & ~a_negative);
  wire below_right_stop = |(below_sign & ~a_positive);
  wire below_left_stop = |(below_sign & ~a_negative);
  wire other_right_stop = |(other_sign & ~a_positive);
  wire other_left_stop = |(other_sign & ~a_negative);

  // STEP CHOICE
  wire go_move = leftward ? (~at_first_column & ~move_left_stop) : (~at_last_column & ~move_right_stop);
  wire go_jump = ~leftward & ~go_move & ~other_at_first_column & ~jump_left_stop;
  wire row_end = ~go_move & ~go_jump;
  wire last = row_end & at_last_row;

  // The next row starts below the row's left end, else below its right end. When both are wholly
  // outside, it starts at the left one and crosses to the right, unless the right one lies left of
  // the triangle while the left one does not lie right of it.
  wire left_outside = leftward ? |below_sign : |other_sign;
  wire right_outside = leftward ? |other_sign : |below_sign;
  wire left_right_stop = leftward ? below_right_stop : other_right_stop;
  wire right_left_stop = leftward ? other_left_stop : below_left_stop;
  wire pick_right = left_outside & (~right_outside | (~left_right_stop & right_left_stop));
  wire take_below = leftward ^ pick_right;

  wire advance = active & (~window_valid | window_ready);
  wire take = next_valid & (~active | (advance & last));
  wire step = advance & ~last;
  wire row_start = step & row_end;
  assign next_taken = take;

  // NEXT WINDOW
  // A stall only holds the registers, so the dispatch's ready stays out of the selects.
  wire         ending = last | ~active;
  wire [119:0] step_base = go_move ? move_value : (go_jump ? jump_value : (take_below ? below_value : other_value));
  wire [119:0] base = ending ? next_start : step_base;
  wire         next_leftward = ~ending & (go_move ? leftward : go_jump);
  wire [74:0]  next_a = ending ? next_coef_a : coef_a;
  wire [74:0]  next_b = ending ? next_coef_b : coef_b;
  wire [119:0] move;
  wire [119:0] left;
  wire [119:0] below;
  wire [83:0]  base_corner;

  genvar k;
  generate
    for (k = 0; k < 3; k = k + 1) begin : g_edge
      rast_walker_edge u_edge (
        .base         (base[40*k+39:40*k]),
        .leftward     (next_leftward),
        .coef_a       (next_a[25*k+24:25*k]),
        .coef_b       (next_b[25*k+24:25*k]),
        .move         (move[40*k+39:40*k]),
        .left         (left[40*k+39:40*k]),
        .below        (below[40*k+39:40*k])
      );

      assign base_corner[28*k+27:28*k] = {base[40*k+39], ~(|base[40*k+38:40*k+26]), base[40*k+25:40*k]};
    end
  endgenerate

  // WALK UPDATE
  always @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      leftward <= 1'b0;
      first <= 1'b0;
    end else if (take | advance) begin
      active <= take | ~last;
      leftward <= next_leftward;
      first <= take;
    end
  end

  always @(posedge clk) begin
    if (take | step) begin
      corner <= base_corner;
      move_value <= move;
      below_value <= below;
    end
  end

  always @(posedge clk) begin
    if (take | row_start) begin
      jump_value <= left;
    end
  end

  always @(posedge clk) begin
    if (take | row_start) begin
      other_value <= below;
    end else if (step & go_jump) begin
      other_value <= below_value;
    end
  end

  wire [10:0] next_first_column = next_box[15:5];
  wire [10:0] next_last_column = next_box[31:21];
  wire [11:0] next_last_row = next_box[63:52];

  // POSITION
  always @(posedge clk) begin
    if (take) begin
      after_first_column <= next_first_column + 11'd1;
      before_last_column <= next_last_column - 11'd1;
      before_last_row <= next_last_row - 12'd1;
    end
  end

  always @(posedge clk) begin
    if (take) begin
      column <= next_column;
      other_column <= next_column;
      row <= next_box[47:36];
    end else if (step) begin
      if (go_move) begin
        column <= leftward ? column - 11'd1 : column + 11'd1;
      end else if (go_jump) begin
        column <= other_column - 11'd1;
        other_column <= column;
      end else if (take_below) begin
        other_column <= column;
        row <= row + 12'd1;
      end else begin
        column <= other_column;
        row <= row + 12'd1;
      end
    end
  end

  always @(posedge clk) begin
    if (take) begin
      at_first_column <= next_column == next_first_column;
      at_last_column <= next_column == next_last_column;
      other_at_first_column <= next_column == next_first_column;
      at_first_row <= 1'b1;
      at_last_row <= next_box[47:36] == next_last_row;
    end else if (step) begin
      if (go_move) begin
        at_first_column <= leftward & (column == after_first_column);
        at_last_column <= ~leftward & (column == before_last_column);
      end else if (go_jump) begin
        at_first_column <= other_column == after_first_column;
        at_last_column <= 1'b0;
        other_at_first_column <= at_first_column;
      end else if (take_below) begin
        other_at_first_column <= at_first_column;
        at_first_row <= 1'b0;
        at_last_row <= row == before_last_row;
      end else begin
        at_first_column <= other_at_first_column;
        at_last_column <= other_column == last_column;
        at_first_row <= 1'b0;
        at_last_row <= row == before_last_row;
      end
    end
  end

  // CONSTANTS AT TAKE
  generate
    for (k = 0; k < 3; k = k + 1) begin : g_constant
      wire [24:0] a = next_coef_a[25*k+24:25*k];
      wire [24:0] b = next_coef_b[25*k+24:25*k];

      always @(posedge clk) begin
        if (take) begin
          coef_a[25*k+24:25*k] <= a;
          coef_b[25*k+24:25*k] <= b;
          a_positive[k] <= ~a[24] & (|a);
          b_positive[k] <= ~b[24] & (|b);
          a_negative[k] <= a[24];
        end
      end
    end
  endgenerate

  always @(posedge clk) begin
    if (take) begin
      clip <= {next_box[51:48], next_box[35:32], next_box[20:16], next_box[4:0]};
      last_column <= next_box[31:21];
      tiles <= next_tiles;
    end
  end

  // REGION TESTS
  // The other regions' highest corners lie below the window's by 2|A|, |B| and 2|A| + |B|,
  // all below 2^26, so only the low bits need a test. Each test is the sign of the low bits
  // less the threshold, with |A| and |B| taken as A or -A by their signs, so one adder forms
  // it. The tests run on the registered corner, a cycle after the step, which keeps them out
  // of the step loop.
  wire [11:0] outside;   // corner, -2|A|, -|B|, -2|A|-|B| below zero, four per edge

  generate
    for (k = 0; k < 3; k = k + 1) begin : g_test
      wire [24:0] a = coef_a[25*k+24:25*k];
      wire [24:0] b = coef_b[25*k+24:25*k];
      wire        sign = corner[28*k+27];
      wire        clear = corner[28*k+26];
      wire [27:0] low = {2'b0, corner[28*k+25:28*k]};
      wire [27:0] less_a = {{2{~a[24]}}, ~a, 1'b1} ^ {28{a[24]}};   // -2|A| with the carry below
      wire [27:0] less_b = {{3{~b[24]}}, ~b} ^ {28{b[24]}};          // -|B| with the carry below
      wire [27:0] carry_a = {27'd0, ~a[24]};
      wire [27:0] carry_b = {27'd0, ~b[24]};
      wire [27:0] minus_a = low + less_a + carry_a;
      wire [27:0] minus_b = low + less_b + carry_b;
      wire [27:0] minus_ab = low + less_a + less_b + carry_a + carry_b;

      assign outside[4*k] = sign;
      assign outside[4*k+1] = sign | (clear & minus_a[27]);
      assign outside[4*k+2] = sign | (clear & minus_b[27]);
      assign outside[4*k+3] = sign | (clear & minus_ab[27]);
    end
  endgenerate

  // REGION ACCEPTANCE
  // Region (i, j) lies 2|A| below the window's highest corner when i is not the high column,
  // and |B| below when j is not the high row.
  wire [3:0] region_accept;

  genvar i;
  genvar j;
  generate
    for (i = 0; i < 2; i = i + 1) begin : g_region_column
      for (j = 0; j < 2; j = j + 1) begin : g_region_row
        wire [2:0] rejected;
        for (k = 0; k < 3; k = k + 1) begin : g_region_edge
          wire off_column = a_positive[k] ^ (i == 1);
          wire off_row = b_positive[k] ^ (j == 1);
          assign rejected[k] = outside[4*k + {off_row, off_column}];
        end
        assign region_accept[2*j+i] = ~(|rejected);
      end
    end
  endgenerate

  // BLOCKS INSIDE THE BOX
  wire [3:0] column_inside = (at_first_column ? (4'b1111 << clip[4:3]) : 4'b1111) & (at_last_column ? (4'b1111 >> (2'd3 - clip[9:8])) : 4'b1111);
  wire [1:0] row_inside = {~(at_last_row & ~clip[17]), ~(at_first_row & clip[13])};

  wire [7:0] blocks;

  generate
    for (i = 0; i < 8; i = i + 1) begin : g_block
      assign blocks[i] = region_accept[2*(i/4) + (i%4)/2] & column_inside[i%4] & row_inside[i/4];
    end
  endgenerate

  // WINDOW OUTPUT
  always @(posedge clk) begin
    if (!rst_n) begin
      window_valid <= 1'b0;
    end else begin
      window_valid <= advance | (window_valid & ~window_ready);
    end
  end

  always @(posedge clk) begin
    if (advance) begin
      window_x <= column;
      window_y <= row;
      window_blocks <= blocks;
      window_x_first <= at_first_column ? clip[4:0] : 5'd0;
      window_x_last <= at_last_column ? clip[9:5] : 5'd31;
      window_y_first <= at_first_row ? clip[13:10] : 4'd0;
      window_y_last <= at_last_row ? clip[17:14] : 4'd15;
      window_first <= first;
      window_last <= last;
      window_tiles <= tiles;
    end
  end

  assign busy = load_busy | active | window_valid;

endmodule
