// Output queue of the tile: three block entries sent one sample plane a beat.
module rast_tile_output #(
  parameter LANES = 64
) (
  input  wire             clk,
  input  wire             rst_n,

  input  wire             header_write,
  input  wire [1:0]       header_entry,
  input  wire [91:0]      header_data,
  input  wire             coverage_write,
  input  wire [1:0]       coverage_entry,
  input  wire [1:0]       coverage_quarter,
  input  wire             coverage_half,
  input  wire             coverage_first,
  input  wire             coverage_last,
  input  wire [LANES-1:0] coverage_bits,
  output wire [2:0]       entry_free,

  output wire             out_valid,
  input  wire             out_ready,
  output wire [159:0]     out_data,

  output wire             busy
);

  localparam SLOTS = LANES / 16;

  genvar e;
  genvar s;
  genvar q;
  genvar u;
  genvar v;

  reg [1:0]   read_entry_q;
  reg [1:0]   read_sample_q;
  reg         out_valid_q;
  reg [155:0] out_data_q;

  wire [91:0]  header [0:2];         // msaa, depth max, depth min, tag, by, bx
  wire [255:0] planes [0:2];         // sample s in bits 64*s+63:64*s
  wire [2:0]   taken;                // entry given to a block
  wire [2:0]   full;                 // all passes written
  wire [2:0]   covered_entry;        // some sample of the mode is covered
  wire         finish;

  // ENTRIES
  // Three entries let the lanes fill one block while the reader drains the one before at 4x.
  // The first pass of a block clears the rest of its entry, so rejected quarters read as empty.
  generate
    for (e = 0; e < 3; e = e + 1) begin : g_entry
      reg [91:0] header_q;
      reg        taken_q;
      reg        full_q;

      wire header_hit = header_write && (header_entry == e);
      wire coverage_hit = coverage_write && (coverage_entry == e);
      wire release_entry = finish && (read_entry_q == e);

      always @(posedge clk) begin
        if (header_hit) begin
          header_q <= header_data;
        end
      end

      always @(posedge clk) begin
        if (!rst_n) begin
          taken_q <= 1'b0;
          full_q <= 1'b0;
        end else begin
          if (header_hit) begin
            taken_q <= 1'b1;
          end else if (release_entry) begin
            taken_q <= 1'b0;
          end
          if (coverage_hit && coverage_last) begin
            full_q <= 1'b1;
          end else if (release_entry) begin
            full_q <= 1'b0;
          end
        end
      end

      assign header[e] = header_q;
      assign taken[e] = taken_q;
      assign full[e] = full_q;
      assign covered_entry[e] = (|planes[e][63:0]) | (|header_q[91:90] & |planes[e][127:64])
                                | (header_q[91] & |planes[e][255:128]);

      for (s = 0; s < 4; s = s + 1) begin : g_sample
        wire [15:0] group [0:3];

        for (q = 0; q < 4; q = q + 1) begin : g_quarter
          localparam integer SLOT = (SLOTS == 4) ? s : s % 2;

          reg [15:0] group_q;
          wire in_pass = (SLOTS == 4) || ((s / 2 == 1) ? coverage_half : ~coverage_half);
          wire target = in_pass && (coverage_quarter == q);

          always @(posedge clk) begin
            if (coverage_hit && (coverage_first || target)) begin
              group_q <= target ? coverage_bits[16*SLOT +: 16] : 16'd0;
            end
          end

          assign group[q] = group_q;
        end

        // Pixel (u, v) of the block sits at bit 8*v + u of the plane
        for (v = 0; v < 8; v = v + 1) begin : g_row
          for (u = 0; u < 8; u = u + 1) begin : g_column
            assign planes[e][64*s+8*v+u] = group[2*(v/4)+u/4][4*(v%4)+u%4];
          end
        end
      end
    end
  endgenerate

  // READER
  wire [91:0]  head = read_entry_q[1] ? header[2] : read_entry_q[0] ? header[1] : header[0];
  wire [255:0] head_planes = read_entry_q[1] ? planes[2] : read_entry_q[0] ? planes[1] : planes[0];
  wire         head_full = read_entry_q[1] ? full[2] : read_entry_q[0] ? full[1] : full[0];
  wire [1:0]   head_msaa = head[91:90];
  wire [1:0]   last_sample = head_msaa[1] ? 2'd3 : {1'b0, head_msaa[0]};
  wire         covered = read_entry_q[1] ? covered_entry[2] : read_entry_q[0] ? covered_entry[1] : covered_entry[0];
  wire         beat_ready = head_full & covered;
  wire         load_out = ~out_valid_q | out_ready;
  wire         send = beat_ready & load_out;
  wire [63:0]  beat_plane = head_planes[64*read_sample_q +: 64];

  assign finish = head_full & (~covered | (send & (read_sample_q == last_sample)));

  always @(posedge clk) begin
    if (!rst_n) begin
      read_entry_q <= 2'd0;
      read_sample_q <= 2'd0;
      out_valid_q <= 1'b0;
    end else begin
      if (finish) begin
        read_entry_q <= (read_entry_q == 2'd2) ? 2'd0 : read_entry_q + 2'd1;
        read_sample_q <= 2'd0;
      end else if (send) begin
        read_sample_q <= read_sample_q + 2'd1;
      end
      if (load_out) begin
        out_valid_q <= beat_ready;
      end
    end
  end

  // OUTPUT REGISTER
  // The ready input acts on this register directly, because a ready seen a cycle late
  // cannot give both one beat a cycle and a beat held until it is taken.
  always @(posedge clk) begin
    if (send) begin
      out_data_q <= {head[89:26], read_sample_q, head[25:0], beat_plane};
    end
  end

  assign out_valid = out_valid_q;
  assign out_data = {4'd0, out_data_q};
  assign entry_free = ~taken;
  assign busy = |taken | out_valid_q;

endmodule
