// Origin stage of the tile: block edge values, quarter rejection and block depth over two cycles.
module rast_tile_origin (
  input  wire         clk,
  input  wire         rst_n,

  input  wire         in_valid,
  output wire         in_ready,
  input  wire [38:0]  in_command,

  output wire [7:0]   read_select,       // one-hot descriptor of the next command
  output wire [7:0]   factor_select,     // the same, for A, B, Gx and Gy alone
  input  wire         read_complete,
  input  wire [74:0]  read_a,
  input  wire [74:0]  read_b,
  input  wire [140:0] read_f,
  input  wire [15:0]  read_tag,
  input  wire [1:0]   read_msaa,
  input  wire         read_conservative,
  input  wire [31:0]  read_sample_pos,
  input  wire [23:0]  read_zmin,
  input  wire [46:0]  read_zo,
  input  wire [36:0]  read_gx,
  input  wire [36:0]  read_gy,
  input  wire [5:0]   read_error,
  input  wire         read_steep,
  input  wire [23:0]  read_zmax,

  output wire         block_valid,
  input  wire         block_ready,
  output wire [3:0]   block_quarters,
  output wire [98:0]  block_origin,      // edge values at the block origin, 33 bits each
  output wire [7:0]   block_columns,
  output wire [7:0]   block_rows,
  output wire [12:0]  block_x,
  output wire [12:0]  block_y,
  output wire [41:0]  block_depth_low,   // widened plane range in whole depth units, before the clamp
  output wire [41:0]  block_depth_high,

  output wire [74:0]  triangle_a,
  output wire [74:0]  triangle_b,
  output wire [359:0] triangle_terms,    // A*ox + B*oy, 30 bits, four samples per edge
  input  wire         triangle_wanted,   // the lanes take triangle data with their next block
  output wire [77:0]  triangle_diagonal, // A + B, 26 bits per edge
  output wire [80:0]  triangle_triple_a, // 3*A, 27 bits per edge
  output wire [80:0]  triangle_triple_b,
  output wire [15:0]  triangle_tag,
  output wire [1:0]   triangle_msaa,
  output wire [23:0]  triangle_zmin,
  output wire [23:0]  triangle_zmax,
  output wire         triangle_steep,
  output wire         triangle_done,

  output wire         busy
);

  genvar k;
  genvar q;
  genvar s;

  // BOOTH DIGITS
  // Radix-8 digits of a block index, each as {negative, four, three, two, one}
  function [24:0] booth_digits;
    input [12:0] index;
    reg [15:0] padded;
    integer    d;
    begin
      padded = {2'b00, index, 1'b0};
      for (d = 0; d < 5; d = d + 1) begin
        case (padded[3*d +: 4])
          4'b0001, 4'b0010: booth_digits[5*d +: 5] = 5'b00001;
          4'b0011, 4'b0100: booth_digits[5*d +: 5] = 5'b00010;
          4'b0101, 4'b0110: booth_digits[5*d +: 5] = 5'b00100;
          4'b0111:          booth_digits[5*d +: 5] = 5'b01000;
          4'b1000:          booth_digits[5*d +: 5] = 5'b11000;
          4'b1001, 4'b1010: booth_digits[5*d +: 5] = 5'b10100;
          4'b1011, 4'b1100: booth_digits[5*d +: 5] = 5'b10010;
          4'b1101, 4'b1110: booth_digits[5*d +: 5] = 5'b10001;
          default:          booth_digits[5*d +: 5] = 5'b00000;
        endcase
      end
    end
  endfunction

  // SIGN OF A SUM
  // Sign of a + b from a parallel-prefix carry into the top bit
  function sum_negative;
    input [47:0] a;
    input [47:0] b;
    reg [47:0] generate_bits;
    reg [47:0] propagate_bits;
    integer    span;
    integer    i;
    begin
      generate_bits = a & b;
      propagate_bits = a | b;
      for (span = 1; span < 48; span = span * 2) begin
        for (i = 47; i >= span; i = i - 1) begin
          generate_bits[i] = generate_bits[i] | (propagate_bits[i] & generate_bits[i-span]);
          propagate_bits[i] = propagate_bits[i] & propagate_bits[i-span];
        end
      end
      sum_negative = a[47] ^ b[47] ^ generate_bits[46];
    end
  endfunction

  // TRIPLE
  // Three times a signed value with parallel-prefix carries. A plain sum left too little of
  // the pop cycle after the descriptor read.
  function [38:0] triple;
    input [38:0] value;
    reg [38:0] single;
    reg [38:0] double;
    reg [38:0] generate_bits;
    reg [38:0] propagate_bits;
    integer    span;
    integer    i;
    begin
      single = value;
      double = {value[37:0], 1'b0};
      generate_bits = single & double;
      propagate_bits = single ^ double;
      for (span = 1; span < 39; span = span * 2) begin
        for (i = 38; i >= span; i = i - 1) begin
          generate_bits[i] = generate_bits[i] | (propagate_bits[i] & generate_bits[i-span]);
          propagate_bits[i] = propagate_bits[i] & propagate_bits[i-span];
        end
      end
      triple = single ^ double ^ {generate_bits[37:0], 1'b0};
    end
  endfunction

  // FIRST CYCLE REGISTERS
  reg         first_valid_q;
  reg         first_end_q;
  reg [12:0]  first_x_q;
  reg [12:0]  first_y_q;
  reg [11:0]  first_bounds_q;        // first and last column, first and last row
  reg [24:0]  first_digits_x_q;
  reg [24:0]  first_digits_y_q;
  reg [24:0]  depth_digits_x_q;      // the same digits for the depth tree
  reg [24:0]  depth_digits_y_q;
  reg [7:0]   next_select_q;         // descriptor of the next command taken, one-hot
  reg [7:0]   factor_select_q;       // copy of next_select_q
  reg         operands_stale_q;      // a triangle end was taken since the operands were loaded

  reg [74:0]  operand_a_q;
  reg [74:0]  operand_b_q;
  reg [80:0]  operand_triple_a_q;    // 3*A, 27 bits per edge
  reg [80:0]  operand_triple_b_q;
  reg [140:0] operand_f_q;
  reg [15:0]  operand_tag_q;
  reg [1:0]   operand_msaa_q;
  reg [47:0]  operand_selects_q;     // base-4 digits of the sample offsets, one-hot without zero
  reg [23:0]  operand_zmin_q;
  reg [46:0]  operand_zo_q;
  reg [36:0]  operand_gx_q;
  reg [36:0]  operand_gy_q;
  reg [38:0]  operand_triple_gx_q;
  reg [38:0]  operand_triple_gy_q;
  reg [5:0]   operand_error_q;
  reg         operand_steep_q;
  reg [23:0]  operand_zmax_q;

  // SECOND CYCLE REGISTERS
  reg         second_valid_q;
  reg         second_end_q;
  reg         second_stuck_q;        // the block was here last cycle too
  reg         second_reject_q;       // and had no quarter left
  reg [12:0]  second_x_q;
  reg [12:0]  second_y_q;
  reg [7:0]   second_columns_q;
  reg [7:0]   second_rows_q;
  reg [287:0] second_edge_rows_q;    // sum and carry of 48 bits per edge
  reg [115:0] second_depth_rows_q;   // sum and carry of 58 bits
  reg         triangle_stale_q;      // a triangle end has moved here since the last load

  // While a block is in the second cycle the operands still hold its triangle, because the
  // next triangle's operands load only when its first block is taken after this one moves on.
  // Only values formed in the first cycle are kept here.
  reg [42:0]  triangle_low_offset_q;
  reg [42:0]  triangle_high_offset_q;
  reg [323:0] triangle_reach_q;      // largest edge step over each quarter square, 27 bits
  reg [179:0] triangle_terms_q;      // sample terms of samples 0 and 1
  wire [179:0] terms_pair;

  // HANDSHAKE
  // A block leaves when the lanes take it, whether or not a quarter is left. A rejected
  // block that has to wait leaves one cycle later from a registered flag, which keeps
  // the quarter tests out of the enables of both origin cycles.
  wire [3:0] accept;
  wire second_leave = second_valid_q & (second_end_q | block_ready | (second_stuck_q & second_reject_q));
  wire second_ready = ~second_valid_q | second_leave;
  wire second_load = first_valid_q & second_ready;
  wire first_ready = ~first_valid_q | second_ready;
  wire take = in_valid & in_ready;
  wire load_operands = take & ~in_command[0] & operands_stale_q;
  wire load_triangle = second_load & ~first_end_q & triangle_stale_q;

  // A block waits until both beats of its descriptor are in
  assign in_ready = first_ready & (in_command[0] | read_complete);
  // The multiplicands and their triples are read through a select of their own, because
  // one select for the whole entry buffered too slowly for the triple adders behind it.
  assign read_select = next_select_q;
  assign factor_select = factor_select_q;
  assign block_valid = second_valid_q & ~second_end_q;
  assign triangle_done = second_valid_q & second_end_q;
  assign busy = first_valid_q | second_valid_q;

  always @(posedge clk) begin
    if (!rst_n) begin
      first_valid_q <= 1'b0;
      second_valid_q <= 1'b0;
      second_stuck_q <= 1'b0;
      next_select_q <= 8'd1;
      factor_select_q <= 8'd1;
      operands_stale_q <= 1'b1;
      triangle_stale_q <= 1'b1;
    end else begin
      if (first_ready) begin
        first_valid_q <= take;
      end
      if (second_ready) begin
        second_valid_q <= first_valid_q;
      end
      second_stuck_q <= second_valid_q & ~second_leave;
      if (take && in_command[0]) begin
        next_select_q <= {next_select_q[6:0], next_select_q[7]};
        factor_select_q <= {factor_select_q[6:0], factor_select_q[7]};
        operands_stale_q <= 1'b1;
      end else if (load_operands) begin
        operands_stale_q <= 1'b0;
      end
      if (second_load && first_end_q) begin
        triangle_stale_q <= 1'b1;
      end else if (load_triangle) begin
        triangle_stale_q <= 1'b0;
      end
    end
  end

  always @(posedge clk) begin
    second_reject_q <= ~|accept;
  end

  // POP
  always @(posedge clk) begin
    if (take) begin
      first_end_q <= in_command[0];
      first_x_q <= in_command[13:1];
      first_y_q <= in_command[26:14];
      first_bounds_q <= in_command[38:27];
      first_digits_x_q <= booth_digits(in_command[13:1]);
      first_digits_y_q <= booth_digits(in_command[26:14]);
      depth_digits_x_q <= booth_digits(in_command[13:1]);
      depth_digits_y_q <= booth_digits(in_command[26:14]);
    end
  end

  // POP: SAMPLE OFFSET DIGITS
  // Conservative mode tests every sample at the pixel center, offset (8, 8). Each 4-bit
  // offset is split into two base-4 digits, kept as selects of one, two or three times.
  wire [31:0] offsets = read_conservative ? 32'h8888_8888 : read_sample_pos;
  wire [47:0] offset_selects;

  generate
    for (k = 0; k < 16; k = k + 1) begin : g_offset_digit
      wire [1:0] digit = offsets[2*k +: 2];

      assign offset_selects[3*k +: 3] = {digit == 2'd3, digit == 2'd2, digit == 2'd1};
    end
  endgenerate

  // POP: TRIPLE MULTIPLES
  wire [80:0] read_triple_a;
  wire [80:0] read_triple_b;
  wire [38:0] read_triple_gx = triple({{2{read_gx[36]}}, read_gx});
  wire [38:0] read_triple_gy = triple({{2{read_gy[36]}}, read_gy});

  generate
    for (k = 0; k < 3; k = k + 1) begin : g_triple
      wire [38:0] edge_a3 = triple({{14{read_a[25*k+24]}}, read_a[25*k +: 25]});
      wire [38:0] edge_b3 = triple({{14{read_b[25*k+24]}}, read_b[25*k +: 25]});

      assign read_triple_a[27*k +: 27] = edge_a3[26:0];
      assign read_triple_b[27*k +: 27] = edge_b3[26:0];
    end
  endgenerate

  always @(posedge clk) begin
    if (load_operands) begin
      operand_a_q <= read_a;
      operand_triple_a_q <= read_triple_a;
      operand_triple_b_q <= read_triple_b;
      operand_triple_gx_q <= read_triple_gx;
      operand_triple_gy_q <= read_triple_gy;
      operand_b_q <= read_b;
      operand_f_q <= read_f;
      operand_tag_q <= read_tag;
      operand_msaa_q <= read_msaa;
      operand_selects_q <= offset_selects;
      operand_zmin_q <= read_zmin;
      operand_zo_q <= read_zo;
      operand_gx_q <= read_gx;
      operand_gy_q <= read_gy;
      operand_error_q <= read_error;
      operand_steep_q <= read_steep;
      operand_zmax_q <= read_zmax;
    end
  end

  // FIRST CYCLE: PRODUCT TREES
  // Each edge keeps F >>> 4 + 128*(A*bx + B*by) as a carry-save pair; the shift of F
  // keeps every sign because all other terms are multiples of 16. The depth tree reads its own
  // copy of the digits to take its load off the digit registers of the edge trees.
  wire [287:0] edge_rows;
  wire [115:0] depth_rows;

  generate
    for (k = 0; k < 3; k = k + 1) begin : g_edge_tree
      rast_tile_product_sum #(
        .WIDTH     (25),
        .ADD_WIDTH (47),
        .ADD_SHIFT (0),
        .SHIFT     (7),
        .OUT       (48)
      ) u_tree (
        .first         (operand_a_q[25*k +: 25]),
        .first_triple  (operand_triple_a_q[27*k +: 27]),
        .first_digits  (first_digits_x_q),
        .second        (operand_b_q[25*k +: 25]),
        .second_triple (operand_triple_b_q[27*k +: 27]),
        .second_digits (first_digits_y_q),
        .addend        (operand_f_q[47*k +: 47]),
        .sum           (edge_rows[96*k +: 48]),
        .carry         (edge_rows[96*k+48 +: 48])
      );
    end
  endgenerate

  rast_tile_product_sum #(
    .WIDTH     (37),
    .ADD_WIDTH (47),
    .ADD_SHIFT (8),
    .SHIFT     (3),
    .OUT       (58)
  ) u_depth_tree (
    .first         (operand_gx_q),
    .first_triple  (operand_triple_gx_q),
    .first_digits  (depth_digits_x_q),
    .second        (operand_gy_q),
    .second_triple (operand_triple_gy_q),
    .second_digits (depth_digits_y_q),
    .addend        (operand_zo_q),
    .sum           (depth_rows[57:0]),
    .carry         (depth_rows[115:58])
  );

  // FIRST CYCLE: DEPTH MARGINS
  wire signed [36:0] plane_gx = operand_gx_q;
  wire signed [36:0] plane_gy = operand_gy_q;
  wire signed [42:0] gx_low = plane_gx[36] ? plane_gx : 37'sd0;
  wire signed [42:0] gy_low = plane_gy[36] ? plane_gy : 37'sd0;
  wire signed [42:0] gx_high = plane_gx[36] ? 37'sd0 : plane_gx;
  wire signed [42:0] gy_high = plane_gy[36] ? 37'sd0 : plane_gy;
  wire signed [42:0] margin = 43'sd1 <<< (operand_error_q + 6'd8);
  wire signed [42:0] low_offset = ((gx_low + gy_low) <<< 3) - margin;
  wire signed [42:0] high_offset = ((gx_high + gy_high) <<< 3) + margin;

  // FIRST CYCLE: QUARTER REACH
  wire [323:0] reach;

  generate
    for (k = 0; k < 3; k = k + 1) begin : g_reach
      wire signed [24:0] edge_a = operand_a_q[25*k +: 25];
      wire signed [24:0] edge_b = operand_b_q[25*k +: 25];
      wire signed [25:0] reach_x0 = edge_a[24] ? 26'sd0 : edge_a;
      wire signed [25:0] reach_x1 = edge_a[24] ? edge_a : (edge_a <<< 1);
      wire signed [25:0] reach_y0 = edge_b[24] ? 26'sd0 : edge_b;
      wire signed [25:0] reach_y1 = edge_b[24] ? edge_b : (edge_b <<< 1);

      for (q = 0; q < 4; q = q + 1) begin : g_quarter
        wire signed [26:0] sum = ((q % 2 == 1) ? reach_x1 : reach_x0) + ((q / 2 == 1) ? reach_y1 : reach_y0);

        assign reach[27*(4*k+q) +: 27] = sum;
      end
    end
  endgenerate

  // FIRST CYCLE: BOX MASKS
  wire [7:0] first_columns = (8'hff << first_bounds_q[2:0]) & (8'hff >> (3'd7 - first_bounds_q[5:3]));
  wire [7:0] first_rows = (8'hff << first_bounds_q[8:6]) & (8'hff >> (3'd7 - first_bounds_q[11:9]));

  always @(posedge clk) begin
    if (second_load) begin
      second_end_q <= first_end_q;
    end
  end

  // Triangle ends carry no block, so their data is not loaded
  always @(posedge clk) begin
    if (second_load && !first_end_q) begin
      second_x_q <= first_x_q;
      second_y_q <= first_y_q;
      second_columns_q <= first_columns;
      second_rows_q <= first_rows;
      second_edge_rows_q <= edge_rows;
      second_depth_rows_q <= depth_rows;
    end
  end

  always @(posedge clk) begin
    if (load_triangle) begin
      triangle_low_offset_q <= low_offset;
      triangle_high_offset_q <= high_offset;
      triangle_reach_q <= reach;
      triangle_terms_q <= terms_pair;
    end
  end

  // SECOND CYCLE: EDGE VALUES AND QUARTER CORNERS
  // An edge changes by less than 2^32 (in units of 16) inside a block, so 33 bits keep every sign.
  wire [3:0] corner_pass [0:2];

  generate
    for (k = 0; k < 3; k = k + 1) begin : g_corner
      wire [47:0] pair_sum = second_edge_rows_q[96*k +: 48];
      wire [47:0] pair_carry = second_edge_rows_q[96*k+48 +: 48];

      wire [47:0] value = pair_sum + pair_carry;
      wire overflow = (value[47:32] != {16{value[32]}});

      assign block_origin[33*k +: 33] = overflow ? {value[47], {32{~value[47]}}} : value[32:0];

      // Each corner adds its reach to the pair through its own 3:2 level and forms only the
      // sign, because a full sum behind the edge value reached the lanes too late.
      for (q = 0; q < 4; q = q + 1) begin : g_quarter
        wire signed [26:0] reach_step = triangle_reach_q[27*(4*k+q) +: 27];
        wire signed [47:0] reach_row = reach_step <<< 6;
        wire [47:0] corner_sum;
        wire [47:0] corner_carry;

        rast_tile_carry_save #(.WIDTH (48)) u_corner (
          .a     (pair_sum),
          .b     (pair_carry),
          .c     (reach_row),
          .sum   (corner_sum),
          .carry (corner_carry)
        );

        assign corner_pass[k][q] = ~sum_negative(corner_sum, corner_carry);
      end
    end
  endgenerate

  wire [1:0] column_any = {|second_columns_q[7:4], |second_columns_q[3:0]};
  wire [1:0] row_any = {|second_rows_q[7:4], |second_rows_q[3:0]};

  generate
    for (q = 0; q < 4; q = q + 1) begin : g_accept
      assign accept[q] = corner_pass[0][q] & corner_pass[1][q] & corner_pass[2][q]
                         & column_any[q % 2] & row_any[q / 2];
    end
  endgenerate

  // SECOND CYCLE: DEPTH RANGE BEFORE THE CLAMP
  wire [57:0] depth_pair_sum = second_depth_rows_q[57:0];
  wire [57:0] depth_pair_carry = second_depth_rows_q[115:58];
  wire [57:0] low_sum;
  wire [57:0] low_carry;
  wire [57:0] high_sum;
  wire [57:0] high_carry;
  wire signed [42:0] low_offset_signed = triangle_low_offset_q;
  wire signed [42:0] high_offset_signed = triangle_high_offset_q;
  wire signed [57:0] low_offset_row = low_offset_signed;
  wire signed [57:0] high_offset_row = high_offset_signed;

  rast_tile_carry_save #(.WIDTH (58)) u_depth_low (
    .a     (depth_pair_sum),
    .b     (depth_pair_carry),
    .c     (low_offset_row),
    .sum   (low_sum),
    .carry (low_carry)
  );

  rast_tile_carry_save #(.WIDTH (58)) u_depth_high (
    .a     (depth_pair_sum),
    .b     (depth_pair_carry),
    .c     (high_offset_row),
    .sum   (high_sum),
    .carry (high_carry)
  );

  wire [57:0] depth_low = low_sum + low_carry;
  wire [57:0] depth_high = high_sum + high_carry;

  assign block_depth_low = depth_low[57:16];
  assign block_depth_high = depth_high[57:16];

  // SECOND CYCLE: DIAGONAL STEP
  generate
    for (k = 0; k < 3; k = k + 1) begin : g_diagonal
      wire signed [24:0] edge_a = operand_a_q[25*k +: 25];
      wire signed [24:0] edge_b = operand_b_q[25*k +: 25];
      wire signed [25:0] diagonal = edge_a + edge_b;

      assign triangle_diagonal[26*k +: 26] = diagonal;
    end
  endgenerate

  // SAMPLE TERMS
  // One set of units forms samples 0 and 1 while a triangle's first block is in the first
  // cycle and samples 2 and 3 while it waits to enter the lanes. A triangle end always lies
  // between two first blocks, so the two uses never fall in the same cycle.
  reg  [71:0]  terms_selects_q;      // offset selects of the two samples, one copy per edge
  wire         second_valid_next = second_ready ? first_valid_q : second_valid_q;
  wire         second_end_next = second_load ? first_end_q : second_end_q;
  wire         wanted_next = triangle_done | (triangle_wanted & ~(block_valid & block_ready));
  wire         terms_late_next = second_valid_next & ~second_end_next & wanted_next;
  wire [47:0]  selects_next = load_operands ? offset_selects : operand_selects_q;

  always @(posedge clk) begin
    terms_selects_q <= {3{terms_late_next ? selects_next[47:24] : selects_next[23:0]}};
  end

  generate
    for (k = 0; k < 3; k = k + 1) begin : g_edge_terms
      wire [26:0] single_a = {{2{operand_a_q[25*k+24]}}, operand_a_q[25*k +: 25]};
      wire [26:0] single_b = {{2{operand_b_q[25*k+24]}}, operand_b_q[25*k +: 25]};
      wire [26:0] double_a = {operand_a_q[25*k+24], operand_a_q[25*k +: 25], 1'b0};
      wire [26:0] double_b = {operand_b_q[25*k+24], operand_b_q[25*k +: 25], 1'b0};
      wire [26:0] triple_a = operand_triple_a_q[27*k +: 27];
      wire [26:0] triple_b = operand_triple_b_q[27*k +: 27];

      for (s = 0; s < 2; s = s + 1) begin : g_sample
        wire [11:0] select = terms_selects_q[24*k+12*s +: 12];
        wire signed [26:0] low_x = ({27{select[0]}} & single_a) | ({27{select[1]}} & double_a) | ({27{select[2]}} & triple_a);
        wire signed [26:0] high_x = ({27{select[3]}} & single_a) | ({27{select[4]}} & double_a) | ({27{select[5]}} & triple_a);
        wire signed [26:0] low_y = ({27{select[6]}} & single_b) | ({27{select[7]}} & double_b) | ({27{select[8]}} & triple_b);
        wire signed [26:0] high_y = ({27{select[9]}} & single_b) | ({27{select[10]}} & double_b) | ({27{select[11]}} & triple_b);
        wire signed [29:0] term = low_x + (high_x <<< 2) + low_y + (high_y <<< 2);

        assign terms_pair[30*(2*k+s) +: 30] = term;
        assign triangle_terms[30*(4*k+s) +: 30] = triangle_terms_q[30*(2*k+s) +: 30];
        assign triangle_terms[30*(4*k+s+2) +: 30] = term;
      end
    end
  endgenerate

  assign block_quarters = accept;
  assign block_columns = second_columns_q;
  assign block_rows = second_rows_q;
  assign block_x = second_x_q;
  assign block_y = second_y_q;
  assign triangle_triple_a = operand_triple_a_q;
  assign triangle_triple_b = operand_triple_b_q;
  assign triangle_a = operand_a_q;
  assign triangle_b = operand_b_q;
  assign triangle_tag = operand_tag_q;
  assign triangle_msaa = operand_msaa_q;
  assign triangle_zmin = operand_zmin_q;
  assign triangle_zmax = operand_zmax_q;
  assign triangle_steep = operand_steep_q;

endmodule
