// Two-input clock multiplexer built from fixed cells.
module rast_clock_mux (
  input  wire clk0,
  input  wire clk1,
  input  wire select,
  output wire clk_out
);

  wire select_n;

  INVx2_ASAP7_75t_R u_inv (
    .A (select),
    .Y (select_n)
  );

  AO22x2_ASAP7_75t_R u_cell (
    .A1 (clk1),
    .A2 (select),
    .B1 (clk0),
    .B2 (select_n),
    .Y  (clk_out)
  );

endmodule
