// Reset synchronizer: asynchronous assertion, release after two clock edges.
module rast_reset_sync #(
  parameter CLOCKED = 0                 // also build the copy that asserts on a clock edge
) (
  input  wire clk,
  input  wire rst_n_in,
  input  wire scan_mode,
  output wire rst_n_out,                // asserts without a clock
  output wire rst_n_clocked             // asserts and releases on clock edges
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

  // CLOCKED COPY
  // Registers that logic outside this reset reads take their synchronous reset from here. The
  // first stage holds any pulse until a clock edge, and the last has no clear, so the copy falls
  // on one edge for every load. Taken from rst_n_out instead, the fall would reach the loads at
  // different times and could leave them apart for a cycle.
  generate
    if (CLOCKED) begin : g_clocked
      reg clocked_stage1_q;
      reg clocked_stage2_q;

      always @(posedge clk or negedge rst_n_in) begin
        if (!rst_n_in) begin
          clocked_stage1_q <= 1'b0;
        end else begin
          clocked_stage1_q <= 1'b1;
        end
      end

      always @(posedge clk) begin
        clocked_stage2_q <= clocked_stage1_q;
      end

      AO22x1_ASAP7_75t_R u_clocked_bypass (
        .A1 (rst_n_in),
        .A2 (scan_mode),
        .B1 (clocked_stage2_q),
        .B2 (scan_mode_n),
        .Y  (rst_n_clocked)
      );
    end else begin : g_unclocked
      assign rst_n_clocked = 1'b1;     // not built
    end
  endgenerate

endmodule
