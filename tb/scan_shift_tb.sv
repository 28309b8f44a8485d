// Shift simulation of every scan chain of a gate-level netlist, from an unknown state.
`timescale 1ns/1ps

module scan_shift_tb;

  // Written from the chain tables: CHAINS, LENGTH, CELLS, CYCLES and the peek tasks
  `include "scan_map.svh"

  localparam int MIN_COMPARED = 64;

  // CLOCKS AND PORTS
  logic       shift_clk = 1'b0;
  logic       clk = 1'b0;
  logic [7:0] scan_in = '0;
  wire  [7:0] scan_out;

`ifdef SCAN_TOP
  // The functional clock keeps running, so a root multiplexer left on it would show.
  always #0.4715 clk = ~clk;

  rhea_rast dut (
    .clk            (clk),
    .rst_n          (1'b1),
    .reg_rst_n      (1'b1),
    .tri_valid      (1'b0),
    .tri_ready      (),
    .tri_data       ('0),
    .s_axil_awvalid (1'b0),
    .s_axil_awready (),
    .s_axil_awaddr  ('0),
    .s_axil_awprot  (3'b000),
    .s_axil_wvalid  (1'b0),
    .s_axil_wready  (),
    .s_axil_wdata   ('0),
    .s_axil_wstrb   ('0),
    .s_axil_bvalid  (),
    .s_axil_bready  (1'b1),
    .s_axil_bresp   (),
    .s_axil_arvalid (1'b0),
    .s_axil_arready (),
    .s_axil_araddr  ('0),
    .s_axil_arprot  (3'b000),
    .s_axil_rvalid  (),
    .s_axil_rready  (1'b1),
    .s_axil_rdata   (),
    .s_axil_rresp   (),
    .reg_phase      (),
    .blk0_valid     (),
    .blk0_ready     (1'b1),
    .blk0_data      (),
    .blk1_valid     (),
    .blk1_ready     (1'b1),
    .blk1_data      (),
    .blk2_valid     (),
    .blk2_ready     (1'b1),
    .blk2_data      (),
    .blk3_valid     (),
    .blk3_ready     (1'b1),
    .blk3_data      (),
    .blk4_valid     (),
    .blk4_ready     (1'b1),
    .blk4_data      (),
    .blk5_valid     (),
    .blk5_ready     (1'b1),
    .blk5_data      (),
    .blk6_valid     (),
    .blk6_ready     (1'b1),
    .blk6_data      (),
    .blk7_valid     (),
    .blk7_ready     (1'b1),
    .blk7_data      (),
    .scan_clk       (shift_clk),
    .scan_mode      (1'b1),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );
`else
  rast_tile dut (
    .clk         (shift_clk),
    .rst_n       (1'b1),
    .scan_en     (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .desc_valid  (1'b0),
    .desc_beat   (1'b0),
    .desc_data   ('0),
    .desc_credit (),
    .cmd_valid   (1'b0),
    .cmd_data    ('0),
    .cmd_credit  (),
    .out_valid   (),
    .out_ready   (1'b1),
    .out_data    ()
  );
`endif

  // PATTERN AND RECORD
  // Each chain takes its own stretch of one maximal-length sequence of degree 17, with every
  // other bit inverted. A flop then holds that sequence, inverted as a whole on odd edges,
  // whatever its position, so the 17 edges before the end give each cell of every chain a
  // code that no other cell has, and any two cells swapped in the netlist read wrong.
  localparam int DEGREE = 17;
  localparam int PERIOD = 2 ** DEGREE - 1;
  localparam int PHASE = 16384;              // start of each chain's stretch, past the previous one's cells

  bit   series [PERIOD];
  bit   pattern  [CHAINS][CYCLES];
  logic observed [CHAINS][CYCLES];
  int   peek_cycle;
  int   load_reads  [CHAINS];
  int   load_errors [CHAINS];

  // A cell behind n flops holds the bit that entered n edges before, inverted once per flop.
  // A cell ahead of every flop sees scan_in itself.
  task automatic peek(input int chain, input int flops, input logic value, input string name);
    logic expected;
    expected = flops == 0 ? pattern[chain][peek_cycle - 1] : pattern[chain][peek_cycle - flops] ^ flops[0];
    load_reads[chain]++;
    if (value !== expected) begin
      load_errors[chain]++;
      if (load_errors[chain] <= 3) begin
        $display("SCAN chain %0d: %s behind %0d flops holds %b after %0d edges, expected %b",
                 chain, name, flops, value, peek_cycle, expected);
      end
    end
  endtask

  // The smallest lag at which the whole record after it is the pattern, straight or inverted
  function automatic void measure(input int chain, output int length, output bit inverted, output int compared);
    length = -1;
    inverted = 1'b0;
    compared = 0;
    for (int lag = 1; lag + MIN_COMPARED <= CYCLES && length < 0; lag++) begin
      for (int flip = 0; flip < 2 && length < 0; flip++) begin
        int cycle = lag;
        while (cycle < CYCLES && observed[chain][cycle] === (pattern[chain][cycle - lag] ^ flip[0])) begin
          cycle++;
        end
        if (cycle == CYCLES) begin
          length = lag;
          inverted = flip[0];
          compared = CYCLES - lag;
        end
      end
    end
  endfunction

  // SEQUENCE
  // scan_in changes and scan_out is sampled 1 ns after each falling edge of the 100 MHz shift
  // clock, so sample n shows the chain after n rising edges.
  initial begin
    logic [DEGREE-1:0] state;
    int failed;

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (LENGTH[chain] + DEGREE > PHASE || (CHAINS - 1) * PHASE + LENGTH[chain] + DEGREE > PERIOD) begin
        $fatal(1, "SCAN FAIL: chain %0d of %0d flops is too long for the sequence", chain, LENGTH[chain]);
      end
    end

    state = 1;
    for (int index = 0; index < PERIOD; index++) begin
      series[index] = state[0];
      state = {state[0] ^ state[3], state[DEGREE-1:1]};
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        pattern[chain][cycle] = series[(cycle + chain * PHASE) % PERIOD] ^ cycle[0];
      end
    end

    for (int cycle = 0; cycle <= CYCLES; cycle++) begin
      #1.0;
      if (cycle > CYCLES - DEGREE) begin
        peek_cycle = cycle;
        peek_all();
      end
      if (cycle == CYCLES) begin
        break;
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        observed[chain][cycle] = scan_out[chain];
        scan_in[chain] = pattern[chain][cycle];
      end
      #4.0 shift_clk = 1'b1;
      #5.0 shift_clk = 1'b0;
    end

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int length;
      int compared;
      bit inverted;

      measure(chain, length, inverted, compared);
      $display("SCAN chain %0d: length %0d expected %0d, %s expected %s, %0d bits compared, %0d cells read %0d times, %0d wrong",
               chain, length, LENGTH[chain], inverted ? "inverted" : "straight",
               LENGTH[chain] % 2 ? "inverted" : "straight", compared,
               CELLS[chain], DEGREE, load_errors[chain]);
      if (length != LENGTH[chain] || inverted != LENGTH[chain] % 2 || load_errors[chain] != 0
          || load_reads[chain] != CELLS[chain] * DEGREE) begin
        failed++;
      end
    end

    if (failed == 0) begin
      $display("SCAN PASS: %0d chains shifted %0d cycles", CHAINS, CYCLES);
    end else begin
      $error("SCAN FAIL: %0d of %0d chains", failed, CHAINS);
    end
    $finish;
  end

endmodule
