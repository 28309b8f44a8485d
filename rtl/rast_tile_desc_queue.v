// Descriptor queue of eight triangles, read when the first block of each triangle is taken.
module rast_tile_desc_queue (
  input  wire         clk,
  input  wire         rst_n,

  input  wire         write_valid,
  input  wire         write_beat,
  input  wire [272:0] write_word,      // beat without the low four bits of the first F
  input  wire         release_entry,
  output wire         empty,

  input  wire [7:0]   read_select,     // one-hot entry
  input  wire [7:0]   factor_select,   // the same entry, for A, B, Gx and Gy
  output wire         read_complete,   // both beats of the entry are in
  output wire [74:0]  read_a,          // edges 0 to 2, 25 bits each
  output wire [74:0]  read_b,
  output wire [140:0] read_f,          // F >>> 4, 47 bits each
  output wire [15:0]  read_tag,
  output wire [1:0]   read_msaa,
  output wire         read_conservative,
  output wire [31:0]  read_sample_pos,
  output wire [23:0]  read_zmin,
  output wire [46:0]  read_zo,
  output wire [36:0]  read_gx,
  output wire [36:0]  read_gy,
  output wire [5:0]   read_error,
  output wire         read_steep,
  output wire [23:0]  read_zmax
);

  // Edge 0 and 1, tag, mode, sample positions and zmin
  reg [268:0] beat0_q [0:7];
  // Edge 2, depth plane, error exponent, steep and zmax
  reg [248:0] beat1_q [0:7];

  reg [2:0] write_index_q;
  reg [7:0] complete_q;              // entries with both beats in and not yet released
  reg [2:0] release_index_q;

  // STORAGE
  always @(posedge clk) begin
    if (write_valid && !write_beat) begin
      beat0_q[write_index_q] <= {write_word[272:198], write_word[197:151], write_word[146:0]};
    end
  end

  always @(posedge clk) begin
    if (write_valid && write_beat) begin
      beat1_q[write_index_q] <= write_word[248:0];
    end
  end

  // OCCUPANCY
  wire complete = write_valid & write_beat;

  always @(posedge clk) begin
    if (!rst_n) begin
      write_index_q <= 3'd0;
      release_index_q <= 3'd0;
      complete_q <= 8'd0;
    end else begin
      if (complete) begin
        write_index_q <= write_index_q + 3'd1;
        complete_q[write_index_q] <= 1'b1;
      end
      if (release_entry) begin
        release_index_q <= release_index_q + 3'd1;
        complete_q[release_index_q] <= 1'b0;
      end
    end
  end

  assign empty = ~|complete_q;
  assign read_complete = |(complete_q & read_select);

  // READ PORT
  reg [268:0] head0;
  reg [248:0] head1;
  reg [268:0] factor0;
  reg [248:0] factor1;
  integer     i;

  always @(*) begin
    head0 = {269{1'b0}};
    head1 = {249{1'b0}};
    factor0 = {269{1'b0}};
    factor1 = {249{1'b0}};
    for (i = 0; i < 8; i = i + 1) begin
      head0 = head0 | ({269{read_select[i]}} & beat0_q[i]);
      head1 = head1 | ({249{read_select[i]}} & beat1_q[i]);
      factor0 = factor0 | ({269{factor_select[i]}} & beat0_q[i]);
      factor1 = factor1 | ({249{factor_select[i]}} & beat1_q[i]);
    end
  end

  assign read_a = {factor1[24:0], factor0[121:97], factor0[24:0]};
  assign read_b = {factor1[49:25], factor0[146:122], factor0[49:25]};
  assign read_f = {head1[96:50], head0[193:147], head0[96:50]};
  assign read_tag = head0[209:194];
  assign read_msaa = head0[211:210];
  assign read_conservative = head0[212];
  assign read_sample_pos = head0[244:213];
  assign read_zmin = head0[268:245];
  assign read_zo = head1[143:97];
  assign read_gx = factor1[180:144];
  assign read_gy = factor1[217:181];
  assign read_error = head1[223:218];
  assign read_steep = head1[224];
  assign read_zmax = head1[248:225];

endmodule
