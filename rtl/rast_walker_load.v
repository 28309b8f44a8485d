// Walker load stage: edge coefficients, folded constants, descriptor and start values.
module rast_walker_load (
  input  wire         clk,
  input  wire         rst_n,

  input  wire         rec_valid,
  output wire         rec_ready,
  input  wire [511:0] rec_data,

  output reg          descriptor_valid,
  output wire [7:0]   descriptor_tiles,
  output wire [279:0] descriptor_beat0,
  output wire [279:0] descriptor_beat1,
  input  wire         descriptor_taken,

  output reg          next_valid,
  input  wire         next_taken,
  output reg  [119:0] next_start,
  output reg  [74:0]  next_coef_a,
  output reg  [74:0]  next_coef_b,
  output reg  [63:0]  next_box,
  output reg  [10:0]  next_column,
  output reg  [7:0]   next_tiles,

  output wire         busy
);

  // PHASES
  // The record is taken in the cycle that starts pass 1, which reads rec_data directly, so the
  // buffer refills while passes 2 and 3 run. Pass 1 of the next record may start with pass 3
  // only if the start value, which reuses the product registers, can be written in the cycle after.
  localparam IDLE   = 3'd0;
  localparam PASS1  = 3'd1;
  localparam PASS2  = 3'd2;
  localparam PASS3  = 3'd3;
  localparam FINISH = 3'd4;

  reg  [2:0] phase;
  reg        finish_now;
  reg  [2:0] in_pass3;   // phase is PASS3, one copy per edge for the adder selects

  wire descriptor_free = ~descriptor_valid | descriptor_taken;
  wire finish = finish_now | ((phase == FINISH) & ~next_valid);
  wire start_ready = (phase == IDLE) | (((phase == PASS3) | (phase == FINISH)) & ~next_valid);
  wire start_record = rec_valid & start_ready;
  wire take_record = (phase == PASS2) & descriptor_free;

  assign rec_ready = start_ready;

  always @(posedge clk) begin
    if (!rst_n) begin
      phase <= IDLE;
      finish_now <= 1'b0;
      in_pass3 <= 3'd0;
    end else begin
      finish_now <= (phase == PASS3) & ~next_valid;
      in_pass3 <= {3{take_record}};
      case (phase)
        IDLE:    phase <= start_record ? PASS1 : IDLE;
        PASS1:   phase <= PASS2;
        PASS2:   phase <= descriptor_free ? PASS3 : PASS2;
        default: phase <= start_record ? PASS1 : (next_valid ? FINISH : IDLE);
      endcase
    end
  end

  // BOOTH DIGITS
  // One and two flags of the seven radix-4 digits of an unsigned 13-bit value, then the sign
  // flags of the lower six, since the top digit is never negative.
  function [19:0] booth;
    input [12:0] value;
    reg   [14:0] bits;
    integer      d;
    begin
      bits = {1'b0, value, 1'b0};
      for (d = 0; d < 7; d = d + 1) begin
        booth[d] = bits[2*d+1] ^ bits[2*d];
        booth[7+d] = (bits[2*d+:3] == 3'b011) | (bits[2*d+:3] == 3'b100);
      end
      for (d = 0; d < 6; d = d + 1) begin
        booth[14+d] = bits[2*d+2];
      end
    end
  endfunction

  // RECORD
  reg [435:0] record;          // vertices, orientation, box and descriptor fields

  always @(posedge clk) begin
    if (start_record) begin
      record <= rec_data[435:0];
    end
  end

  // RECORD FIELDS
  wire [23:0] rec_x [0:2];     // for pass 1 only
  wire [23:0] rec_y [0:2];
  wire [23:0] vertex_x [0:2];
  wire [23:0] vertex_y [0:2];

  assign rec_x[0] = rec_data[23:0];
  assign rec_y[0] = rec_data[47:24];
  assign rec_x[1] = rec_data[71:48];
  assign rec_y[1] = rec_data[95:72];
  assign rec_x[2] = rec_data[119:96];
  assign rec_y[2] = rec_data[143:120];
  assign vertex_x[0] = record[23:0];
  assign vertex_y[0] = record[47:24];
  assign vertex_x[1] = record[71:48];
  assign vertex_y[1] = record[95:72];
  assign vertex_x[2] = record[119:96];
  assign vertex_y[2] = record[143:120];

  wire        rec_orient = rec_data[144];
  wire        orient = record[144];
  wire        conservative = record[227];
  wire [10:0] first_column = record[160:150];
  wire [10:0] last_column = record[176:166];
  wire [11:0] first_row = record[192:181];

  // START COLUMN
  // Topmost vertex, the lowest index on a tie
  wire        top_is0 = (vertex_y[0] <= vertex_y[1]) & (vertex_y[0] <= vertex_y[2]);
  wire        top_is1 = ~top_is0 & (vertex_y[1] <= vertex_y[2]);
  wire [10:0] top_column = top_is0 ? vertex_x[0][23:13] : (top_is1 ? vertex_x[1][23:13] : vertex_x[2][23:13]);
  wire [10:0] new_column = (top_column < first_column) ? first_column : ((top_column > last_column) ? last_column : top_column);

  // TILES REACHED
  wire [12:0] block_first_column = record[160:148];
  wire [12:0] block_last_column = record[176:164];
  wire [12:0] column_span = block_last_column - block_first_column;
  wire [3:0]  span_columns = (column_span > 13'd2) ? 4'b1111 : ((column_span == 13'd2) ? 4'b0111 : ((column_span == 13'd1) ? 4'b0011 : 4'b0001));
  wire [3:0]  tile_columns = (span_columns << block_first_column[1:0]) | (span_columns >> (3'd4 - {1'b0, block_first_column[1:0]}));
  wire        two_rows = record[208:196] != record[192:180];
  wire [1:0]  tile_rows = two_rows ? 2'b11 : (record[180] ? 2'b10 : 2'b01);
  wire [7:0]  new_tiles = {tile_columns & {4{tile_rows[1]}}, tile_columns & {4{tile_rows[0]}}};

  // STORAGE
  reg  [24:0]  multiplicand [0:5];
  reg  [19:0]  digits [0:5];
  reg          accumulate;
  reg  [50:0]  low_sum [0:2];       // exact modulo 2^51
  reg  [50:0]  low_carry [0:2];
  reg  [38:0]  high_sum [0:2];      // exact modulo 2^39, weight 4096
  reg  [38:0]  high_carry [0:2];
  reg  [33:0]  fold [0:2];
  reg  [74:0]  desc_a;
  reg  [74:0]  desc_b;
  reg  [152:0] desc_f;
  reg  [226:0] desc_fields;         // tag to zmax, as in the record
  reg  [7:0]   desc_tiles;
  reg  [63:0]  staged_box;
  reg  [10:0]  staged_column;
  reg  [74:0]  coef_a;
  reg  [74:0]  coef_b;
  reg  [10:0]  start_column;
  wire [74:0]  new_a;
  wire [74:0]  new_b;
  wire [152:0] total;

  wire load_operands = start_record | (phase == PASS1) | take_record;
  wire load_products = (phase == PASS1) | take_record | (phase == PASS3);

  always @(posedge clk) begin
    if (load_operands) begin
      accumulate <= phase == PASS1;
    end
  end

  // Formed during pass 1 for use in pass 2
  always @(posedge clk) begin
    if (phase == PASS1) begin
      coef_a <= new_a;
      coef_b <= new_b;
      start_column <= new_column;
    end
  end

  // EDGES
  // Multiplier (k, h) takes half h of y. Passes 1 and 2 give s * (x_k * y_j - x_j * y_k) with
  // j = k + 1, the orientation s being applied through the multiplicand's sign. Pass 3 gives
  // A_k (h = 0) or B_k (h = 1) times the start window corner that is highest for the edge.
  genvar k;
  genvar h;
  generate
    for (k = 0; k < 3; k = k + 1) begin : g_edge
      // Coefficients
      wire [23:0] y_from = orient ? vertex_y[(k+1)%3] : vertex_y[k];
      wire [23:0] y_to = orient ? vertex_y[k] : vertex_y[(k+1)%3];
      wire [23:0] x_from = orient ? vertex_x[k] : vertex_x[(k+1)%3];
      wire [23:0] x_to = orient ? vertex_x[(k+1)%3] : vertex_x[k];
      wire [24:0] a = {1'b0, y_from} - {1'b0, y_to};
      wire [24:0] b = {1'b0, x_from} - {1'b0, x_to};

      assign new_a[25*k+24:25*k] = a;
      assign new_b[25*k+24:25*k] = b;

      // Fill rule or conservative term
      wire [24:0] held_a = coef_a[25*k+24:25*k];
      wire [24:0] held_b = coef_b[25*k+24:25*k];
      wire [23:0] abs_a = held_a[24] ? -held_a[23:0] : held_a[23:0];
      wire [23:0] abs_b = held_b[24] ? -held_b[23:0] : held_b[23:0];
      wire        top_left = (~held_a[24] & (|held_a)) | (~(|held_a) & ~held_b[24] & (|held_b));
      wire [33:0] conservative_term = {3'd0, abs_a, 7'd0} + {3'd0, abs_b, 7'd0};

      always @(posedge clk) begin
        if (take_record) begin
          fold[k] <= conservative ? conservative_term : (top_left ? 34'd0 : {34{1'b1}});
        end
      end

      // Start window corner
      wire [12:0] column_corner = {2'd0, start_column} + {12'd0, ~held_a[24] & (|held_a)};
      wire [12:0] row_corner = {1'd0, first_row} + {12'd0, ~held_b[24] & (|held_b)};

      // Operands
      for (h = 0; h < 2; h = h + 1) begin : g_half
        wire [24:0] pass1_x = {1'b0, rec_x[k]};
        wire [24:0] pass2_x = {1'b0, vertex_x[(k+1)%3]};
        wire [24:0] next_multiplicand = (phase == PASS1) ? (orient ? pass2_x : -pass2_x) : ((phase == PASS2) ? ((h == 0) ? held_a : held_b) : (rec_orient ? -pass1_x : pass1_x));
        wire [12:0] next_multiplier = (phase == PASS1) ? {1'b0, vertex_y[k][12*h+11:12*h]} : ((phase == PASS2) ? ((h == 0) ? column_corner : row_corner) : {1'b0, rec_y[(k+1)%3][12*h+11:12*h]});

        always @(posedge clk) begin
          if (load_operands) begin
            multiplicand[2*k+h] <= next_multiplicand;
            digits[2*k+h] <= booth(next_multiplier);
          end
        end
      end

      // Products
      wire [50:0] low_new_sum;
      wire [50:0] low_new_carry;
      wire [38:0] high_new_sum;
      wire [38:0] high_new_carry;

      rast_walker_multiply #(.WIDTH(51)) u_low (
        .multiplicand   (multiplicand[2*k]),
        .digit_one      (digits[2*k][6:0]),
        .digit_two      (digits[2*k][13:7]),
        .digit_negative (digits[2*k][19:14]),
        .addend_sum     (accumulate ? low_sum[k] : 51'd0),
        .addend_carry   (accumulate ? low_carry[k] : 51'd0),
        .sum            (low_new_sum),
        .carry          (low_new_carry)
      );

      rast_walker_multiply #(.WIDTH(39)) u_high (
        .multiplicand   (multiplicand[2*k+1]),
        .digit_one      (digits[2*k+1][6:0]),
        .digit_two      (digits[2*k+1][13:7]),
        .digit_negative (digits[2*k+1][19:14]),
        .addend_sum     (accumulate ? high_sum[k] : 39'd0),
        .addend_carry   (accumulate ? high_carry[k] : 39'd0),
        .sum            (high_new_sum),
        .carry          (high_new_carry)
      );

      always @(posedge clk) begin
        if (load_products) begin
          low_sum[k] <= low_new_sum;
          low_carry[k] <= low_new_carry;
          high_sum[k] <= high_new_sum;
          high_carry[k] <= high_new_carry;
        end
      end

      // Sums
      // In pass 3 this adder gives F. In the finish cycle it gives F + 8192 A (column) + 4096 B (row),
      // and since both products are multiples of 2048 its bits above 10 are the start value.
      wire [50:0] base = in_pass3[k] ? {{17{fold[k][33]}}, fold[k]} : desc_f[51*k+50:51*k];
      wire [50:0] low_row0 = in_pass3[k] ? low_sum[k] : {low_sum[k][37:0], 13'd0};
      wire [50:0] low_row1 = in_pass3[k] ? low_carry[k] : {low_carry[k][37:0], 13'd0};
      wire [50:0] high_row0 = {high_sum[k], 12'd0};
      wire [50:0] high_row1 = {high_carry[k], 12'd0};

      assign total[51*k+50:51*k] = base + low_row0 + low_row1 + high_row0 + high_row1;
    end
  endgenerate

  // DESCRIPTOR
  always @(posedge clk) begin
    if (!rst_n) begin
      descriptor_valid <= 1'b0;
    end else begin
      descriptor_valid <= (phase == PASS3) | (descriptor_valid & ~descriptor_taken);
    end
  end

  always @(posedge clk) begin
    if (take_record) begin
      desc_a <= coef_a;
      desc_b <= coef_b;
      desc_fields <= record[435:209];
      desc_tiles <= new_tiles;
      staged_box <= record[208:145];
      staged_column <= start_column;
    end
  end

  always @(posedge clk) begin
    if (phase == PASS3) begin
      desc_f <= total;
    end
  end

  assign descriptor_tiles = desc_tiles;
  assign descriptor_beat0 = {3'd0, desc_fields[202:179], desc_fields[50:0], desc_f[101:51], desc_b[49:25], desc_a[49:25], desc_f[50:0], desc_b[24:0], desc_a[24:0]};
  assign descriptor_beat1 = {27'd0, desc_fields[226:203], desc_fields[178:51], desc_f[152:102], desc_b[74:50], desc_a[74:50]};

  // NEXT TRIANGLE
  // A copy apart from the descriptor, which may be loaded again before the walk takes this one.
  always @(posedge clk) begin
    if (!rst_n) begin
      next_valid <= 1'b0;
    end else begin
      next_valid <= finish | (next_valid & ~next_taken);
    end
  end

  always @(posedge clk) begin
    if (finish) begin
      next_start <= {total[152:113], total[101:62], total[50:11]};
      next_coef_a <= desc_a;
      next_coef_b <= desc_b;
      next_box <= staged_box;
      next_column <= staged_column;
      next_tiles <= desc_tiles;
    end
  end

  assign busy = (phase != IDLE) | finish_now | descriptor_valid | next_valid;

endmodule
