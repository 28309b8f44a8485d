// Primitive buffer of 64 setup records in two SRAMs.
module rast_prim_buffer (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         in_valid,
  output wire         in_ready,
  input  wire [511:0] in_record,
  output wire         out_valid,
  input  wire         out_ready,
  output wire [511:0] out_record,
  output wire         busy,
  output wire         ram_enable,
  output wire         ram_write,
  output wire [5:0]   ram_address,
  output wire [511:0] ram_write_data,  // low half to the first SRAM
  input  wire [511:0] ram_read_data
);

  reg  [5:0] write_pointer_q;
  reg  [5:0] read_pointer_q;
  reg  [6:0] stored_q;      // records in the SRAMs
  reg        fetch_q;       // read in flight, data lands this cycle
  reg        head_valid_q;  // ram_read_data holds the head record

  wire write;
  wire read;

  // SRAM PORT
  // Every record is written and read back, even into an empty buffer. Writes
  // win the port because setup delivers at most one record in four cycles.
  assign in_ready       = ~stored_q[6];
  assign write          = in_valid & in_ready;
  assign read           = (stored_q != 7'd0) & ~fetch_q & ~head_valid_q & ~write;
  assign ram_enable     = write | read;
  assign ram_write      = write;
  assign ram_address    = write ? write_pointer_q : read_pointer_q;
  assign ram_write_data = in_record;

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
        stored_q        <= stored_q + 7'd1;
      end else if (read) begin
        read_pointer_q <= read_pointer_q + 6'd1;
        stored_q       <= stored_q - 7'd1;
      end
      if (fetch_q) begin
        head_valid_q <= 1'b1;
      end else if (out_ready) begin
        head_valid_q <= 1'b0;
      end
    end
  end

  // HEAD
  assign out_valid  = head_valid_q;
  assign out_record = ram_read_data;
  assign busy       = head_valid_q | fetch_q | (stored_q != 7'd0);

endmodule
