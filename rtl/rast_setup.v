// Triangle setup: area, culling, clipped box, reciprocal and depth plane, one triangle every 4 cycles.
module rast_setup (
  input          clk,
  input          rst_n,
  input          in_valid,
  output         in_ready,
  input  [255:0] in_triangle,
  input  [100:0] in_config,
  output reg     out_valid,
  input          out_ready,
  output [511:0] out_record,
  output         busy
);

  // Triangles enter at least 4 steps apart, so a register written in step c holds
  // its value through step c+4 and one multiplier serves several steps.

  // PIPELINE CONTROL
  reg  [12:1] stage_valid;
  wire        area_keep;
  wire        box_empty;

  // The pipeline waits only when a record is due while the last one is still held,
  // so that no output and no enable depends on out_ready in the same cycle.
  wire        stall     = out_valid & stage_valid[12];
  wire [12:1] step_done = stage_valid & {12{~stall}};
  wire        accept    = in_valid & in_ready;

  assign in_ready = rst_n & ~(stage_valid[1] | stage_valid[2] | stage_valid[3]) & ~(stage_valid[4] & stall);
  assign busy     = (|stage_valid) | out_valid;

  always @(posedge clk)
    if (!rst_n)
      stage_valid <= 12'd0;
    else begin
      stage_valid[1] <= accept | (stage_valid[1] & stall);
      if (!stall)
        stage_valid[12:2] <= {stage_valid[11:6], stage_valid[5] & ~box_empty, stage_valid[4], stage_valid[3] & area_keep, stage_valid[2:1]};
    end

  always @(posedge clk)
    if (!rst_n)
      out_valid <= 1'b0;
    else if (step_done[12])
      out_valid <= 1'b1;
    else if (out_ready)
      out_valid <= 1'b0;

  // INPUT REGISTERS
  reg [255:0] triangle;
  reg [100:0] settings;

  always @(posedge clk)
    if (accept) begin
      triangle <= in_triangle;
      settings <= in_config;
    end

  wire [23:0] x0  = triangle[23:0];
  wire [23:0] y0  = triangle[47:24];
  wire [31:0] z0  = triangle[79:48];
  wire [23:0] x1  = triangle[103:80];
  wire [23:0] y1  = triangle[127:104];
  wire [31:0] z1  = triangle[159:128];
  wire [23:0] x2  = triangle[183:160];
  wire [23:0] y2  = triangle[207:184];
  wire [31:0] z2  = triangle[239:208];
  wire [15:0] tag = triangle[255:240];

  wire [1:0]  msaa            = settings[1:0];
  wire        conservative    = settings[2];
  wire        cull_negative   = settings[3];
  wire        cull_positive   = settings[4];
  wire [31:0] sample_pos      = settings[36:5];
  wire [15:0] scissor_x_first = settings[52:37];
  wire [15:0] scissor_x_last  = settings[68:53];
  wire [15:0] scissor_y_first = settings[84:69];
  wire [15:0] scissor_y_last  = settings[100:85];

  // CROSS PRODUCT OPERANDS
  // One unit forms a*b + c*d for area2 in step 2, s*Nx in step 4 and s*Ny in step 5,
  // from operands registered a step ahead.

  // Differences
  wire [24:0] delta_x1_found = {1'b0, x1} - {1'b0, x0};
  wire [24:0] delta_y1_found = {1'b0, y1} - {1'b0, y0};
  wire [24:0] delta_x2_found = {1'b0, x2} - {1'b0, x0};
  wire [24:0] delta_y2_found = {1'b0, y2} - {1'b0, y0};
  wire [32:0] delta_z1_found = {1'b0, z1} - {1'b0, z0};
  wire [32:0] delta_z2_found = {1'b0, z2} - {1'b0, z0};

  reg [24:0] delta_x1;
  reg [24:0] delta_x2;
  reg        orientation;                // area2 < 0, so s = -1

  always @(posedge clk)
    if (step_done[1]) begin
      delta_x1 <= delta_x1_found;
      delta_x2 <= delta_x2_found;
    end

  // Booth digits
  wire [24:0] cross_b_next = step_done[1] ? delta_y2_found : delta_x2;
  wire [24:0] cross_d_next = step_done[1] ? delta_y1_found : delta_x1;
  wire [12:0] b_one;
  wire [12:0] b_two;
  wire [12:0] b_negative;
  wire [12:0] d_one;
  wire [12:0] d_two;
  wire [12:0] d_negative;

  rast_setup_booth_encoder #(
    .DIGITS (13)
  ) u_cross_b_encoder (
    .multiplier ({cross_b_next[24], cross_b_next}),
    .negate     (~step_done[1] & ~orientation),
    .one        (b_one),
    .two        (b_two),
    .negative   (b_negative)
  );

  rast_setup_booth_encoder #(
    .DIGITS (13)
  ) u_cross_d_encoder (
    .multiplier ({cross_d_next[24], cross_d_next}),
    .negate     (step_done[1] | orientation),
    .one        (d_one),
    .two        (d_two),
    .negative   (d_negative)
  );

  // Operand registers
  reg [32:0] cross_a;
  reg [32:0] cross_c;
  reg [12:0] cross_b_one;
  reg [12:0] cross_b_two;
  reg [12:0] cross_b_negative;
  reg [12:0] cross_d_one;
  reg [12:0] cross_d_two;
  reg [12:0] cross_d_negative;
  wire       area_negative;

  always @(posedge clk)
    if (step_done[1]) begin
      cross_a <= {{8{delta_x1_found[24]}}, delta_x1_found};
      cross_c <= {{8{delta_x2_found[24]}}, delta_x2_found};
    end
    else if (step_done[3]) begin
      cross_a <= delta_z1_found;
      cross_c <= delta_z2_found;
    end

  always @(posedge clk)
    if (step_done[1] | step_done[4]) begin
      cross_b_one <= b_one;
      cross_b_two <= b_two;
      cross_d_one <= d_one;
      cross_d_two <= d_two;
    end

  always @(posedge clk)
    if (step_done[1] | step_done[4]) begin
      cross_b_negative <= b_negative;
      cross_d_negative <= d_negative;
    end

  // Nx reuses the digits of dy2 and dy1, with both signs turned when s = -1. The
  // turn is applied at the multipliers from the registered orientation, which keeps
  // the late sign of area2 off these registers.
  wire        turn_digits    = orientation & stage_valid[4];
  wire [12:0] cross_b_signed = cross_b_negative ^ {13{turn_digits}};
  wire [12:0] cross_d_signed = cross_d_negative ^ {13{turn_digits}};

  // STEPS 2, 4 AND 5: CROSS PRODUCTS
  wire [13*58-1:0] first_rows;
  wire [13*58-1:0] second_rows;
  wire             first_last_negative;
  wire             second_last_negative;

  rast_setup_booth #(
    .MULTIPLICAND_WIDTH (33),
    .DIGITS             (13),
    .WIDTH              (58)
  ) u_cross_first (
    .multiplicand  (cross_a),
    .one           (cross_b_one),
    .two           (cross_b_two),
    .negative      (cross_b_signed),
    .rows          (first_rows),
    .last_negative (first_last_negative)
  );

  rast_setup_booth #(
    .MULTIPLICAND_WIDTH (33),
    .DIGITS             (13),
    .WIDTH              (58)
  ) u_cross_second (
    .multiplicand  (cross_c),
    .one           (cross_d_one),
    .two           (cross_d_two),
    .negative      (cross_d_signed),
    .rows          (second_rows),
    .last_negative (second_last_negative)
  );

  // Both last increments, as a two-bit sum at 2^24
  wire [57:0]     increment_row = {32'd0, first_last_negative & second_last_negative, first_last_negative ^ second_last_negative, 24'd0};
  wire [4*58-1:0] cross_reduced;

  // Four rows out, added in the next step
  rast_setup_compressor #(
    .ROWS    (27),
    .OUTPUTS (4),
    .WIDTH   (58)
  ) u_cross_compressor (
    .rows    ({increment_row, second_rows, first_rows}),
    .reduced (cross_reduced)
  );

  reg [4*58-1:0] cross_held;

  always @(posedge clk)
    if (step_done[2] | step_done[4] | step_done[5])
      cross_held <= cross_reduced;

  // Sum of four rows
  wire [2*58-1:0] cross_pair;

  rast_setup_compressor #(
    .ROWS    (4),
    .OUTPUTS (2),
    .WIDTH   (58)
  ) u_cross_pair (
    .rows    (cross_held),
    .reduced (cross_pair)
  );

  wire [57:0] cross_sum   = cross_pair[57:0];
  wire [57:0] cross_carry = cross_pair[115:58];
  wire [57:0] cross_total = cross_sum + cross_carry;

  // STEP 3: AREA AND CULLING
  // -area2 is summed beside area2 to save an adder delay
  wire [49:0] area2          = cross_total[49:0];
  wire [49:0] area2_negated  = ~cross_sum[49:0] + ~cross_carry[49:0] + 50'd2;
  // The two rows add to zero exactly when their XOR equals their OR shifted up one
  // bit, which tests area2 without waiting for the carry chain.
  wire        area_zero      = ((cross_sum[49:0] ^ cross_carry[49:0]) == {cross_sum[48:0] | cross_carry[48:0], 1'b0});
  wire [49:0] area_magnitude = area_negative ? area2_negated : area2;

  assign area_negative = area2[49];
  assign area_keep     = ~area_zero & ~(cull_negative & area_negative) & ~(cull_positive & ~area_negative);

  always @(posedge clk)
    if (step_done[3])
      orientation <= area_negative;

  // STEPS 3 TO 7: RECIPROCAL
  wire [5:0]  shift;
  wire [23:0] reciprocal;

  rast_reciprocal u_reciprocal (
    .clk        (clk),
    .load       ({step_done[6], step_done[5], step_done[4], step_done[3]}),
    .magnitude  (area_magnitude),
    .shift      (shift),
    .reciprocal (reciprocal)
  );

  // STEPS 5 AND 6: DEPTH NORMAL
  reg [57:0] normal_x;                   // s*Nx
  reg [57:0] normal_y;                   // s*Ny

  always @(posedge clk)
    if (step_done[5])
      normal_x <= cross_total;

  always @(posedge clk)
    if (step_done[6])
      normal_y <= cross_total;

  // STEP 4: BOX AND DEPTH RANGE
  // Least and greatest from three comparisons
  function [47:0] least_greatest;
    input [23:0] first;
    input [23:0] second;
    input [23:0] third;
    reg          first_below_second;
    reg          first_below_third;
    reg          second_below_third;
    begin
      first_below_second = first < second;
      first_below_third  = first < third;
      second_below_third = second < third;
      least_greatest[23:0]  = first_below_second ? (first_below_third ? first : third) : (second_below_third ? second : third);
      least_greatest[47:24] = first_below_second ? (second_below_third ? third : second) : (first_below_third ? third : first);
    end
  endfunction

  function [4:0] bit_length_17;
    input [16:0] value;
    integer position;
    begin
      bit_length_17 = 5'd0;
      for (position = 0; position < 17; position = position + 1)
        if (value[position])
          bit_length_17 = position[4:0] + 5'd1;
    end
  endfunction

  // Bounds of the pixels, which equal floor(min/256) and floor(max/256)
  wire [47:0] pixel_x_range = least_greatest({8'd0, x0[23:8]}, {8'd0, x1[23:8]}, {8'd0, x2[23:8]});
  wire [47:0] pixel_y_range = least_greatest({8'd0, y0[23:8]}, {8'd0, y1[23:8]}, {8'd0, y2[23:8]});
  wire [47:0] depth_range_found = least_greatest(z0[31:8], z1[31:8], z2[31:8]);

  wire [15:0] pixel_x_min = pixel_x_range[15:0];
  wire [15:0] pixel_x_max = pixel_x_range[39:24];
  wire [15:0] pixel_y_min = pixel_y_range[15:0];
  wire [15:0] pixel_y_max = pixel_y_range[39:24];
  wire [23:0] depth_min   = depth_range_found[23:0];
  wire [23:0] depth_max   = depth_range_found[47:24];

  // Clip to the scissor
  wire [15:0] box_x_first = (pixel_x_min > scissor_x_first) ? pixel_x_min : scissor_x_first;
  wire [15:0] box_x_last  = (pixel_x_max < scissor_x_last) ? pixel_x_max : scissor_x_last;
  wire [15:0] box_y_first = (pixel_y_min > scissor_y_first) ? pixel_y_min : scissor_y_first;
  wire [15:0] box_y_last  = (pixel_y_max < scissor_y_last) ? pixel_y_max : scissor_y_last;

  wire [1:0] msaa_stored = (msaa == 2'd3) ? 2'd2 : msaa;

  // Each of the two products of the plane leaves out a +1 of weight 2^24, added
  // here as 2^9 on z0 << 16.
  wire [32:0] z0_adjusted = {1'b0, z0} + 33'd512;

  // PASSED FIELDS
  // Record bits 259:0 in order, then zmin, zmax and z0 + 2^9
  reg [340:0] fields_middle;

  always @(posedge clk)
    if (step_done[4])
      fields_middle <= {z0_adjusted, depth_max, depth_min,
                        sample_pos, conservative, msaa_stored, tag,
                        box_y_last, box_y_first, box_x_last, box_x_first, orientation,
                        y2, x2, y1, x1, y0, x0};

  // STEP 5: EMPTY BOX AND SPANS
  wire [15:0] middle_x_first = fields_middle[160:145];
  wire [15:0] middle_x_last  = fields_middle[176:161];
  wire [15:0] middle_y_first = fields_middle[192:177];
  wire [15:0] middle_y_last  = fields_middle[208:193];

  assign box_empty = (middle_x_first > middle_x_last) | (middle_y_first > middle_y_last);

  // Spans of the unclipped box, a step after the box itself
  reg [15:0] bound_x_min;
  reg [15:0] bound_x_max;
  reg [15:0] bound_y_min;
  reg [15:0] bound_y_max;

  always @(posedge clk)
    if (step_done[4]) begin
      bound_x_min <= pixel_x_min;
      bound_x_max <= pixel_x_max;
      bound_y_min <= pixel_y_min;
      bound_y_max <= pixel_y_max;
    end

  wire [16:0] span_x = {1'b0, bound_x_max - bound_x_min} + 17'd16;
  wire [16:0] span_y = {1'b0, bound_y_max - bound_y_min} + 17'd16;

  wire [4:0] width_x_found = bit_length_17(span_x);
  wire [4:0] width_y_found = bit_length_17(span_y);
  wire [4:0] width_found   = (width_x_found > width_y_found) ? width_x_found : width_y_found;

  reg [4:0] width_x;
  reg [4:0] width_y;
  reg [5:0] width_term;                  // max(wx, wy, 8) + 16

  always @(posedge clk)
    if (step_done[5]) begin
      width_x    <= width_x_found;
      width_y    <= width_y_found;
      width_term <= (width_found > 5'd8) ? {1'b0, width_found} + 6'd16 : 6'd24;
    end

  // Late copy, with wx, wy and the width term before z0 + 2^9
  reg [356:0] fields_late;

  always @(posedge clk)
    if (step_done[8])
      fields_late <= {fields_middle[340:308], width_term, width_y, width_x, fields_middle[307:0]};

  wire [23:0] x0_late      = fields_late[23:0];
  wire [23:0] y0_late      = fields_late[47:24];
  wire [47:0] depth_range  = fields_late[307:260];
  wire [4:0]  late_width_x = fields_late[312:308];
  wire [4:0]  late_width_y = fields_late[317:313];
  wire [5:0]  late_width   = fields_late[323:318];
  wire [32:0] z0_late      = fields_late[356:324];

  // STEPS 7 AND 8: NORMALIZED DEPTH NORMAL
  // N << (49 - k) turns the shift by 8 + k of the gradient into a fixed one. When it
  // does not fit 72 bits, |N| >= 2^(k+22) and R > 2^23 - 16 make the plane steep.
  wire [57:0] normal        = stage_valid[7] ? normal_x : normal_y;
  wire [71:0] normal_wide   = {{14{normal[57]}}, normal};
  wire [71:0] normal_scaled = normal_wide << shift;

  // Overflow of the scaled normal
  reg [57:0] overflow_mask;

  integer bit_index;

  always @(*)
    for (bit_index = 0; bit_index < 58; bit_index = bit_index + 1)
      overflow_mask[bit_index] = ({26'd0, shift} + bit_index) >= 71;

  wire normal_overflow = |((normal ^ {58{normal[57]}}) & overflow_mask);

  reg overflow_x;
  reg overflow_y;

  always @(posedge clk)
    if (step_done[7])
      overflow_x <= normal_overflow;

  always @(posedge clk)
    if (step_done[8])
      overflow_y <= normal_overflow;

  // MULTIPLY OPERANDS
  wire [95:0] mac_total;
  wire [38:0] gradient       = mac_total[95:57];
  wire [71:0] gradient_wide  = {{35{gradient[36]}}, gradient[36:0]};

  // Multiplicand
  reg [71:0] mac_multiplicand;

  always @(posedge clk)
    if (step_done[7] | step_done[8] | step_done[9] | step_done[10])
      mac_multiplicand <= (stage_valid[7] | stage_valid[8]) ? normal_scaled : gradient_wide;

  // Multiplier digits
  // R is encoded on its own and the digits are chosen after, so the late reciprocal
  // sum passes one encoder and one select on its way to the digit registers.
  wire [12:0] reciprocal_one;
  wire [12:0] reciprocal_two;
  wire [12:0] reciprocal_negative;
  wire [23:0] vertex_next = stage_valid[9] ? x0_late : y0_late;
  wire [12:0] vertex_one;
  wire [12:0] vertex_two;
  wire [12:0] vertex_negative;

  rast_setup_booth_encoder #(
    .DIGITS (13)
  ) u_reciprocal_encoder (
    .multiplier ({2'b00, reciprocal}),
    .negate     (1'b0),
    .one        (reciprocal_one),
    .two        (reciprocal_two),
    .negative   (reciprocal_negative)
  );

  rast_setup_booth_encoder #(
    .DIGITS (13)
  ) u_vertex_encoder (
    .multiplier ({2'b00, vertex_next}),
    .negate     (1'b1),
    .one        (vertex_one),
    .two        (vertex_two),
    .negative   (vertex_negative)
  );

  wire [12:0] mac_one_next      = stage_valid[7] ? reciprocal_one : vertex_one;
  wire [12:0] mac_two_next      = stage_valid[7] ? reciprocal_two : vertex_two;
  wire [12:0] mac_negative_next = stage_valid[7] ? reciprocal_negative : vertex_negative;

  reg [12:0] mac_one;
  reg [12:0] mac_two;
  reg [12:0] mac_negative;

  always @(posedge clk)
    if (step_done[7] | step_done[9] | step_done[10]) begin
      mac_one      <= mac_one_next;
      mac_two      <= mac_two_next;
      mac_negative <= mac_negative_next;
    end

  // STEPS 8 TO 11: MULTIPLY
  // Steps 8 and 9 form s*Nx*R and s*Ny*R scaled by 2^(49-k), steps 10 and 11 form
  // -Gx*x0 and -Gy*y0. The last increment is 0 for R and sits in z0 + 2^9 for x0
  // and y0, so it is left unconnected.
  wire [13*96-1:0] mac_rows;

  rast_setup_booth #(
    .MULTIPLICAND_WIDTH (72),
    .DIGITS             (13),
    .WIDTH              (96)
  ) u_mac_booth (
    .multiplicand  (mac_multiplicand),
    .one           (mac_one),
    .two           (mac_two),
    .negative      (mac_negative),
    .rows          (mac_rows),
    .last_negative ()
  );

  wire [2*96-1:0] mac_reduced;

  rast_setup_compressor #(
    .ROWS    (13),
    .OUTPUTS (2),
    .WIDTH   (96)
  ) u_mac_compressor (
    .rows    (mac_rows),
    .reduced (mac_reduced)
  );

  reg [2*96-1:0] mac_held;

  always @(posedge clk)
    if (step_done[8] | step_done[9] | step_done[10] | step_done[11])
      mac_held <= mac_reduced;

  assign mac_total = mac_held[95:0] + mac_held[191:96];

  // STEPS 9 AND 10: GRADIENTS
  reg [36:0] gradient_x;
  reg [36:0] gradient_y;
  reg [1:0]  gradient_x_top;             // bits 38 and 37, for the steep test
  reg [1:0]  gradient_y_top;

  always @(posedge clk)
    if (step_done[9]) begin
      gradient_x     <= gradient[36:0];
      gradient_x_top <= gradient[38:37];
    end

  always @(posedge clk)
    if (step_done[10]) begin
      gradient_y     <= gradient[36:0];
      gradient_y_top <= gradient[38:37];
    end

  // STEPS 10 AND 11: STEEP TESTS
  // |G| >= 2^36 is tested on the registered gradient a step later, which keeps the
  // zero test of the low bits off the end of the adder.
  function steep_test;
    input [38:0] value;
    begin
      steep_test = (~value[38] & (value[37] | value[36])) |
                   (value[38] & (~(value[37] & value[36]) | ~|value[35:0]));
    end
  endfunction

  reg steep_x;
  reg steep_y;

  always @(posedge clk)
    if (step_done[10])
      steep_x <= overflow_x | steep_test({gradient_x_top, gradient_x});

  always @(posedge clk)
    if (step_done[11])
      steep_y <= overflow_y | steep_test({gradient_y_top, gradient_y});

  // STEPS 11 AND 12: PLANE AT THE ORIGIN
  // ZO * 2^16 fits 63 bits, so the sums are taken modulo 2^63
  reg  [62:0] plane_partial;

  wire [62:0] plane_addend = stage_valid[11] ? {14'd0, z0_late, 16'd0} : plane_partial;
  wire [62:0] plane_total  = plane_addend + mac_held[62:0] + mac_held[158:96];

  always @(posedge clk)
    if (step_done[11])
      plane_partial <= plane_total;

  // STEPS 10 AND 11: GRADIENT LENGTHS
  // The length of |G| is taken from the one's complement of a negative G, plus one when
  // that complement has no zero below its top bit, which spares the negation's carry
  // chain. Only |G| = 2^36 comes out differently, and that gradient is steep. The top
  // bit is found through a log-depth OR of the bits above each position, and the plus
  // one is kept apart until the terms are summed in step 12.
  function [6:0] magnitude_length;
    input [36:0] value;
    reg   [35:0] ones;
    reg   [35:0] above;                  // OR of the bits at and above each position
    reg   [35:0] top;
    reg   [5:0]  length;
    integer position;
    begin
      ones = value[35:0] ^ {36{value[36]}};
      above = ones | (ones >> 1);
      above = above | (above >> 2);
      above = above | (above >> 4);
      above = above | (above >> 8);
      above = above | (above >> 16);
      above = above | (above >> 32);
      top = above & ~(above >> 1);
      length = 6'd0;
      for (position = 0; position < 36; position = position + 1)
        length = length | ({6{top[position]}} & (position[5:0] + 6'd1));
      magnitude_length = {value[36] & (ones == above), length};
    end
  endfunction

  reg [6:0] length_x;                    // plus one, then the length of the complement
  reg [6:0] length_y;

  always @(posedge clk)
    if (step_done[10])
      length_x <= magnitude_length(gradient_x);

  always @(posedge clk)
    if (step_done[11])
      length_y <= magnitude_length(gradient_y);

  // STEP 12: RECORD
  // e = 3 + max(gx + wx - 24, gy + wy - 24, wx - 8, wy - 8, 0), the largest term less 21
  wire [5:0] term_x   = length_x[5:0] + {1'b0, late_width_x} + {5'd0, length_x[6]};   // gx + wx
  wire [5:0] term_y   = length_y[5:0] + {1'b0, late_width_y} + {5'd0, length_y[6]};   // gy + wy
  wire       steep    = steep_x | steep_y;
  wire       x_over_y = term_x > term_y;
  wire       x_over_w = term_x > late_width;
  wire       y_over_w = term_y > late_width;
  wire [5:0] highest  = (x_over_y & x_over_w) ? term_x : (~x_over_y & y_over_w) ? term_y : late_width;
  wire [5:0] exponent = highest - 6'd21;

  reg [435:0] record;

  always @(posedge clk)
    if (step_done[12])
      record <= {depth_range,
                 steep,
                 steep ? 6'd0 : exponent[5:0],
                 steep ? 37'd0 : gradient_y,
                 steep ? 37'd0 : gradient_x,
                 steep ? 47'd0 : plane_total[62:16],
                 fields_late[259:0]};

  assign out_record = {76'd0, record};

endmodule
