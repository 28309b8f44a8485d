// AXI4-Lite register block on the divided register clock.
`include "rast_tile_config.vh"

module rast_regs (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         s_axil_awvalid,
  output reg          s_axil_awready,
  input  wire [11:0]  s_axil_awaddr,
  input  wire         s_axil_wvalid,
  output reg          s_axil_wready,
  input  wire [31:0]  s_axil_wdata,
  input  wire [3:0]   s_axil_wstrb,
  output reg          s_axil_bvalid,
  input  wire         s_axil_bready,
  output wire [1:0]   s_axil_bresp,
  input  wire         s_axil_arvalid,
  output reg          s_axil_arready,
  input  wire [11:0]  s_axil_araddr,
  output reg          s_axil_rvalid,
  input  wire         s_axil_rready,
  output reg  [31:0]  s_axil_rdata,
  output wire [1:0]   s_axil_rresp,
  output wire [100:0] live_config,
  input  wire         config_in_force,
  input  wire         config_pending,
  input  wire         core_busy,
  input  wire         core_reset
);

  localparam [7:0]  LANES    = `RAST_TILE_LANES;
  localparam [31:0] ID_VALUE = {16'h5241, 8'h01, LANES};
  localparam [4:0]  RESET_CONTROL    = 5'h02;
  localparam [31:0] RESET_SAMPLE_POS = 32'hEAA2_6E26;
  localparam [31:0] RESET_SCISSOR    = 32'hFFFF_0000;
  localparam [100:0] RESET_CONFIG    = {RESET_SCISSOR, RESET_SCISSOR, RESET_SAMPLE_POS, RESET_CONTROL};

  reg  [4:0]  control_q;
  reg  [31:0] sample_pos_q;
  reg  [31:0] scissor_x_q;
  reg  [31:0] scissor_y_q;
  reg  [3:0]  held_select_q;
  reg  [31:0] held_data_q;
  reg  [3:0]  held_strobe_q;
  reg         settle_q;       // configuration write waiting to be in force
  reg  [31:0] read_value;

  wire        address_take;
  wire        data_take;
  wire        write;
  wire        address_held_next;
  wire        data_held_next;
  wire        settle_next;
  wire        bvalid_next;
  wire [3:0]  port_select;
  wire [3:0]  select;
  wire [31:0] data;
  wire [3:0]  strobe;
  wire [31:0] byte_mask;
  wire        read_take;

  // WRITE HANDSHAKE
  // Both readies are high while no write is open. A master that offers the
  // address and data together has them taken in one cycle, and one that
  // offers either alone has it held until the other arrives.
  assign address_take      = s_axil_awvalid & s_axil_awready;
  assign data_take         = s_axil_wvalid & s_axil_wready;
  assign write             = (address_take | ~s_axil_awready) & (data_take | ~s_axil_wready) & (s_axil_awready | s_axil_wready);
  assign address_held_next = ~write & (address_take | (~s_axil_awready & s_axil_wready));
  assign data_held_next    = ~write & (data_take | (s_axil_awready & ~s_axil_wready));

  // WRITE DECODE
  assign port_select[0] = (s_axil_awaddr[11:2] == 10'h001);
  assign port_select[1] = (s_axil_awaddr[11:2] == 10'h002);
  assign port_select[2] = (s_axil_awaddr[11:2] == 10'h003);
  assign port_select[3] = (s_axil_awaddr[11:2] == 10'h004);

  assign select    = s_axil_awready ? port_select : held_select_q;
  assign data      = s_axil_wready ? s_axil_wdata : held_data_q;
  assign strobe    = s_axil_wready ? s_axil_wstrb : held_strobe_q;
  assign byte_mask = {{8{strobe[3]}}, {8{strobe[2]}}, {8{strobe[1]}}, {8{strobe[0]}}};

  always @(posedge clk) begin
    if (address_take & ~write) begin
      held_select_q <= port_select;
    end
  end

  always @(posedge clk) begin
    if (data_take & ~write) begin
      held_data_q   <= s_axil_wdata;
      held_strobe_q <= s_axil_wstrb;
    end
  end

  // CONFIGURATION REGISTERS
  always @(posedge clk) begin
    if (!rst_n) begin
      control_q    <= RESET_CONTROL;
      sample_pos_q <= RESET_SAMPLE_POS;
      scissor_x_q  <= RESET_SCISSOR;
      scissor_y_q  <= RESET_SCISSOR;
    end else if (write) begin
      if (select[0] & strobe[0]) begin
        control_q <= data[4:0];
      end
      if (select[1]) begin
        sample_pos_q <= (sample_pos_q & ~byte_mask) | (data & byte_mask);
      end
      if (select[2]) begin
        scissor_x_q <= (scissor_x_q & ~byte_mask) | (data & byte_mask);
      end
      if (select[3]) begin
        scissor_y_q <= (scissor_y_q & ~byte_mask) | (data & byte_mask);
      end
    end
  end

  // The core sees the reset values from the edge on which the clocked reset
  // falls, one edge before the registers take them, so that a write taken
  // on that edge never reaches a triangle.
  assign live_config = rst_n ? {scissor_y_q, scissor_x_q, sample_pos_q, control_q} : RESET_CONFIG;

  // WRITE RESPONSE
  // A configuration write is answered once the core reports the register
  // values in force. The core compares them in its next clk cycle, so the
  // flag is current one reg_clk cycle after the write.
  assign settle_next = (write & (|select)) | (settle_q & ~config_in_force);
  assign bvalid_next = (write & ~(|select)) | (settle_q & config_in_force) | (s_axil_bvalid & ~s_axil_bready);

  always @(posedge clk) begin
    if (!rst_n) begin
      s_axil_awready <= 1'b0;
      s_axil_wready  <= 1'b0;
      settle_q       <= 1'b0;
      s_axil_bvalid  <= 1'b0;
    end else begin
      s_axil_awready <= ~settle_next & ~bvalid_next & ~address_held_next;
      s_axil_wready  <= ~settle_next & ~bvalid_next & ~data_held_next;
      settle_q       <= settle_next;
      s_axil_bvalid  <= bvalid_next;
    end
  end

  assign s_axil_bresp = 2'b00;

  // READ
  // A read taken with a write to the same register returns the old value,
  // because both load on the same edge.
  assign read_take = s_axil_arvalid & s_axil_arready;

  always @(*) begin
    case (s_axil_araddr[11:2])
      10'h000: read_value = ID_VALUE;
      10'h001: read_value = {27'd0, control_q};
      10'h002: read_value = sample_pos_q;
      10'h003: read_value = scissor_x_q;
      10'h004: read_value = scissor_y_q;
      10'h005: read_value = {29'd0, core_reset, config_pending, core_busy};
      default: read_value = 32'd0;
    endcase
  end

  always @(posedge clk) begin
    if (read_take) begin
      s_axil_rdata <= read_value;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      s_axil_arready <= 1'b0;
      s_axil_rvalid  <= 1'b0;
    end else begin
      s_axil_arready <= ~read_take & ~(s_axil_rvalid & ~s_axil_rready);
      s_axil_rvalid  <= read_take | (s_axil_rvalid & ~s_axil_rready);
    end
  end

  assign s_axil_rresp = 2'b00;

endmodule
