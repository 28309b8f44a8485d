// Band repeater: one register stage for the two tiles of a column, both ways.
module rast_band_repeater (
  input  wire         clk,
  input  wire         rst_n,

  input  wire         in_cmd_valid_north,
  input  wire         in_cmd_valid_south,
  input  wire [38:0]  in_cmd_data_north,
  input  wire [38:0]  in_cmd_data_south,
  input  wire         in_desc_valid_north,
  input  wire         in_desc_valid_south,
  input  wire         in_desc_beat,
  input  wire [279:0] in_desc_data,
  output reg          out_cmd_valid_north,
  output reg          out_cmd_valid_south,
  output reg  [38:0]  out_cmd_data_north,
  output reg  [38:0]  out_cmd_data_south,
  output reg          out_desc_valid_north,
  output reg          out_desc_valid_south,
  output reg          out_desc_beat,
  output reg  [279:0] out_desc_data,

  input  wire         in_cmd_credit_north,
  input  wire         in_cmd_credit_south,
  input  wire         in_desc_credit_north,
  input  wire         in_desc_credit_south,
  output reg          out_cmd_credit_north,
  output reg          out_cmd_credit_south,
  output reg          out_desc_credit_north,
  output reg          out_desc_credit_south
);

  // VALIDS AND CREDITS
  always @(posedge clk) begin
    if (!rst_n) begin
      out_cmd_valid_north <= 1'b0;
      out_cmd_valid_south <= 1'b0;
      out_desc_valid_north <= 1'b0;
      out_desc_valid_south <= 1'b0;
      out_cmd_credit_north <= 1'b0;
      out_cmd_credit_south <= 1'b0;
      out_desc_credit_north <= 1'b0;
      out_desc_credit_south <= 1'b0;
    end else begin
      out_cmd_valid_north <= in_cmd_valid_north;
      out_cmd_valid_south <= in_cmd_valid_south;
      out_desc_valid_north <= in_desc_valid_north;
      out_desc_valid_south <= in_desc_valid_south;
      out_cmd_credit_north <= in_cmd_credit_north;
      out_cmd_credit_south <= in_cmd_credit_south;
      out_desc_credit_north <= in_desc_credit_north;
      out_desc_credit_south <= in_desc_credit_south;
    end
  end

  // DATA
  always @(posedge clk) begin
    if (in_cmd_valid_north) begin
      out_cmd_data_north <= in_cmd_data_north;
    end
  end

  always @(posedge clk) begin
    if (in_cmd_valid_south) begin
      out_cmd_data_south <= in_cmd_data_south;
    end
  end

  // The descriptor is shared by the column, so either tile's valid loads it.
  always @(posedge clk) begin
    if (in_desc_valid_north | in_desc_valid_south) begin
      out_desc_beat <= in_desc_beat;
      out_desc_data <= in_desc_data;
    end
  end

endmodule
