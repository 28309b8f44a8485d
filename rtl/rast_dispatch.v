// Dispatch: block commands, triangle ends and descriptors to the eight tiles, under credits.
module rast_dispatch (
  input  wire         clk,
  input  wire         rst_n,

  input  wire         window_valid,
  output wire         window_ready,
  input  wire [10:0]  window_x,
  input  wire [11:0]  window_y,
  input  wire [7:0]   window_blocks,
  input  wire [4:0]   window_x_first,
  input  wire [4:0]   window_x_last,
  input  wire [3:0]   window_y_first,
  input  wire [3:0]   window_y_last,
  input  wire         window_first,
  input  wire         window_last,
  input  wire [7:0]   window_tiles,

  input  wire         descriptor_valid,
  input  wire [7:0]   descriptor_tiles,
  input  wire [279:0] descriptor_beat0,
  input  wire [279:0] descriptor_beat1,
  output wire         descriptor_taken,

  output wire [7:0]   cmd_valid,    // to the band repeaters, which register them
  output wire [311:0] cmd_data,
  output wire [7:0]   desc_valid,
  output wire         desc_beat,
  output wire [279:0] desc_data,
  input  wire [7:0]   cmd_credit,
  input  wire [7:0]   desc_credit,

  output wire         busy
);

  // CREDIT INPUTS
  reg [7:0] cmd_credit_q;
  reg [7:0] desc_credit_q;

  always @(posedge clk) begin
    if (!rst_n) begin
      cmd_credit_q <= 8'd0;
      desc_credit_q <= 8'd0;
    end else begin
      cmd_credit_q <= cmd_credit;
      desc_credit_q <= desc_credit;
    end
  end

  // DESCRIPTOR ISSUE
  // Beat 1 always follows beat 0, so credits are checked once, for beat 0.
  reg        beat1_pending;
  reg [7:0]  beat1_tiles;
  reg [1:0]  ahead;          // descriptors sent whose first window has not been queued
  wire [7:0] desc_available;
  wire [7:0] credits_home;   // after this cycle's sends and returns

  wire desc_start = descriptor_valid & ~beat1_pending & (&(desc_available | ~descriptor_tiles)) & (ahead != 2'd3);
  assign descriptor_taken = beat1_pending;

  always @(posedge clk) begin
    if (!rst_n) begin
      beat1_pending <= 1'b0;
    end else begin
      beat1_pending <= desc_start;
    end
  end

  always @(posedge clk) begin
    if (desc_start) begin
      beat1_tiles <= descriptor_tiles;
    end
  end

  // OUTPUTS
  // Commands and descriptors leave unregistered, and the band repeater in each column is
  // their first register.
  assign desc_valid = beat1_pending ? beat1_tiles : (desc_start ? descriptor_tiles : 8'd0);
  assign desc_beat = beat1_pending;
  assign desc_data = beat1_pending ? descriptor_beat1 : descriptor_beat0;

  // WINDOW ACCEPTANCE
  // Each tile holds at most one block and one triangle end besides its output register, so the
  // end after a tile's last block does not hold up the next triangle's first window.
  wire [7:0]  has_space;
  wire [7:0]  queue_busy;
  wire        descriptor_ahead = ~window_first | (ahead != 2'd0);
  wire        window_done = window_valid & descriptor_ahead & (&has_space);

  assign window_ready = window_done;

  always @(posedge clk) begin
    if (!rst_n) begin
      ahead <= 2'd0;
    end else begin
      ahead <= ahead + {1'b0, beat1_pending} - {1'b0, window_done & window_first};
    end
  end

  genvar t;
  generate
    for (t = 0; t < 8; t = t + 1) begin : g_tile
      // COMMAND FIELDS
      localparam integer COLUMN_INDEX = t % 4;
      localparam integer ROW_INDEX = t / 4;
      wire [1:0]  block_column = COLUMN_INDEX[1:0];
      wire        block_row = ROW_INDEX[0];
      wire [2:0]  first_column = (window_x_first[4:3] == block_column) ? window_x_first[2:0] : 3'd0;
      wire [2:0]  last_column = (window_x_last[4:3] == block_column) ? window_x_last[2:0] : 3'd7;
      wire [2:0]  first_row = (window_y_first[3] == block_row) ? window_y_first[2:0] : 3'd0;
      wire [2:0]  last_row = (window_y_last[3] == block_row) ? window_y_last[2:0] : 3'd7;
      wire [34:0] block_entry = {last_row, first_row, last_column, first_column, window_y, window_x};

      // QUEUE
      reg         have_block;
      reg         have_end;
      reg         end_first;    // the held end belongs to the triangle before the held block
      reg  [34:0] held_block;
      reg  [4:0]  cmd_count;
      reg  [3:0]  desc_count;

      wire queue_empty = ~have_block & ~have_end;
      wire head_is_end = have_end & (end_first | ~have_block);
      wire credit = cmd_count != 5'd0;
      wire send_held = ~queue_empty & credit;
      wire kept_block = have_block & ~(send_held & ~head_is_end);
      wire kept_end = have_end & ~(send_held & head_is_end);
      wire add_block = window_blocks[t];
      wire add_end = window_last & window_tiles[t];

      // An empty queue passes the window's first command straight to the output.
      wire send_new = window_done & queue_empty & credit & (add_block | add_end);
      wire queue_block = window_done & add_block & ~send_new;
      wire queue_end = window_done & add_end & ~(send_new & ~add_block);
      wire send = send_held | send_new;
      wire [34:0] sent_block = send_held ? held_block : block_entry;
      wire sent_end = send_held ? head_is_end : ~add_block;

      assign has_space[t] = ~(kept_block & add_block) & ~(kept_end & add_end);
      assign queue_busy[t] = ~queue_empty;

      always @(posedge clk) begin
        if (!rst_n) begin
          have_block <= 1'b0;
          have_end <= 1'b0;
          end_first <= 1'b0;
        end else begin
          have_block <= kept_block | queue_block;
          have_end <= kept_end | queue_end;
          end_first <= (kept_block & kept_end) ? end_first : (kept_end & queue_block);
        end
      end

      always @(posedge clk) begin
        if (queue_block) begin
          held_block <= block_entry;
        end
      end

      // OUTPUT
      assign cmd_valid[t] = send;
      assign cmd_data[39*t+38:39*t] = sent_end ? 39'd1 : {sent_block[34:23], sent_block[22:11], block_row, sent_block[10:0], block_column, 1'b0};

      // CREDIT COUNTERS
      wire       desc_used = desc_start & descriptor_tiles[t];
      wire [4:0] cmd_count_next = cmd_count - {4'd0, send} + {4'd0, cmd_credit_q[t]};
      wire [3:0] desc_count_next = desc_count - {3'd0, desc_used} + {3'd0, desc_credit_q[t]};

      always @(posedge clk) begin
        if (!rst_n) begin
          cmd_count <= 5'd16;
          desc_count <= 4'd8;
        end else begin
          cmd_count <= cmd_count_next;
          desc_count <= desc_count_next;
        end
      end

      // Home after this cycle, with the late send and desc_used chosen last
      wire cmd_home_sent = ((cmd_count == 5'd17) & ~cmd_credit_q[t]) | ((cmd_count == 5'd16) & cmd_credit_q[t]);
      wire cmd_home_kept = ((cmd_count == 5'd16) & ~cmd_credit_q[t]) | ((cmd_count == 5'd15) & cmd_credit_q[t]);
      wire desc_home_used = ((desc_count == 4'd9) & ~desc_credit_q[t]) | ((desc_count == 4'd8) & desc_credit_q[t]);
      wire desc_home_kept = ((desc_count == 4'd8) & ~desc_credit_q[t]) | ((desc_count == 4'd7) & desc_credit_q[t]);

      assign desc_available[t] = desc_count != 4'd0;
      assign credits_home[t] = (send ? cmd_home_sent : cmd_home_kept) & (desc_used ? desc_home_used : desc_home_kept);
    end
  endgenerate

  // BUSY
  // Credits that have not come home stand for work still in a repeater, or in a tile's queues
  // or origin stage. The home test is registered from the counters' next values, so it agrees
  // with the counters in every cycle.
  reg all_home;

  always @(posedge clk) begin
    if (!rst_n) begin
      all_home <= 1'b1;
    end else begin
      all_home <= &credits_home;
    end
  end

  assign busy = window_valid | (|queue_busy) | beat1_pending | ~all_home;

endmodule
