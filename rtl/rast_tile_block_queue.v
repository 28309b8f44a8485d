// Block command queue of sixteen entries with a bypass when it is empty.
module rast_tile_block_queue (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        write_valid,
  input  wire [38:0] write_command,
  output wire        read_valid,
  input  wire        read_ready,
  output wire [38:0] read_command,
  output wire        empty
);

  reg [38:0] entry_q [0:15];
  reg [3:0]  write_pointer_q;
  reg [3:0]  read_pointer_q;
  reg [4:0]  count_q;
  reg        stored_q;               // count_q is not zero

  // BYPASS
  // The bypass select is a register of its own, because decoding it from the count left the
  // Booth digits of the popped command too little time.
  wire stored = stored_q;
  wire pop = stored & read_ready;
  wire push = write_valid & (stored | ~read_ready);

  assign read_valid = stored | write_valid;
  assign read_command = stored ? entry_q[read_pointer_q] : write_command;
  assign empty = ~stored;

  // STORAGE
  always @(posedge clk) begin
    if (push) begin
      entry_q[write_pointer_q] <= write_command;
    end
  end

  // POINTERS
  always @(posedge clk) begin
    if (!rst_n) begin
      write_pointer_q <= 4'd0;
      read_pointer_q <= 4'd0;
      count_q <= 5'd0;
      stored_q <= 1'b0;
    end else begin
      if (push) begin
        write_pointer_q <= write_pointer_q + 4'd1;
      end
      if (pop) begin
        read_pointer_q <= read_pointer_q + 4'd1;
      end
      if (push != pop) begin
        count_q <= push ? count_q + 5'd1 : count_q - 5'd1;
        stored_q <= push | (count_q != 5'd1);
      end
    end
  end

endmodule
