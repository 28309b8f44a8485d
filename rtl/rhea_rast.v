// Rhea-RAST triangle setup and hierarchical edge rasterizer.
module rhea_rast (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         reg_rst_n,

  input  wire         tri_valid,
  output wire         tri_ready,
  input  wire [255:0] tri_data,

  input  wire         s_axil_awvalid,
  output wire         s_axil_awready,
  input  wire [11:0]  s_axil_awaddr,
  input  wire [2:0]   s_axil_awprot,
  input  wire         s_axil_wvalid,
  output wire         s_axil_wready,
  input  wire [31:0]  s_axil_wdata,
  input  wire [3:0]   s_axil_wstrb,
  output wire         s_axil_bvalid,
  input  wire         s_axil_bready,
  output wire [1:0]   s_axil_bresp,
  input  wire         s_axil_arvalid,
  output wire         s_axil_arready,
  input  wire [11:0]  s_axil_araddr,
  input  wire [2:0]   s_axil_arprot,
  output wire         s_axil_rvalid,
  input  wire         s_axil_rready,
  output wire [31:0]  s_axil_rdata,
  output wire [1:0]   s_axil_rresp,
  output wire         reg_phase,

  output wire         blk0_valid,
  input  wire         blk0_ready,
  output wire [159:0] blk0_data,

  output wire         blk1_valid,
  input  wire         blk1_ready,
  output wire [159:0] blk1_data,

  output wire         blk2_valid,
  input  wire         blk2_ready,
  output wire [159:0] blk2_data,

  output wire         blk3_valid,
  input  wire         blk3_ready,
  output wire [159:0] blk3_data,

  output wire         blk4_valid,
  input  wire         blk4_ready,
  output wire [159:0] blk4_data,

  output wire         blk5_valid,
  input  wire         blk5_ready,
  output wire [159:0] blk5_data,

  output wire         blk6_valid,
  input  wire         blk6_ready,
  output wire [159:0] blk6_data,

  output wire         blk7_valid,
  input  wire         blk7_ready,
  output wire [159:0] blk7_data,

  input  wire         scan_clk,
  input  wire         scan_mode,
  input  wire         scan_en,
  input  wire [7:0]   scan_in,
  output wire [7:0]   scan_out
);

  // clocks and resets
  wire         core_clk;
  wire         reg_clk;
  wire         core_sync_rst_n;
  wire         reg_sync_rst_n;
  wire         reg_clocked_rst_n;
  wire [7:0]   stream_sync_rst_n;
  wire [7:0]   tile_rst_n;
  wire [7:0]   logic_rst_n;       // west units, setup and buffer, walker, dispatch, repeaters 0 to 3

  // input and vertex queue
  wire         input_ready;
  wire         input_valid;
  wire [255:0] input_triangle;
  wire         input_epoch;
  wire         input_busy;
  wire         queue_full;
  wire         queue_busy;
  wire         queue_ram_enable;
  wire         queue_ram_write;
  wire [5:0]   queue_ram_address;
  wire [255:0] queue_ram_write_data;
  wire [255:0] queue_ram_read_data;

  // registers and configuration
  wire         awready;
  wire         wready;
  wire         bvalid;
  wire         arready;
  wire         rvalid;
  wire [100:0] live_config;
  wire         config_epoch;
  wire [100:0] config0;
  wire [100:0] config1;
  wire         config_hold;
  wire         config_in_force;
  wire         config_pending;
  reg  [5:0]   units_busy;        // input, queue, setup, buffer, walker, dispatch, a cycle late
  wire         core_busy;

  // setup and primitive buffer
  wire         setup_in_valid;
  wire         setup_in_ready;
  wire [255:0] setup_triangle;
  wire         setup_epoch;
  wire [100:0] setup_config;
  wire         setup_busy;
  wire         record_valid;
  wire         record_ready;
  wire [511:0] record;
  wire         buffer_ram_enable;
  wire         buffer_ram_write;
  wire [5:0]   buffer_ram_address;
  wire [511:0] buffer_ram_write_data;
  wire [511:0] buffer_ram_read_data;
  wire         buffer_busy;
  wire         walk_valid;
  wire         walk_ready;
  wire [511:0] walk_record;

  // walker and dispatch
  wire         walker_busy;
  wire         dispatch_busy;
  wire         descriptor_valid;
  wire [7:0]   descriptor_tiles;
  wire [279:0] descriptor_beat0;
  wire [279:0] descriptor_beat1;
  wire         descriptor_taken;
  wire         window_valid;
  wire         window_ready;
  wire [10:0]  window_x;
  wire [11:0]  window_y;
  wire [7:0]   window_blocks;
  wire [4:0]   window_x_first;
  wire [4:0]   window_x_last;
  wire [3:0]   window_y_first;
  wire [3:0]   window_y_last;
  wire         window_first;
  wire         window_last;
  wire [7:0]   window_tiles;
  wire [7:0]   cmd_valid;
  wire [311:0] cmd_data;
  wire [7:0]   desc_valid;
  wire         desc_beat;
  wire [279:0] desc_data;
  wire [7:0]   cmd_credit;
  wire [7:0]   desc_credit;

  // band and tiles
  wire [7:0]    tile_cmd_valid;
  wire [311:0]  tile_cmd_data;
  wire [7:0]    tile_desc_valid;
  wire [3:0]    tile_desc_beat;    // one per column
  wire [1119:0] tile_desc_data;    // one per column
  wire [7:0]    tile_cmd_credit;
  wire [7:0]    tile_desc_credit;
  wire [7:0]    block_valid;
  wire [1279:0] tile_out_data;     // one beat per tile

  // CLOCKS AND RESETS
  rast_clocks u_clocks (
    .clk               (clk),
    .rst_n             (rst_n),
    .reg_rst_n         (reg_rst_n),
    .scan_clk          (scan_clk),
    .scan_mode         (scan_mode),
    .scan_en           (scan_en),
    .core_clk          (core_clk),
    .reg_clk           (reg_clk),
    .reg_phase         (reg_phase),
    .core_sync_rst_n   (core_sync_rst_n),
    .reg_sync_rst_n    (reg_sync_rst_n),
    .reg_clocked_rst_n (reg_clocked_rst_n),
    .stream_sync_rst_n (stream_sync_rst_n),
    .tile_rst_n        (tile_rst_n),
    .logic_rst_n       (logic_rst_n)
  );

  // PORT RESET GATING
  // These outputs fall with their reset synchronizer, which asserts without a
  // clock, even while reg_clk is stopped. The release needs no timing at the
  // ports because the registered outputs are still low then. Each stream has
  // its own synchronizer near its pins.
  assign tri_ready      = input_ready & core_sync_rst_n;
  assign s_axil_awready = awready & reg_sync_rst_n;
  assign s_axil_wready  = wready & reg_sync_rst_n;
  assign s_axil_bvalid  = bvalid & reg_sync_rst_n;
  assign s_axil_arready = arready & reg_sync_rst_n;
  assign s_axil_rvalid  = rvalid & reg_sync_rst_n;
  assign blk0_valid     = block_valid[0] & stream_sync_rst_n[0];
  assign blk1_valid     = block_valid[1] & stream_sync_rst_n[1];
  assign blk2_valid     = block_valid[2] & stream_sync_rst_n[2];
  assign blk3_valid     = block_valid[3] & stream_sync_rst_n[3];
  assign blk4_valid     = block_valid[4] & stream_sync_rst_n[4];
  assign blk5_valid     = block_valid[5] & stream_sync_rst_n[5];
  assign blk6_valid     = block_valid[6] & stream_sync_rst_n[6];
  assign blk7_valid     = block_valid[7] & stream_sync_rst_n[7];

  // The top four bits of every beat are zero, tied here rather than taken from the tiles.
  assign blk0_data      = {4'h0, tile_out_data[155:0]};
  assign blk1_data      = {4'h0, tile_out_data[315:160]};
  assign blk2_data      = {4'h0, tile_out_data[475:320]};
  assign blk3_data      = {4'h0, tile_out_data[635:480]};
  assign blk4_data      = {4'h0, tile_out_data[795:640]};
  assign blk5_data      = {4'h0, tile_out_data[955:800]};
  assign blk6_data      = {4'h0, tile_out_data[1115:960]};
  assign blk7_data      = {4'h0, tile_out_data[1275:1120]};

  // REGISTERS
  rast_regs u_regs (
    .clk             (reg_clk),
    .rst_n           (reg_clocked_rst_n),
    .s_axil_awvalid  (s_axil_awvalid),
    .s_axil_awready  (awready),
    .s_axil_awaddr   (s_axil_awaddr),
    .s_axil_wvalid   (s_axil_wvalid),
    .s_axil_wready   (wready),
    .s_axil_wdata    (s_axil_wdata),
    .s_axil_wstrb    (s_axil_wstrb),
    .s_axil_bvalid   (bvalid),
    .s_axil_bready   (s_axil_bready),
    .s_axil_bresp    (s_axil_bresp),
    .s_axil_arvalid  (s_axil_arvalid),
    .s_axil_arready  (arready),
    .s_axil_araddr   (s_axil_araddr),
    .s_axil_rvalid   (rvalid),
    .s_axil_rready   (s_axil_rready),
    .s_axil_rdata    (s_axil_rdata),
    .s_axil_rresp    (s_axil_rresp),
    .live_config     (live_config),
    .config_in_force (config_in_force),
    .config_pending  (config_pending),
    .core_busy       (core_busy),
    .core_reset      (~logic_rst_n[0])
  );

  // STATUS BUSY
  // Each unit's busy flag is registered beside the unit, and BUSY is their OR with the
  // input stage's own flag, so the status register reads flops from across the band.
  // BUSY is high whenever a unit is, and falls a cycle after the last unit empties.
  always @(posedge core_clk) begin
    if (!logic_rst_n[0]) begin
      units_busy[1:0] <= 2'd0;
    end else begin
      units_busy[1:0] <= {queue_busy, input_busy};
    end
  end

  always @(posedge core_clk) begin
    if (!logic_rst_n[1]) begin
      units_busy[3:2] <= 2'd0;
    end else begin
      units_busy[3:2] <= {buffer_busy, setup_busy};
    end
  end

  always @(posedge core_clk) begin
    if (!logic_rst_n[2]) begin
      units_busy[4] <= 1'b0;
    end else begin
      units_busy[4] <= walker_busy;
    end
  end

  always @(posedge core_clk) begin
    if (!logic_rst_n[3]) begin
      units_busy[5] <= 1'b0;
    end else begin
      units_busy[5] <= dispatch_busy;
    end
  end

  assign core_busy = input_busy | (|units_busy);

  // CONFIGURATION COPIES
  rast_config u_config (
    .clk          (core_clk),
    .rst_n        (logic_rst_n[0]),
    .live_config  (live_config),
    .arrive       (input_valid),
    .arrive_epoch (input_epoch),
    .take         (setup_in_valid & setup_in_ready),
    .take_epoch   (setup_epoch),
    .epoch        (config_epoch),
    .config0      (config0),
    .config1      (config1),
    .hold         (config_hold),
    .in_force     (config_in_force),
    .pending      (config_pending)
  );

  // INPUT STAGE
  rast_input u_input (
    .clk          (core_clk),
    .rst_n        (logic_rst_n[0]),
    .tri_valid    (tri_valid),
    .tri_ready    (input_ready),
    .tri_data     (tri_data),
    .queue_full   (queue_full),
    .hold         (config_hold),
    .epoch        (config_epoch),
    .out_valid    (input_valid),
    .out_triangle (input_triangle),
    .out_epoch    (input_epoch),
    .busy         (input_busy)
  );

  // VERTEX QUEUE
  rast_vertex_queue u_vq (
    .clk            (core_clk),
    .rst_n          (logic_rst_n[0]),
    .in_valid       (input_valid),
    .in_triangle    (input_triangle),
    .in_epoch       (input_epoch),
    .full           (queue_full),
    .out_valid      (setup_in_valid),
    .out_ready      (setup_in_ready),
    .out_triangle   (setup_triangle),
    .out_epoch      (setup_epoch),
    .busy           (queue_busy),
    .ram_enable     (queue_ram_enable),
    .ram_write      (queue_ram_write),
    .ram_address    (queue_ram_address),
    .ram_write_data (queue_ram_write_data),
    .ram_read_data  (queue_ram_read_data)
  );

  rast_sram_64x256 u_vq_ram (
    .clk        (core_clk),
    .enable     (queue_ram_enable),
    .write      (queue_ram_write),
    .address    (queue_ram_address),
    .write_data (queue_ram_write_data),
    .read_data  (queue_ram_read_data)
  );

  // SETUP
  assign setup_config = setup_epoch ? config1 : config0;

  rast_setup u_setup (
    .clk         (core_clk),
    .rst_n       (logic_rst_n[1]),
    .in_valid    (setup_in_valid),
    .in_ready    (setup_in_ready),
    .in_triangle (setup_triangle),
    .in_config   (setup_config),
    .out_valid   (record_valid),
    .out_ready   (record_ready),
    .out_record  (record),
    .busy        (setup_busy)
  );

  // PRIMITIVE BUFFER
  rast_prim_buffer u_pb (
    .clk            (core_clk),
    .rst_n          (logic_rst_n[1]),
    .in_valid       (record_valid),
    .in_ready       (record_ready),
    .in_record      (record),
    .out_valid      (walk_valid),
    .out_ready      (walk_ready),
    .out_record     (walk_record),
    .busy           (buffer_busy),
    .ram_enable     (buffer_ram_enable),
    .ram_write      (buffer_ram_write),
    .ram_address    (buffer_ram_address),
    .ram_write_data (buffer_ram_write_data),
    .ram_read_data  (buffer_ram_read_data)
  );

  rast_sram_64x256 u_pb_ram0 (
    .clk        (core_clk),
    .enable     (buffer_ram_enable),
    .write      (buffer_ram_write),
    .address    (buffer_ram_address),
    .write_data (buffer_ram_write_data[255:0]),
    .read_data  (buffer_ram_read_data[255:0])
  );

  rast_sram_64x256 u_pb_ram1 (
    .clk        (core_clk),
    .enable     (buffer_ram_enable),
    .write      (buffer_ram_write),
    .address    (buffer_ram_address),
    .write_data (buffer_ram_write_data[511:256]),
    .read_data  (buffer_ram_read_data[511:256])
  );

  // WALKER
  rast_walker u_walker (
    .clk              (core_clk),
    .rst_n            (logic_rst_n[2]),
    .rec_valid        (walk_valid),
    .rec_ready        (walk_ready),
    .rec_data         (walk_record),
    .descriptor_valid (descriptor_valid),
    .descriptor_tiles (descriptor_tiles),
    .descriptor_beat0 (descriptor_beat0),
    .descriptor_beat1 (descriptor_beat1),
    .descriptor_taken (descriptor_taken),
    .window_valid     (window_valid),
    .window_ready     (window_ready),
    .window_x         (window_x),
    .window_y         (window_y),
    .window_blocks    (window_blocks),
    .window_x_first   (window_x_first),
    .window_x_last    (window_x_last),
    .window_y_first   (window_y_first),
    .window_y_last    (window_y_last),
    .window_first     (window_first),
    .window_last      (window_last),
    .window_tiles     (window_tiles),
    .busy             (walker_busy)
  );

  // DISPATCH
  rast_dispatch u_dispatch (
    .clk              (core_clk),
    .rst_n            (logic_rst_n[3]),
    .window_valid     (window_valid),
    .window_ready     (window_ready),
    .window_x         (window_x),
    .window_y         (window_y),
    .window_blocks    (window_blocks),
    .window_x_first   (window_x_first),
    .window_x_last    (window_x_last),
    .window_y_first   (window_y_first),
    .window_y_last    (window_y_last),
    .window_first     (window_first),
    .window_last      (window_last),
    .window_tiles     (window_tiles),
    .descriptor_valid (descriptor_valid),
    .descriptor_tiles (descriptor_tiles),
    .descriptor_beat0 (descriptor_beat0),
    .descriptor_beat1 (descriptor_beat1),
    .descriptor_taken (descriptor_taken),
    .cmd_valid        (cmd_valid),
    .cmd_data         (cmd_data),
    .desc_valid       (desc_valid),
    .desc_beat        (desc_beat),
    .desc_data        (desc_data),
    .cmd_credit       (cmd_credit),
    .desc_credit      (desc_credit),
    .busy             (dispatch_busy)
  );

  // BAND REPEATERS
  // Column c carries tile c on the north edge and tile c + 4 on the south edge.
  rast_band_repeater u_repeater0 (
    .clk                    (core_clk),
    .rst_n                  (logic_rst_n[4]),
    .in_cmd_valid_north     (cmd_valid[0]),
    .in_cmd_valid_south     (cmd_valid[4]),
    .in_cmd_data_north      (cmd_data[38:0]),
    .in_cmd_data_south      (cmd_data[194:156]),
    .in_desc_valid_north    (desc_valid[0]),
    .in_desc_valid_south    (desc_valid[4]),
    .in_desc_beat           (desc_beat),
    .in_desc_data           (desc_data),
    .out_cmd_valid_north    (tile_cmd_valid[0]),
    .out_cmd_valid_south    (tile_cmd_valid[4]),
    .out_cmd_data_north     (tile_cmd_data[38:0]),
    .out_cmd_data_south     (tile_cmd_data[194:156]),
    .out_desc_valid_north   (tile_desc_valid[0]),
    .out_desc_valid_south   (tile_desc_valid[4]),
    .out_desc_beat          (tile_desc_beat[0]),
    .out_desc_data          (tile_desc_data[279:0]),
    .in_cmd_credit_north    (tile_cmd_credit[0]),
    .in_cmd_credit_south    (tile_cmd_credit[4]),
    .in_desc_credit_north   (tile_desc_credit[0]),
    .in_desc_credit_south   (tile_desc_credit[4]),
    .out_cmd_credit_north   (cmd_credit[0]),
    .out_cmd_credit_south   (cmd_credit[4]),
    .out_desc_credit_north  (desc_credit[0]),
    .out_desc_credit_south  (desc_credit[4])
  );

  rast_band_repeater u_repeater1 (
    .clk                    (core_clk),
    .rst_n                  (logic_rst_n[5]),
    .in_cmd_valid_north     (cmd_valid[1]),
    .in_cmd_valid_south     (cmd_valid[5]),
    .in_cmd_data_north      (cmd_data[77:39]),
    .in_cmd_data_south      (cmd_data[233:195]),
    .in_desc_valid_north    (desc_valid[1]),
    .in_desc_valid_south    (desc_valid[5]),
    .in_desc_beat           (desc_beat),
    .in_desc_data           (desc_data),
    .out_cmd_valid_north    (tile_cmd_valid[1]),
    .out_cmd_valid_south    (tile_cmd_valid[5]),
    .out_cmd_data_north     (tile_cmd_data[77:39]),
    .out_cmd_data_south     (tile_cmd_data[233:195]),
    .out_desc_valid_north   (tile_desc_valid[1]),
    .out_desc_valid_south   (tile_desc_valid[5]),
    .out_desc_beat          (tile_desc_beat[1]),
    .out_desc_data          (tile_desc_data[559:280]),
    .in_cmd_credit_north    (tile_cmd_credit[1]),
    .in_cmd_credit_south    (tile_cmd_credit[5]),
    .in_desc_credit_north   (tile_desc_credit[1]),
    .in_desc_credit_south   (tile_desc_credit[5]),
    .out_cmd_credit_north   (cmd_credit[1]),
    .out_cmd_credit_south   (cmd_credit[5]),
    .out_desc_credit_north  (desc_credit[1]),
    .out_desc_credit_south  (desc_credit[5])
  );

  rast_band_repeater u_repeater2 (
    .clk                    (core_clk),
    .rst_n                  (logic_rst_n[6]),
    .in_cmd_valid_north     (cmd_valid[2]),
    .in_cmd_valid_south     (cmd_valid[6]),
    .in_cmd_data_north      (cmd_data[116:78]),
    .in_cmd_data_south      (cmd_data[272:234]),
    .in_desc_valid_north    (desc_valid[2]),
    .in_desc_valid_south    (desc_valid[6]),
    .in_desc_beat           (desc_beat),
    .in_desc_data           (desc_data),
    .out_cmd_valid_north    (tile_cmd_valid[2]),
    .out_cmd_valid_south    (tile_cmd_valid[6]),
    .out_cmd_data_north     (tile_cmd_data[116:78]),
    .out_cmd_data_south     (tile_cmd_data[272:234]),
    .out_desc_valid_north   (tile_desc_valid[2]),
    .out_desc_valid_south   (tile_desc_valid[6]),
    .out_desc_beat          (tile_desc_beat[2]),
    .out_desc_data          (tile_desc_data[839:560]),
    .in_cmd_credit_north    (tile_cmd_credit[2]),
    .in_cmd_credit_south    (tile_cmd_credit[6]),
    .in_desc_credit_north   (tile_desc_credit[2]),
    .in_desc_credit_south   (tile_desc_credit[6]),
    .out_cmd_credit_north   (cmd_credit[2]),
    .out_cmd_credit_south   (cmd_credit[6]),
    .out_desc_credit_north  (desc_credit[2]),
    .out_desc_credit_south  (desc_credit[6])
  );

  rast_band_repeater u_repeater3 (
    .clk                    (core_clk),
    .rst_n                  (logic_rst_n[7]),
    .in_cmd_valid_north     (cmd_valid[3]),
    .in_cmd_valid_south     (cmd_valid[7]),
    .in_cmd_data_north      (cmd_data[155:117]),
    .in_cmd_data_south      (cmd_data[311:273]),
    .in_desc_valid_north    (desc_valid[3]),
    .in_desc_valid_south    (desc_valid[7]),
    .in_desc_beat           (desc_beat),
    .in_desc_data           (desc_data),
    .out_cmd_valid_north    (tile_cmd_valid[3]),
    .out_cmd_valid_south    (tile_cmd_valid[7]),
    .out_cmd_data_north     (tile_cmd_data[155:117]),
    .out_cmd_data_south     (tile_cmd_data[311:273]),
    .out_desc_valid_north   (tile_desc_valid[3]),
    .out_desc_valid_south   (tile_desc_valid[7]),
    .out_desc_beat          (tile_desc_beat[3]),
    .out_desc_data          (tile_desc_data[1119:840]),
    .in_cmd_credit_north    (tile_cmd_credit[3]),
    .in_cmd_credit_south    (tile_cmd_credit[7]),
    .in_desc_credit_north   (tile_desc_credit[3]),
    .in_desc_credit_south   (tile_desc_credit[7]),
    .out_cmd_credit_north   (cmd_credit[3]),
    .out_cmd_credit_south   (cmd_credit[7]),
    .out_desc_credit_north  (desc_credit[3]),
    .out_desc_credit_south  (desc_credit[7])
  );

  // TILES
  // Scan chain k runs through the top's own segment and then tiles 0, 1, 2, 3, 7, 6, 5 and 4.
  // The chains are stitched in layout. Until then the tiles' scan inputs are held low, as the
  // stitched chains hold them outside shift, and scan_out is tied.
  assign scan_out = 8'h00;

  rast_tile u_tile0 (
    .clk         (core_clk),
    .rst_n       (tile_rst_n[0]),
    .scan_en     (scan_en),
    .scan_in     (8'h00),
    .scan_out    (),
    .desc_valid  (tile_desc_valid[0]),
    .desc_beat   (tile_desc_beat[0]),
    .desc_data   (tile_desc_data[279:0]),
    .desc_credit (tile_desc_credit[0]),
    .cmd_valid   (tile_cmd_valid[0]),
    .cmd_data    (tile_cmd_data[38:0]),
    .cmd_credit  (tile_cmd_credit[0]),
    .out_valid   (block_valid[0]),
    .out_ready   (blk0_ready),
    .out_data    (tile_out_data[159:0])
  );

  rast_tile u_tile1 (
    .clk         (core_clk),
    .rst_n       (tile_rst_n[1]),
    .scan_en     (scan_en),
    .scan_in     (8'h00),
    .scan_out    (),
    .desc_valid  (tile_desc_valid[1]),
    .desc_beat   (tile_desc_beat[1]),
    .desc_data   (tile_desc_data[559:280]),
    .desc_credit (tile_desc_credit[1]),
    .cmd_valid   (tile_cmd_valid[1]),
    .cmd_data    (tile_cmd_data[77:39]),
    .cmd_credit  (tile_cmd_credit[1]),
    .out_valid   (block_valid[1]),
    .out_ready   (blk1_ready),
    .out_data    (tile_out_data[319:160])
  );

  rast_tile u_tile2 (
    .clk         (core_clk),
    .rst_n       (tile_rst_n[2]),
    .scan_en     (scan_en),
    .scan_in     (8'h00),
    .scan_out    (),
    .desc_valid  (tile_desc_valid[2]),
    .desc_beat   (tile_desc_beat[2]),
    .desc_data   (tile_desc_data[839:560]),
    .desc_credit (tile_desc_credit[2]),
    .cmd_valid   (tile_cmd_valid[2]),
    .cmd_data    (tile_cmd_data[116:78]),
    .cmd_credit  (tile_cmd_credit[2]),
    .out_valid   (block_valid[2]),
    .out_ready   (blk2_ready),
    .out_data    (tile_out_data[479:320])
  );

  rast_tile u_tile3 (
    .clk         (core_clk),
    .rst_n       (tile_rst_n[3]),
    .scan_en     (scan_en),
    .scan_in     (8'h00),
    .scan_out    (),
    .desc_valid  (tile_desc_valid[3]),
    .desc_beat   (tile_desc_beat[3]),
    .desc_data   (tile_desc_data[1119:840]),
    .desc_credit (tile_desc_credit[3]),
    .cmd_valid   (tile_cmd_valid[3]),
    .cmd_data    (tile_cmd_data[155:117]),
    .cmd_credit  (tile_cmd_credit[3]),
    .out_valid   (block_valid[3]),
    .out_ready   (blk3_ready),
    .out_data    (tile_out_data[639:480])
  );

  rast_tile u_tile4 (
    .clk         (core_clk),
    .rst_n       (tile_rst_n[4]),
    .scan_en     (scan_en),
    .scan_in     (8'h00),
    .scan_out    (),
    .desc_valid  (tile_desc_valid[4]),
    .desc_beat   (tile_desc_beat[0]),
    .desc_data   (tile_desc_data[279:0]),
    .desc_credit (tile_desc_credit[4]),
    .cmd_valid   (tile_cmd_valid[4]),
    .cmd_data    (tile_cmd_data[194:156]),
    .cmd_credit  (tile_cmd_credit[4]),
    .out_valid   (block_valid[4]),
    .out_ready   (blk4_ready),
    .out_data    (tile_out_data[799:640])
  );

  rast_tile u_tile5 (
    .clk         (core_clk),
    .rst_n       (tile_rst_n[5]),
    .scan_en     (scan_en),
    .scan_in     (8'h00),
    .scan_out    (),
    .desc_valid  (tile_desc_valid[5]),
    .desc_beat   (tile_desc_beat[1]),
    .desc_data   (tile_desc_data[559:280]),
    .desc_credit (tile_desc_credit[5]),
    .cmd_valid   (tile_cmd_valid[5]),
    .cmd_data    (tile_cmd_data[233:195]),
    .cmd_credit  (tile_cmd_credit[5]),
    .out_valid   (block_valid[5]),
    .out_ready   (blk5_ready),
    .out_data    (tile_out_data[959:800])
  );

  rast_tile u_tile6 (
    .clk         (core_clk),
    .rst_n       (tile_rst_n[6]),
    .scan_en     (scan_en),
    .scan_in     (8'h00),
    .scan_out    (),
    .desc_valid  (tile_desc_valid[6]),
    .desc_beat   (tile_desc_beat[2]),
    .desc_data   (tile_desc_data[839:560]),
    .desc_credit (tile_desc_credit[6]),
    .cmd_valid   (tile_cmd_valid[6]),
    .cmd_data    (tile_cmd_data[272:234]),
    .cmd_credit  (tile_cmd_credit[6]),
    .out_valid   (block_valid[6]),
    .out_ready   (blk6_ready),
    .out_data    (tile_out_data[1119:960])
  );

  rast_tile u_tile7 (
    .clk         (core_clk),
    .rst_n       (tile_rst_n[7]),
    .scan_en     (scan_en),
    .scan_in     (8'h00),
    .scan_out    (),
    .desc_valid  (tile_desc_valid[7]),
    .desc_beat   (tile_desc_beat[3]),
    .desc_data   (tile_desc_data[1119:840]),
    .desc_credit (tile_desc_credit[7]),
    .cmd_valid   (tile_cmd_valid[7]),
    .cmd_data    (tile_cmd_data[311:273]),
    .cmd_credit  (tile_cmd_credit[7]),
    .out_valid   (block_valid[7]),
    .out_ready   (blk7_ready),
    .out_data    (tile_out_data[1279:1120])
  );

endmodule
