`timescale 1ns/1ps

// Testbench shell that ends a power run on time and finds its idle stretch.
module power_bench;

  rhea_rast_tb tb ();

  // STOP
  longint stop_ps;

  initial
    if ($value$plusargs("stop_ps=%d", stop_ps)) begin
      #(stop_ps * 1ps);
      $display("POWER stop_ps %0d", longint'($realtime * 1000.0));
      $finish;
    end

  // CLOCK
  // The bench counts a cycle at every falling edge of clk, and so does this shell.
  longint cycle = 0;
  realtime first_fall = 0.0;
  realtime second_fall = 0.0;

  always @(negedge tb.clk) begin
    cycle++;
    if (cycle == 1)
      first_fall = $realtime;
    else if (cycle == 2)
      second_fall = $realtime;
  end

  // QUIET CYCLES
  // A cycle is quiet when both resets are released and no triangle, register request or
  // register response is offered at its rising edge.
  longint run_from = 0;
  longint best_from = 0;
  longint best_to = 0;
  bit in_run = 0;

  always @(posedge tb.clk) begin
    if (tb.rst_n === 1'b1 && tb.reg_rst_n === 1'b1 && tb.tri_valid === 1'b0
        && tb.s_axil_awvalid === 1'b0 && tb.s_axil_wvalid === 1'b0 && tb.s_axil_arvalid === 1'b0
        && tb.s_axil_bvalid === 1'b0 && tb.s_axil_rvalid === 1'b0) begin
      if (!in_run) begin
        in_run = 1;
        run_from = cycle;
      end
      if (cycle + 1 - run_from > best_to - best_from) begin
        best_from = run_from;
        best_to = cycle + 1;
      end
    end else begin
      in_run = 0;
    end
  end

  final begin
    $display("POWER first_fall_ps %0d", longint'(first_fall * 1000.0));
    $display("POWER period_ps %0d", longint'((second_fall - first_fall) * 1000.0));
    $display("POWER quiet_cycles %0d %0d", best_from, best_to);
  end

endmodule
