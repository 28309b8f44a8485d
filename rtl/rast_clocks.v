// Clock roots, register clock divider and reset tree.
module rast_clocks (
  input  wire       clk,
  input  wire       rst_n,
  input  wire       reg_rst_n,
  input  wire       scan_clk,
  input  wire       scan_mode,
  input  wire       scan_en,
  output wire       core_clk,
  output wire       reg_clk,
  output wire       reg_phase,
  output wire       core_sync_rst_n,    // asserts without a clock
  output wire       reg_sync_rst_n,     // asserts without a clock
  output wire       reg_clocked_rst_n,  // asserts on a reg_clk edge
  output wire [7:0] stream_sync_rst_n,  // one per output stream
  output reg  [7:0] tile_rst_n,         // one per tile
  output reg  [7:0] logic_rst_n         // one per group of units
);

  wire       divider_rst_n;
  wire       divider_clocked_rst_n;
  wire       core_clocked_rst_n;
  wire       divided_clk;
  reg        phase_q;
  reg  [3:0] stretch_count_q;
  reg        logic_release_n;          // first stage of the logic's reset

  // CORE CLOCK ROOT
  rast_clock_mux u_core_root (
    .clk0    (clk),
    .clk1    (scan_clk),
    .select  (scan_mode),
    .clk_out (core_clk)
  );

  // REGISTER CLOCK DIVIDER
  // The toggle is cleared only while both resets are asserted, so reg_clk
  // keeps running through either reset alone. The toggle clears on a clk
  // edge, so reg_phase is forced low at once and reg_clk can still pass an
  // edge after both resets are asserted.
  rast_reset_sync #(
    .CLOCKED (1)
  ) u_divider_sync (
    .clk           (core_clk),
    .rst_n_in      (rst_n | reg_rst_n),
    .scan_mode     (scan_mode),
    .rst_n_out     (divider_rst_n),
    .rst_n_clocked (divider_clocked_rst_n)
  );

  always @(posedge core_clk) begin
    if (!divider_clocked_rst_n) begin
      phase_q <= 1'b0;
    end else begin
      phase_q <= ~phase_q;
    end
  end

  assign reg_phase = phase_q & divider_rst_n;

  rast_clock_gate u_divider_gate (
    .clk         (core_clk),
    .enable      (phase_q),
    .test_enable (scan_en),
    .gated_clk   (divided_clk)
  );

  // REGISTER CLOCK ROOT
  // In scan mode the register root takes the undivided core clock (scan_clk by
  // then) where the divider gate takes it, which leaves only the gate's delay
  // between the two modes. Taking scan_clk from its pin put the register flops
  // about 260 ps ahead of the core flops in shift mode.
  rast_clock_mux u_reg_root (
    .clk0    (divided_clk),
    .clk1    (core_clk),
    .select  (scan_mode),
    .clk_out (reg_clk)
  );

  // RESET SYNCHRONIZERS
  // The outputs that assert without a clock only force ports low and clear
  // the stream synchronizers. Every register takes its reset from the
  // clocked copies, so that no reset reaches a register's data or enable
  // logic between clock edges.
  rast_reset_sync #(
    .CLOCKED (1)
  ) u_core_sync (
    .clk           (core_clk),
    .rst_n_in      (rst_n),
    .scan_mode     (scan_mode),
    .rst_n_out     (core_sync_rst_n),
    .rst_n_clocked (core_clocked_rst_n)
  );

  rast_reset_sync #(
    .CLOCKED (1)
  ) u_reg_sync (
    .clk           (reg_clk),
    .rst_n_in      (reg_rst_n),
    .scan_mode     (scan_mode),
    .rst_n_out     (reg_sync_rst_n),
    .rst_n_clocked (reg_clocked_rst_n)
  );

  // STREAM PORT SYNCHRONIZERS
  // Each output stream gates its valid with its own synchronizer, so that the
  // gate and its flops can sit beside the stream's pins instead of a die width
  // away. They take the core synchronizer's output, which keeps rst_n at the
  // west pins. They assert with it without a clock and release two edges
  // later, well inside the stretch that keeps the tiles' valids low.

  rast_reset_sync u_stream0_sync (
    .clk           (core_clk),
    .rst_n_in      (core_sync_rst_n),
    .scan_mode     (scan_mode),
    .rst_n_out     (stream_sync_rst_n[0]),
    .rst_n_clocked ()
  );

  rast_reset_sync u_stream1_sync (
    .clk           (core_clk),
    .rst_n_in      (core_sync_rst_n),
    .scan_mode     (scan_mode),
    .rst_n_out     (stream_sync_rst_n[1]),
    .rst_n_clocked ()
  );

  rast_reset_sync u_stream2_sync (
    .clk           (core_clk),
    .rst_n_in      (core_sync_rst_n),
    .scan_mode     (scan_mode),
    .rst_n_out     (stream_sync_rst_n[2]),
    .rst_n_clocked ()
  );

  rast_reset_sync u_stream3_sync (
    .clk           (core_clk),
    .rst_n_in      (core_sync_rst_n),
    .scan_mode     (scan_mode),
    .rst_n_out     (stream_sync_rst_n[3]),
    .rst_n_clocked ()
  );

  rast_reset_sync u_stream4_sync (
    .clk           (core_clk),
    .rst_n_in      (core_sync_rst_n),
    .scan_mode     (scan_mode),
    .rst_n_out     (stream_sync_rst_n[4]),
    .rst_n_clocked ()
  );

  rast_reset_sync u_stream5_sync (
    .clk           (core_clk),
    .rst_n_in      (core_sync_rst_n),
    .scan_mode     (scan_mode),
    .rst_n_out     (stream_sync_rst_n[5]),
    .rst_n_clocked ()
  );

  rast_reset_sync u_stream6_sync (
    .clk           (core_clk),
    .rst_n_in      (core_sync_rst_n),
    .scan_mode     (scan_mode),
    .rst_n_out     (stream_sync_rst_n[6]),
    .rst_n_clocked ()
  );

  rast_reset_sync u_stream7_sync (
    .clk           (core_clk),
    .rst_n_in      (core_sync_rst_n),
    .scan_mode     (scan_mode),
    .rst_n_out     (stream_sync_rst_n[7]),
    .rst_n_clocked ()
  );

  // CORE RESET STRETCH
  always @(posedge core_clk) begin
    if (!core_clocked_rst_n) begin
      stretch_count_q <= 4'd0;
    end else if (!stretch_count_q[3]) begin
      stretch_count_q <= stretch_count_q + 4'd1;
    end
  end

  // CORE RESET TREE
  // Tiles take the first stage and register it once more at their pins,
  // so they leave reset in the same cycle as the logic on the second stage.
  // Each tile has its own copy of the first stage, and each group of units
  // its own copy of the second, so that every copy can stand near its loads.
  always @(posedge core_clk) begin
    if (!core_clocked_rst_n) begin
      tile_rst_n      <= 8'd0;
      logic_release_n <= 1'b0;
      logic_rst_n     <= 8'd0;
    end else begin
      tile_rst_n      <= {8{stretch_count_q[3]}};
      logic_release_n <= stretch_count_q[3];
      logic_rst_n     <= {8{logic_release_n}};
    end
  end

endmodule
