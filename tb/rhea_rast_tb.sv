`timescale 1ns/1ps

module rhea_rast_tb;
  import rhea_rast_tb_pkg::*;

  // DUT PINS
  logic clk = 1'b0;
  logic rst_n;
  logic reg_rst_n;
  logic tri_valid;
  logic [255:0] tri_data;
  logic s_axil_awvalid;
  logic [11:0] s_axil_awaddr;
  logic [2:0] s_axil_awprot;
  logic s_axil_wvalid;
  logic [31:0] s_axil_wdata;
  logic [3:0] s_axil_wstrb;
  logic s_axil_bready;
  logic s_axil_arvalid;
  logic [11:0] s_axil_araddr;
  logic [2:0] s_axil_arprot;
  logic s_axil_rready;
  logic [7:0] blk_ready;
  logic scan_mode;
  logic scan_en;
  logic [7:0] scan_in;
  logic tri_ready;
  logic s_axil_awready;
  logic s_axil_wready;
  logic s_axil_bvalid;
  logic [1:0] s_axil_bresp;
  logic s_axil_arready;
  logic s_axil_rvalid;
  logic [31:0] s_axil_rdata;
  logic [1:0] s_axil_rresp;
  logic reg_phase;
  logic [7:0] blk_valid;
  logic [7:0][159:0] blk_data;
  logic scan_clk;
  logic [7:0] scan_out;

  rhea_rast dut (
    .clk(clk),
    .rst_n(rst_n),
    .reg_rst_n(reg_rst_n),
    .tri_valid(tri_valid),
    .tri_ready(tri_ready),
    .tri_data(tri_data),
    .s_axil_awvalid(s_axil_awvalid),
    .s_axil_awready(s_axil_awready),
    .s_axil_awaddr(s_axil_awaddr),
    .s_axil_awprot(s_axil_awprot),
    .s_axil_wvalid(s_axil_wvalid),
    .s_axil_wready(s_axil_wready),
    .s_axil_wdata(s_axil_wdata),
    .s_axil_wstrb(s_axil_wstrb),
    .s_axil_bvalid(s_axil_bvalid),
    .s_axil_bready(s_axil_bready),
    .s_axil_bresp(s_axil_bresp),
    .s_axil_arvalid(s_axil_arvalid),
    .s_axil_arready(s_axil_arready),
    .s_axil_araddr(s_axil_araddr),
    .s_axil_arprot(s_axil_arprot),
    .s_axil_rvalid(s_axil_rvalid),
    .s_axil_rready(s_axil_rready),
    .s_axil_rdata(s_axil_rdata),
    .s_axil_rresp(s_axil_rresp),
    .reg_phase(reg_phase),
    .blk0_valid(blk_valid[0]),
    .blk0_ready(blk_ready[0]),
    .blk0_data(blk_data[0]),
    .blk1_valid(blk_valid[1]),
    .blk1_ready(blk_ready[1]),
    .blk1_data(blk_data[1]),
    .blk2_valid(blk_valid[2]),
    .blk2_ready(blk_ready[2]),
    .blk2_data(blk_data[2]),
    .blk3_valid(blk_valid[3]),
    .blk3_ready(blk_ready[3]),
    .blk3_data(blk_data[3]),
    .blk4_valid(blk_valid[4]),
    .blk4_ready(blk_ready[4]),
    .blk4_data(blk_data[4]),
    .blk5_valid(blk_valid[5]),
    .blk5_ready(blk_ready[5]),
    .blk5_data(blk_data[5]),
    .blk6_valid(blk_valid[6]),
    .blk6_ready(blk_ready[6]),
    .blk6_data(blk_data[6]),
    .blk7_valid(blk_valid[7]),
    .blk7_ready(blk_ready[7]),
    .blk7_data(blk_data[7]),
    .scan_clk(scan_clk),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // CLOCKS
  real period;

  initial begin
    period = 0.943;
    void'($value$plusargs("period_ns=%f", period));
    clk = 1'b0;
    forever #(period / 2.0) clk = ~clk;
  end

  // Scan clock follows clk only for the shift-mode reset check
  logic scan_clock_on = 1'b0;
  assign scan_clk = scan_clock_on & clk;

  // BENCH
  rast_bench bench;

  initial begin
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    tri_valid = '0;
    tri_data = '0;
    s_axil_awvalid = '0;
    s_axil_awaddr = '0;
    s_axil_awprot = '0;
    s_axil_wvalid = '0;
    s_axil_wdata = '0;
    s_axil_wstrb = '0;
    s_axil_bready = '0;
    s_axil_arvalid = '0;
    s_axil_araddr = '0;
    s_axil_arprot = '0;
    s_axil_rready = '0;
    blk_ready = '0;
    scan_mode = '0;
    scan_en = '0;
    scan_in = '0;
    bench = new();
    bench.main();
  end

  // Resets change a quarter period after the rising edge
  always @(posedge clk) if (bench != null) begin
    #(period / 4.0);
    rst_n = bench.drive_rst_n;
    reg_rst_n = bench.drive_reg_rst_n;
  end

  always @(negedge clk) if (bench != null) begin
    bench.rst_n = rst_n;
    bench.reg_rst_n = reg_rst_n;
    bench.tri_ready = tri_ready;
    bench.s_axil_awready = s_axil_awready;
    bench.s_axil_wready = s_axil_wready;
    bench.s_axil_bvalid = s_axil_bvalid;
    bench.s_axil_bresp = s_axil_bresp;
    bench.s_axil_arready = s_axil_arready;
    bench.s_axil_rvalid = s_axil_rvalid;
    bench.s_axil_rdata = s_axil_rdata;
    bench.s_axil_rresp = s_axil_rresp;
    bench.reg_phase = reg_phase;
    bench.blk_valid = blk_valid;
    bench.blk_data = blk_data;
    bench.cycle_work();
    tri_valid = bench.tri_valid;
    tri_data = bench.tri_data;
    s_axil_awvalid = bench.s_axil_awvalid;
    s_axil_awaddr = bench.s_axil_awaddr;
    s_axil_awprot = bench.s_axil_awprot;
    s_axil_wvalid = bench.s_axil_wvalid;
    s_axil_wdata = bench.s_axil_wdata;
    s_axil_wstrb = bench.s_axil_wstrb;
    s_axil_bready = bench.s_axil_bready;
    s_axil_arvalid = bench.s_axil_arvalid;
    s_axil_araddr = bench.s_axil_araddr;
    s_axil_arprot = bench.s_axil_arprot;
    s_axil_rready = bench.s_axil_rready;
    blk_ready = bench.blk_ready;
    scan_mode = bench.scan_mode;
    scan_en = bench.scan_en;
    scan_in = bench.scan_in;
    scan_clock_on = bench.scan_clock_on;
    -> bench_stepped;
  end

  // Backstop for a stopped clock
  initial begin
    #2_000_000;
    $display("ERROR: time limit reached");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
