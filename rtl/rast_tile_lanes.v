// Coverage lanes of the tile: one 4x4 quarter a cycle at LANES/16 sample slots.
module rast_tile_lanes #(
  parameter LANES = 64
) (
  input  wire                  clk,
  input  wire                  rst_n,

  input  wire                  block_valid,
  output wire                  block_ready,
  input  wire [3:0]            block_quarters,
  input  wire [98:0]           block_origin,
  input  wire [7:0]            block_columns,
  input  wire [7:0]            block_rows,
  input  wire [12:0]           block_x,
  input  wire [12:0]           block_y,
  input  wire [41:0]           block_depth_low,
  input  wire [41:0]           block_depth_high,
  input  wire [74:0]           triangle_a,
  input  wire [74:0]           triangle_b,
  input  wire [359:0]          triangle_terms,
  input  wire [77:0]           triangle_diagonal,
  input  wire [80:0]           triangle_triple_a,
  input  wire [80:0]           triangle_triple_b,
  input  wire [15:0]           triangle_tag,
  input  wire [1:0]            triangle_msaa,
  input  wire [23:0]           triangle_zmin,
  input  wire [23:0]           triangle_zmax,
  input  wire                  triangle_steep,
  input  wire                  triangle_done,
  output wire                  triangle_wanted,

  input  wire [2:0]            entry_free,
  output wire                  header_write,
  output wire [1:0]            header_entry,
  output wire [91:0]           header_data,
  output wire                  coverage_write,
  output wire [1:0]            coverage_entry,
  output wire [1:0]            coverage_quarter,
  output wire                  coverage_half,
  output wire                  coverage_first,
  output wire                  coverage_last,
  output wire [LANES-1:0]      coverage_bits,

  output wire                  busy
);

  localparam SLOTS = LANES / 16;

  genvar k;
  genvar t;
  genvar p;

  // HELD BLOCK
  reg         hold_valid_q;
  reg [3:0]   hold_quarters_q;     // quarters still to issue
  reg [3:0]   hold_select_q;       // lowest of them, one-hot
  reg         hold_half_q;
  reg [8:0]   step_select_q;       // hold_select_q[3:1], one copy per edge
  reg [2:0]   term_half_q;         // hold_half_q, one copy per edge
  reg         hold_first_q;
  reg [1:0]   hold_entry_q;
  reg [98:0]  hold_origin_q;
  reg [7:0]   hold_columns_q;
  reg [7:0]   hold_rows_q;
  reg [12:0]  hold_x_q;
  reg [12:0]  hold_y_q;
  reg [41:0]  hold_low_q;
  reg [41:0]  hold_high_q;

  // HELD TRIANGLE
  reg         triangle_stale_q;    // a triangle end has passed since the last load
  reg         triangle_fresh_q;    // pixel terms not yet loaded for this triangle
  reg [74:0]  triangle_a_q;
  reg [74:0]  triangle_b_q;
  reg [359:0] triangle_terms_q;
  reg [77:0]  triangle_diagonal_q;
  reg [80:0]  triangle_triple_a_q;
  reg [80:0]  triangle_triple_b_q;
  reg [15:0]  triangle_tag_q;
  reg [1:0]   triangle_msaa_q;
  reg [23:0]  triangle_zmin_q;
  reg [23:0]  triangle_zmax_q;
  reg         triangle_steep_q;
  reg [1:0]   fill_entry_q;

  // ISSUE CONTROL
  function [3:0] lowest;
    input [3:0] quarters;
    begin
      lowest = quarters & ~{quarters[2:0] | {quarters[1:0], 1'b0} | {quarters[0], 2'b00}, 1'b0};
    end
  endfunction

  wire [1:0] quarter = {hold_select_q[2] | hold_select_q[3], hold_select_q[1] | hold_select_q[3]};
  wire two_halves = (LANES == 32) && triangle_msaa_q[1];
  wire single_quarter = ((hold_quarters_q & (hold_quarters_q - 4'd1)) == 4'd0);
  wire final_pass = single_quarter & (~two_halves | hold_half_q);
  wire fill_free = fill_entry_q[1] ? entry_free[2] : fill_entry_q[0] ? entry_free[1] : entry_free[0];
  wire issue = hold_valid_q & (~hold_first_q | fill_free);
  wire next_quarter = ~two_halves | hold_half_q;
  wire [3:0] remaining = hold_quarters_q & ~hold_select_q;
  wire [3:0] load_select = lowest(block_quarters);
  wire [3:0] next_select = lowest(remaining);
  wire load = block_valid & block_ready;
  wire load_triangle = load & triangle_stale_q;

  assign block_ready = ~hold_valid_q | (issue & final_pass);
  assign triangle_wanted = triangle_stale_q;

  always @(posedge clk) begin
    if (!rst_n) begin
      hold_valid_q <= 1'b0;
      hold_first_q <= 1'b0;
      hold_half_q <= 1'b0;
      hold_quarters_q <= 4'd0;
      hold_select_q <= 4'd0;
      step_select_q <= 9'd0;
      term_half_q <= 3'd0;
      triangle_stale_q <= 1'b1;
      triangle_fresh_q <= 1'b0;
      fill_entry_q <= 2'd0;
    end else begin
      if (load) begin
        hold_valid_q <= |block_quarters;
        hold_first_q <= 1'b1;
        hold_half_q <= 1'b0;
        hold_quarters_q <= block_quarters;
        hold_select_q <= load_select;
        step_select_q <= {3{load_select[3:1]}};
        term_half_q <= 3'd0;
      end else if (issue) begin
        hold_valid_q <= ~final_pass;
        hold_first_q <= 1'b0;
        hold_half_q <= ~next_quarter;
        term_half_q <= {3{~next_quarter}};
        if (next_quarter) begin
          hold_quarters_q <= remaining;
          hold_select_q <= next_select;
          step_select_q <= {3{next_select[3:1]}};
        end
      end
      if (triangle_done) begin
        triangle_stale_q <= 1'b1;
      end else if (load) begin
        triangle_stale_q <= 1'b0;
      end
      if (load_triangle) begin
        triangle_fresh_q <= 1'b1;
      end else if (issue) begin
        triangle_fresh_q <= 1'b0;
      end
      if (issue && hold_first_q) begin
        fill_entry_q <= (fill_entry_q == 2'd2) ? 2'd0 : fill_entry_q + 2'd1;
      end
    end
  end

  always @(posedge clk) begin
    if (issue && hold_first_q) begin
      hold_entry_q <= fill_entry_q;
    end
  end

  always @(posedge clk) begin
    if (load) begin
      hold_origin_q <= block_origin;
      hold_columns_q <= block_columns;
      hold_rows_q <= block_rows;
      hold_x_q <= block_x;
      hold_y_q <= block_y;
      hold_low_q <= block_depth_low;
      hold_high_q <= block_depth_high;
    end
  end

  always @(posedge clk) begin
    if (load_triangle) begin
      triangle_a_q <= triangle_a;
      triangle_b_q <= triangle_b;
      triangle_terms_q <= triangle_terms;
      triangle_diagonal_q <= triangle_diagonal;
      triangle_triple_a_q <= triangle_triple_a;
      triangle_triple_b_q <= triangle_triple_b;
      triangle_tag_q <= triangle_tag;
      triangle_msaa_q <= triangle_msaa;
      triangle_zmin_q <= triangle_zmin;
      triangle_zmax_q <= triangle_zmax;
      triangle_steep_q <= triangle_steep;
    end
  end

  // DEPTH RANGE
  // The widened plane range, clamped to the vertex depths
  wire signed [41:0] unit_low = hold_low_q;
  wire signed [41:0] unit_high = hold_high_q;
  wire signed [41:0] clamp_min = {18'd0, triangle_zmin_q};
  wire signed [41:0] clamp_max = {18'd0, triangle_zmax_q};
  wire [23:0] depth_min = (triangle_steep_q || unit_low < clamp_min) ? triangle_zmin_q :
                          (unit_low > clamp_max) ? triangle_zmax_q : unit_low[23:0];
  wire [23:0] depth_max = triangle_steep_q ? triangle_zmax_q :
                          (unit_high < clamp_min) ? triangle_zmin_q :
                          (unit_high > clamp_max) ? triangle_zmax_q : unit_high[23:0];

  // HEADER OF THE OUTPUT ENTRY
  assign header_write = issue & hold_first_q;
  assign header_entry = fill_entry_q;
  assign header_data = {triangle_msaa_q, depth_max, depth_min, triangle_tag_q, hold_y_q, hold_x_q};

  // SAMPLE BASES
  // Each base is the edge at pixel (0, 0) of the quarter and one sample, in units of 256
  // and floored, which keeps the sign of base + A*i + B*j since A*i + B*j is whole.
  // Every edge reads its own copy of the quarter and half, because one register driving the
  // selects of all three edges made these adders start late.
  reg                   base_valid_q;
  reg [30*3*SLOTS-1:0]  base_q;
  reg [3:0]             base_columns_q;
  reg [3:0]             base_rows_q;
  reg [1:0]             base_quarter_q;
  reg                   base_half_q;
  reg                   base_first_q;
  reg                   base_last_q;
  reg [1:0]             base_entry_q;

  wire [30*3*SLOTS-1:0] base_next;

  generate
    for (k = 0; k < 3; k = k + 1) begin : g_base_edge
      wire signed [32:0] origin = hold_origin_q[33*k +: 33];
      wire signed [24:0] edge_a = triangle_a_q[25*k +: 25];
      wire signed [24:0] edge_b = triangle_b_q[25*k +: 25];
      wire signed [25:0] edge_diagonal = triangle_diagonal_q[26*k +: 26];
      wire signed [25:0] wide_a = edge_a;
      wire signed [25:0] wide_b = edge_b;
      wire [2:0] select = step_select_q[3*k +: 3];
      wire signed [25:0] step = ({26{select[0]}} & wide_a) | ({26{select[1]}} & wide_b)
                                | ({26{select[2]}} & edge_diagonal);
      wire signed [33:0] step_row = step <<< 6;

      for (t = 0; t < SLOTS; t = t + 1) begin : g_slot
        wire signed [29:0] term;
        wire signed [33:0] value;

        if (SLOTS == 4) begin : g_fixed
          assign term = triangle_terms_q[30*(4*k+t) +: 30];
        end else begin : g_paired
          assign term = term_half_q[k] ? triangle_terms_q[30*(4*k+t+2) +: 30] : triangle_terms_q[30*(4*k+t) +: 30];
        end

        assign value = origin + step_row + term;
        assign base_next[30*(SLOTS*k+t) +: 30] = value[33:4];
      end
    end
  endgenerate

  always @(posedge clk) begin
    if (!rst_n) begin
      base_valid_q <= 1'b0;
    end else begin
      base_valid_q <= issue;
    end
  end

  always @(posedge clk) begin
    if (issue) begin
      base_q <= base_next;
      base_columns_q <= quarter[0] ? hold_columns_q[7:4] : hold_columns_q[3:0];
      base_rows_q <= quarter[1] ? hold_rows_q[7:4] : hold_rows_q[3:0];
      base_quarter_q <= quarter;
      base_half_q <= hold_half_q;
      base_first_q <= hold_first_q;
      base_last_q <= final_pass;
      base_entry_q <= hold_first_q ? fill_entry_q : hold_entry_q;
    end
  end

  // PIXEL TERMS
  // A*i + B*j for pixel (i, j) of a quarter, loaded with the first pass of each triangle as
  // the sum of a multiple of A and a multiple of B. Terms with i and j both even are twice
  // a stored term and take no register.
  wire [28*16*3-1:0] pixel_term;

  generate
    for (k = 0; k < 3; k = k + 1) begin : g_term_edge
      wire signed [24:0] edge_a = triangle_a_q[25*k +: 25];
      wire signed [24:0] edge_b = triangle_b_q[25*k +: 25];
      wire signed [26:0] edge_a3 = triangle_triple_a_q[27*k +: 27];
      wire signed [26:0] edge_b3 = triangle_triple_b_q[27*k +: 27];
      wire signed [25:0] edge_diagonal = triangle_diagonal_q[26*k +: 26];
      wire signed [27:0] step_a [0:3];
      wire signed [27:0] step_b [0:3];

      assign step_a[0] = 28'sd0;
      assign step_a[1] = edge_a;
      assign step_a[2] = edge_a <<< 1;
      assign step_a[3] = edge_a3;
      assign step_b[0] = 28'sd0;
      assign step_b[1] = edge_b;
      assign step_b[2] = edge_b <<< 1;
      assign step_b[3] = edge_b3;

      for (p = 0; p < 16; p = p + 1) begin : g_pixel
        localparam integer I = p % 4;
        localparam integer J = p / 4;
        localparam integer SPAN = I + J;
        localparam integer WIDTH = (SPAN == 1) ? 25 : (SPAN == 2) ? 26 : (SPAN <= 4) ? 27 : 28;

        if (p == 0) begin : g_zero
          assign pixel_term[28*(16*k+p) +: 28] = 28'd0;
        end else if (I % 2 == 0 && J % 2 == 0) begin : g_double
          assign pixel_term[28*(16*k+p) +: 28] = {pixel_term[28*(16*k+I/2+4*(J/2)) +: 27], 1'b0};
        end else begin : g_stored
          reg signed [WIDTH-1:0] term_q;
          wire signed [27:0] term = term_q;
          wire signed [27:0] term_next;

          if (I == 1 && J == 1) begin : g_diagonal
            assign term_next = edge_diagonal;
          end else begin : g_sum
            assign term_next = step_a[I] + step_b[J];
          end

          always @(posedge clk) begin
            if (issue && triangle_fresh_q) begin
              term_q <= term_next[WIDTH-1:0];
            end
          end

          assign pixel_term[28*(16*k+p) +: 28] = term;
        end
      end
    end
  endgenerate

  // COMPARE
  // A base saturated to 28 bits keeps the sign of base + A*i + B*j, whose pixel term is
  // below 2^27 in magnitude.
  wire [28*3*SLOTS-1:0] base_saturated;

  generate
    for (k = 0; k < 3 * SLOTS; k = k + 1) begin : g_saturate
      wire [29:0] base = base_q[30*k +: 30];
      wire overflow = (base[29:27] != {3{base[27]}});

      assign base_saturated[28*k +: 28] = overflow ? {base[29], {27{~base[29]}}} : base[27:0];
    end

    for (t = 0; t < SLOTS; t = t + 1) begin : g_compare_slot
      for (p = 0; p < 16; p = p + 1) begin : g_compare_pixel
        wire [2:0] edge_in;

        for (k = 0; k < 3; k = k + 1) begin : g_compare_edge
          wire signed [27:0] base = base_saturated[28*(SLOTS*k+t) +: 28];
          wire signed [27:0] term = pixel_term[28*(16*k+p) +: 28];
          wire signed [28:0] sum = base + term;

          assign edge_in[k] = ~sum[28];
        end

        assign coverage_bits[16*t+p] = &edge_in & base_columns_q[p % 4] & base_rows_q[p / 4];
      end
    end
  endgenerate

  assign coverage_write = base_valid_q;
  assign coverage_entry = base_entry_q;
  assign coverage_quarter = base_quarter_q;
  assign coverage_half = base_half_q;
  assign coverage_first = base_first_q;
  assign coverage_last = base_last_q;

  assign busy = hold_valid_q | base_valid_q;

endmodule
