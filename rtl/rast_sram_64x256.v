// Single-port 64x256 SRAM with a registered read port.
module rast_sram_64x256 (
  input  wire         clk,
  input  wire         enable,
  input  wire         write,
  input  wire [5:0]   address,
  input  wire [255:0] write_data,
  output reg  [255:0] read_data
);

  wire [255:0] macro_data;
  reg          read_pending_q;

  fakeram7_64x256 u_macro (
    .clk     (clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (macro_data)
  );

  // Read data appears one cycle after the access and is registered in that cycle
  always @(posedge clk) begin
    read_pending_q <= enable & ~write;
  end

  always @(posedge clk) begin
    if (read_pending_q) begin
      read_data <= macro_data;
    end
  end

endmodule
