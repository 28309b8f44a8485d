// Triangle input register with acceptance pacing.
module rast_input (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         tri_valid,
  output reg          tri_ready,
  input  wire [255:0] tri_data,
  input  wire         queue_full,
  input  wire         hold,
  input  wire         epoch,
  output reg          out_valid,
  output reg  [255:0] out_triangle,
  output reg          out_epoch,
  output wire         busy
);

  reg  [1:0] gap_q;
  wire       accept;

  assign accept = tri_valid & tri_ready;

  // PIN REGISTER
  // Loads on tri_ready alone to keep the late tri_valid off the enable. The
  // register still holds every accepted triangle, because tri_ready falls
  // in the cycle after an accept.
  always @(posedge clk) begin
    if (tri_ready) begin
      out_triangle <= tri_data;
      out_epoch    <= epoch;
    end
  end

  // PACING
  // The queue count is exact here because the previous triangle was
  // written at least two cycles before tri_ready can rise again.
  always @(posedge clk) begin
    if (!rst_n) begin
      tri_ready <= 1'b0;
      gap_q     <= 2'd0;
      out_valid <= 1'b0;
    end else begin
      tri_ready <= ~accept & (gap_q == 2'd0) & ~queue_full & ~hold;
      out_valid <= accept;
      if (accept) begin
        gap_q <= 2'd2;
      end else if (gap_q != 2'd0) begin
        gap_q <= gap_q - 2'd1;
      end
    end
  end

  assign busy = out_valid;

endmodule
