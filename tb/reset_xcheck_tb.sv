// Four-state check that every control output is known once reset has acted.
`timescale 1ns/1ps

module reset_xcheck_tb;

  // CLOCKS AND STIMULUS
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic reg_rst_n = 1'b1;
  logic scan_clk = 1'b0;

  always #0.4715 clk = ~clk;
  always #5.0 scan_clk = ~scan_clk;

  logic         tri_valid = 1'b0;
  logic [255:0] tri_data = '0;
  logic         s_axil_awvalid = 1'b0;
  logic [11:0]  s_axil_awaddr = '0;
  logic         s_axil_wvalid = 1'b0;
  logic [31:0]  s_axil_wdata = '0;
  logic [3:0]   s_axil_wstrb = '0;
  logic         s_axil_arvalid = 1'b0;
  logic [11:0]  s_axil_araddr = '0;
  logic [7:0]   blk_ready = 8'hff;

  wire          tri_ready;
  wire          s_axil_awready;
  wire          s_axil_wready;
  wire          s_axil_bvalid;
  wire [1:0]    s_axil_bresp;
  wire          s_axil_arready;
  wire          s_axil_rvalid;
  wire [31:0]   s_axil_rdata;
  wire [1:0]    s_axil_rresp;
  wire          reg_phase;
  wire [7:0]    blk_valid;
  wire [159:0]  blk_data [0:7];
  wire [7:0]    scan_out;

  rhea_rast dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .reg_rst_n      (reg_rst_n),
    .tri_valid      (tri_valid),
    .tri_ready      (tri_ready),
    .tri_data       (tri_data),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awprot  (3'b000),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (1'b1),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arprot  (3'b000),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (1'b1),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .reg_phase      (reg_phase),
    .blk0_valid     (blk_valid[0]),
    .blk0_ready     (blk_ready[0]),
    .blk0_data      (blk_data[0]),
    .blk1_valid     (blk_valid[1]),
    .blk1_ready     (blk_ready[1]),
    .blk1_data      (blk_data[1]),
    .blk2_valid     (blk_valid[2]),
    .blk2_ready     (blk_ready[2]),
    .blk2_data      (blk_data[2]),
    .blk3_valid     (blk_valid[3]),
    .blk3_ready     (blk_ready[3]),
    .blk3_data      (blk_data[3]),
    .blk4_valid     (blk_valid[4]),
    .blk4_ready     (blk_ready[4]),
    .blk4_data      (blk_data[4]),
    .blk5_valid     (blk_valid[5]),
    .blk5_ready     (blk_ready[5]),
    .blk5_data      (blk_data[5]),
    .blk6_valid     (blk_valid[6]),
    .blk6_ready     (blk_ready[6]),
    .blk6_data      (blk_data[6]),
    .blk7_valid     (blk_valid[7]),
    .blk7_ready     (blk_ready[7]),
    .blk7_data      (blk_data[7]),
    .scan_clk       (scan_clk),
    .scan_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (8'h00),
    .scan_out       (scan_out)
  );

  // CONTROL OUTPUTS
  wire [14:0] controls = {tri_ready, s_axil_awready, s_axil_wready, s_axil_bvalid,
                          s_axil_arready, s_axil_rvalid, reg_phase, blk_valid};

  int unknown_cycles = 0;
  bit checking = 1'b0;

  always @(posedge clk) begin
    if (checking && $isunknown(controls)) begin
      unknown_cycles++;
      if (unknown_cycles <= 5) begin
        $display("XCHECK unknown control outputs at %0t: %b", $time, controls);
      end
    end
  end

  // SEQUENCE
  // +skip_reset leaves both resets high from time zero, which must fail.
  initial begin
    bit skip_reset;
    skip_reset = $test$plusargs("skip_reset");

    if (!skip_reset) begin
      #1.0;
      rst_n = 1'b0;
      reg_rst_n = 1'b0;
    end
    repeat (20) @(posedge clk);
    #0.1;
    rst_n = 1'b1;
    reg_rst_n = 1'b1;

    // Outputs are judged from the 40th edge after release, when every synchronizer has acted
    repeat (40) @(posedge clk);
    checking = 1'b1;
    repeat (200) @(posedge clk);

    // One triangle and one register read, to move the control state once
    tri_data = {16'h0001, 32'd100, 24'd4096, 24'd2048, 32'd200, 24'd2048, 24'd6144,
                32'd300, 24'd2048, 24'd2048};
    tri_valid = 1'b1;
    s_axil_araddr = 12'h000;
    s_axil_arvalid = 1'b1;
    repeat (200) @(posedge clk);
    tri_valid = 1'b0;
    s_axil_arvalid = 1'b0;
    repeat (200) @(posedge clk);

    if (unknown_cycles == 0) begin
      $display("XCHECK PASS: no control output unknown in 600 cycles after reset");
    end else begin
      $error("XCHECK FAIL: control outputs unknown in %0d cycles", unknown_cycles);
    end
    $finish;
  end

endmodule
