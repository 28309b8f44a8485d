// Reset synchronizer: asynchronous assertion, release after two clock edges.
module rast_reset_sync (
  input  wire clk,
  input  wire rst_n_in,
  input  wire scan_mode,
  output wire rst_n_out
);

  reg  stage1_q;
  reg  stage2_q;
  wire scan_mode_n;

  always @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      stage1_q <= 1'b0;
      stage2_q <= 1'b0;
    end else begin
      stage1_q <= 1'b1;
      stage2_q <= stage1_q;
    end
  end

  // Scan mode drives the reset from its port so that the tester controls it. The bypass is
  // built from fixed cells, because synthesis otherwise merges it into the logic behind the
  // synchronizer, and the crossing search then sees the reset reach that logic unsynchronized.
  INVx1_ASAP7_75t_R u_select_inv (
    .A (scan_mode),
    .Y (scan_mode_n)
  );

  AO22x1_ASAP7_75t_R u_bypass (
    .A1 (rst_n_in),
    .A2 (scan_mode),
    .B1 (stage2_q),
    .B2 (scan_mode_n),
    .Y  (rst_n_out)
  );

endmodule
