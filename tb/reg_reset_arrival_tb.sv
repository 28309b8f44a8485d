`timescale 1ns/1ps

import rhea_rast_tb_pkg::*;

class reset_arrival_bench extends rast_bench;

  localparam int ROUNDS = 8;

  bit fault_on;
  int fault_count;                 // register resets that held CONTROL one reg_clk edge
  int box_x, box_y;                // the one pixel the scissors leave, in pixels

  function bit holds_point(input longint vx [3], input longint vy [3], input longint px, input longint py);
    longint side [3];
    for (int k = 0; k < 3; k++)
      side[k] = (vx[(k + 1) % 3] - vx[k]) * (py - vy[k]) - (vy[(k + 1) % 3] - vy[k]) * (px - vx[k]);
    return (side[0] > 0 && side[1] > 0 && side[2] > 0) || (side[0] < 0 && side[1] < 0 && side[2] < 0);
  endfunction

  // Each triangle holds the 3x3 pixels around the scissor pixel, so the reset scissor adds
  // pixels to that block and its first beat tells the two configurations apart. The scoreboard
  // needs that, because on beats that both share it ends a block at the smaller sample count.
  function logic [255:0] tri_over_box();
    longint cx, cy;
    longint vx [3];
    longint vy [3];
    cx = 256 * longint'(box_x) + 128;
    cy = 256 * longint'(box_y) + 128;
    forever begin
      int turn;
      turn = random_range(0, 23);
      for (int k = 0; k < 3; k++) begin
        int step;
        longint radius;
        step = turn + 8 * k + random_range(-2, 2);
        radius = random_range(1024, 2304);
        vx[k] = cx + radius * cosine(step) / 4096;
        vy[k] = cy + radius * cosine(step - 6) / 4096;
      end
      if (holds_point(vx, vy, cx - 384, cy - 384) && holds_point(vx, vy, cx + 384, cy - 384)
          && holds_point(vx, vy, cx - 384, cy + 384) && holds_point(vx, vy, cx + 384, cy + 384))
        break;
    end
    return tri_make(vx[0], vy[0], random32(), vx[1], vy[1], random32(), vx[2], vy[2], random32(), next_tag());
  endfunction

  // Triangles offered on every cycle
  task offer(input int cycles);
    repeat (cycles) begin
      while (feed_tail - feed_head < 4)
        feed_push(tri_over_box());
      step();
    end
  endtask

  // Used instead of drain. A triangle whose unused candidate owes beats on a stream stays at
  // the head of its queue until a later beat arrives there, and triangles around one pixel
  // leave some streams without later beats. Once the streams are quiet, final_check closes it.
  task settle(input int limit);
    int quiet;
    int waited;
    quiet = 0;
    waited = 0;
    while (!feed_empty() || quiet < 64) begin
      step();
      quiet = blk_valid == 8'h00 ? quiet + 1 : 0;
      if (++waited > limit) begin
        fail("traffic did not settle");
        break;
      end
    end
    final_check();
  endtask

  task test_reset_arrival();
    ready_all(100);
    gap_min = 0;
    gap_max = 0;

    for (int round = 0; round < ROUNDS; round++) begin
      logic [31:0] sample_pos;
      bit phase;

      // NEW CONFIGURATION
      box_x = 8 * random_range(2, 500) + random_range(1, 6);
      box_y = 8 * random_range(2, 500) + random_range(1, 6);
      do
        sample_pos = random32();
      while (sample_pos[7:0] == RESET_SAMPLE_POS[7:0] || sample_pos[15:8] == RESET_SAMPLE_POS[15:8]);
      configure(32'h1, sample_pos, {16'(box_x), 16'(box_x)}, {16'(box_y), 16'(box_y)});

      // RESET IN MID-TRAFFIC
      // The wait lets the previous copy drain, so that the reset values find a free copy. With
      // reg_phase high the reset falls just after a reg_clk edge, with it low just before one.
      phase = round[0];
      offer(60 + random_range(0, 3));
      while (reg_phase !== phase)
        offer(1);
      reg_reset_assert();
      offer(random_range(4, 8));
      reg_reset_release(0);
      offer(60);
      settle(3000);
    end

    $display("register reset arrival: %0d resets, CONTROL held on %0d", ROUNDS, fault_count);
    if (fault_on && fault_count == 0)
      fail("CONTROL was never held past the register reset");
  endtask

  // Bench state as main sets it, then power-on and the test
  task run_arrival();
    int seed;
    real period;

    period = 0.943;
    void'($value$plusargs("period_ns=%f", period));
    period_ns = period;
    test_name = "reset_arrival";
    msaa_arg = 1;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    dense_shape = 4;
    dense_depth = 0;
    rng_state = 64'h9E37_79B9_7F4A_7C15 ^ longint'(seed) * 64'h1000_0001;
    for (int i = 0; i < 4; i++) void'(random32());

    // +no_fault runs the same sequence without holding CONTROL
    fault_on = !$test$plusargs("no_fault");
    fault_count = 0;

    cycle = 0;
    cycle_limit = 30000;
    error_count = 0;
    checks_on = 0;
    finished = 0;
    tri_next = 0;
    tri_retire = 0;
    pool_next = 0;
    triangle_group = 0;
    group_keys = 0;
    group_samples = 0;
    beats_total = 0;
    for (int n = 0; n < 8; n++) begin
      stream_head[n] = 0;
      stream_tail[n] = 0;
      open_block[n] = 0;
      last_valid[n] = 0;
      last_ready[n] = 0;
      busy_count[n] = 0;
      valid_count[n] = 0;
    end
    tri_base[0][0] = 0;
    feed_head = 0;
    feed_tail = 0;
    offering = 0;
    feed_gap = 0;
    gap_min = 0;
    gap_max = 0;
    feed_hold = 0;
    quiet_count = 0;
    stall_cycles = 0;
    case_mode = 0;
    tag_counter = 16'(seed * 997);
    stream_sub_x = 0;
    stream_sub_y = 0;
    focus_on = 0;
    focus_x = 0;
    focus_y = 0;
    wr_done = 0;
    rd_done = 0;
    wr_taken = -1;
    rd_taken = -2;
    b_delay = 0;
    r_delay = 0;
    b_wait = 0;
    r_wait = 0;
    reg_edges = 0;
    reg_release_watch = 0;
    reg_release_offered = 0;
    both_release_watch = 0;
    both_quiet = 1000000;
    last_reg_phase = 0;
    ready_block = 0;
    ready_all(100);
    core_reset_event = 0;
    measuring = 0;
    window_beats = 0;
    window_cycles = 1;
    window_start = 0;
    latency_armed = 0;
    latency_accept = -1;
    latency_worst = 0;
    latency_samples = 0;
    rate_watch = 0;
    core_release_index = 0;
    core_release_watch = 0;
    core_release_upper = 0;
    model_reset();
    write_window = 0;
    reset_window = 0;
    reset_window_end = 0;
    config_settle();

    tri_valid = 0;
    tri_data = '0;
    s_axil_awaddr = '0;
    s_axil_awprot = '0;
    s_axil_wdata = '0;
    s_axil_wstrb = '0;
    s_axil_araddr = '0;
    s_axil_arprot = '0;
    axi_master_reset();
    blk_ready = '0;
    scan_mode = 0;
    scan_en = 0;
    scan_in = '0;
    scan_clock_on = 0;
    wr_split = 0;
    wr_lead = 0;
    wr_addr = '0;
    wr_data = '0;
    wr_strb = '0;
    rd_addr = '0;

    $display("test %s seed %0d period %0.3f ns fault %0d", test_name, seed, period, fault_on);
    power_on();
    test_reset_arrival();
    run(10);
    final_check();
    finish_run();
  endtask

endclass

module reg_reset_arrival_tb;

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

  logic scan_clock_on = 1'b0;
  assign scan_clk = scan_clock_on & clk;

  // BENCH
  reset_arrival_bench bench;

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
    bench.run_arrival();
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

  // REGISTER RESET ARRIVAL
  // Models the register reset reaching the configuration registers unevenly: on the first
  // reg_clk edge at which it acts, CONTROL keeps its old value for one edge while the others
  // take their reset values. The clocking block gives the values from before the edge, because
  // the process can wake after the registers have loaded.
  clocking regs_edge @(posedge dut.reg_clk);
    input rst_n = dut.u_regs.rst_n;
    input control = dut.u_regs.control_q;
  endclocking

  logic [4:0] held_control;
  bit regs_reset_high = 1'b0;      // register reset high before the previous reg_clk edge

  always @(regs_edge) begin
    if (bench != null && bench.fault_on && regs_reset_high && regs_edge.rst_n === 1'b0) begin
      held_control = regs_edge.control;
      force dut.u_regs.control_q = held_control;
      if (held_control !== RESET_CONTROL[4:0])
        bench.fault_count++;

      // Released between edges, the register keeps the held value until the next edge loads it
      @(negedge dut.reg_clk);
      release dut.u_regs.control_q;
    end
    regs_reset_high = regs_edge.rst_n === 1'b1;
  end

  // Errors also set the exit status, where the simulator honours $error in a final block
  final
    if (bench != null && bench.error_count != 0)
      $error("%0d bench errors", bench.error_count);

  // Backstop for a stopped clock
  initial begin
    #2_000_000;
    bench.fail("time limit reached");
    bench.finish_run();
  end

endmodule
