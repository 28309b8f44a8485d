// Vertex queue of 64 triangles in one SRAM, with a bypass into setup.
module rast_vertex_queue (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         in_valid,
  input  wire [255:0] in_triangle,
  input  wire         in_epoch,
  output wire         full,
  output wire         out_valid,
  input  wire         out_ready,
  output wire [255:0] out_triangle,
  output wire         out_epoch,
  output wire         busy,
  output wire         ram_enable,
  output wire         ram_write,
  output wire [5:0]   ram_address,
  output wire [255:0] ram_write_data,
  input  wire [255:0] ram_read_data
);

  reg  [5:0]  write_pointer_q;
  reg  [5:0]  read_pointer_q;
  reg  [6:0]  stored_q;        // entries in the SRAM
  reg         fetch_q;         // read in flight, data lands this cycle
  reg         head_valid_q;    // ram_read_data holds the head entry
  reg         head_epoch_q;
  reg  [63:0] epoch_q;

  wire empty;
  wire write;
  wire read;
  wire head_taken;

  // HEAD AND BYPASS
  // The SRAM wrapper holds its read data until the next read, and the input
  // register holds its triangle until tri_ready rises again, so neither
  // the head nor the bypass needs a register of its own.
  assign empty        = (stored_q == 7'd0) & ~fetch_q & ~head_valid_q;
  assign out_valid    = head_valid_q | (in_valid & empty);
  assign out_triangle = head_valid_q ? ram_read_data : in_triangle;
  assign out_epoch    = head_valid_q ? head_epoch_q : in_epoch;
  assign head_taken   = head_valid_q & out_ready;

  // SRAM PORT
  // Writes win the single port. A read delayed by a write still lands
  // before setup can take the next triangle.
  assign write          = in_valid & ~(empty & out_ready);
  assign read           = (stored_q != 7'd0) & ~fetch_q & ~head_valid_q & ~in_valid;
  assign ram_enable     = write | read;
  assign ram_write      = write;
  assign ram_address    = write ? write_pointer_q : read_pointer_q;
  assign ram_write_data = in_triangle;

  // POINTERS AND STATE
  always @(posedge clk) begin
    if (!rst_n) begin
      write_pointer_q <= 6'd0;
      read_pointer_q  <= 6'd0;
      stored_q        <= 7'd0;
      fetch_q         <= 1'b0;
      head_valid_q    <= 1'b0;
    end else begin
      fetch_q <= read;
      if (write) begin
        write_pointer_q <= write_pointer_q + 6'd1;
      end
      if (read) begin
        read_pointer_q <= read_pointer_q + 6'd1;
      end
      if (write) begin
        stored_q <= stored_q + 7'd1;
      end else if (read) begin
        stored_q <= stored_q - 7'd1;
      end
      if (fetch_q) begin
        head_valid_q <= 1'b1;
      end else if (head_taken) begin
        head_valid_q <= 1'b0;
      end
    end
  end

  // EPOCH BITS
  // A bypassed triangle also writes its bit, into the slot the next write
  // will take, which keeps setup's ready off these enables.
  always @(posedge clk) begin
    if (in_valid) begin
      epoch_q[write_pointer_q] <= in_epoch;
    end
  end

  always @(posedge clk) begin
    if (read) begin
      head_epoch_q <= epoch_q[read_pointer_q];
    end
  end

  assign full = stored_q[6];
  assign busy = head_valid_q | fetch_q | (stored_q != 7'd0);

endmodule
