// Two core copies of the configuration and the epoch that selects them.
module rast_config (
  input  wire         clk,
  input  wire         rst_n,
  input  wire [100:0] live_config,   // register values on reg_clk
  input  wire         arrive,        // accepted triangle in the input register
  input  wire         arrive_epoch,
  input  wire         take,
  input  wire         take_epoch,
  output reg          epoch,
  output reg  [100:0] config0,
  output reg  [100:0] config1,
  output wire         hold,
  output reg          in_force,
  output reg          pending
);

  reg  [6:0] count0_q;  // accepted, not yet in setup
  reg  [6:0] count1_q;

  wire match0;
  wire match1;
  wire change;
  wire other_free;
  wire free0;
  wire free1;
  wire swap;
  wire add0;
  wire add1;
  wire remove0;
  wire remove1;

  // CHANGE DETECTION
  // The register values are compared straight from reg_clk. Both clocks
  // share one root, so the crossing is timed as a single-cycle path.
  assign match0     = (config0 == live_config);
  assign match1     = (config1 == live_config);
  assign change     = epoch ? ~match1 : ~match0;
  assign other_free = epoch ? free0 : free1;
  assign swap       = change & other_free;
  assign hold       = change;

  // COPIES
  // Both copies follow the registers during core reset, so a held write
  // completes and the first triangle after reset uses the current values.
  always @(posedge clk) begin
    if (!rst_n | (swap & epoch)) begin
      config0 <= live_config;
    end
  end

  always @(posedge clk) begin
    if (!rst_n | (swap & ~epoch)) begin
      config1 <= live_config;
    end
  end

  // EPOCH AND STATUS
  always @(posedge clk) begin
    if (!rst_n) begin
      epoch    <= 1'b0;
      in_force <= 1'b1;
      pending  <= 1'b0;
    end else begin
      if (swap) begin
        epoch <= ~epoch;
      end
      in_force <= ~change;
      pending  <= change & ~other_free;
    end
  end

  // TRIANGLES PER COPY
  // Counting starts at the input register, off the late tri_valid path. A
  // triangle in that register already keeps its copy from being reloaded.
  assign add0    = arrive & ~arrive_epoch;
  assign add1    = arrive & arrive_epoch;
  assign free0   = (count0_q == 7'd0) & ~add0;
  assign free1   = (count1_q == 7'd0) & ~add1;
  assign remove0 = take & ~take_epoch;
  assign remove1 = take & take_epoch;

  always @(posedge clk) begin
    if (!rst_n) begin
      count0_q <= 7'd0;
    end else if (add0 & ~remove0) begin
      count0_q <= count0_q + 7'd1;
    end else if (remove0 & ~add0) begin
      count0_q <= count0_q - 7'd1;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      count1_q <= 7'd0;
    end else if (add1 & ~remove1) begin
      count1_q <= count1_q + 7'd1;
    end else if (remove1 & ~add1) begin
      count1_q <= count1_q - 7'd1;
    end
  end

endmodule
