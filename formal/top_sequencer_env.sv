// Partition under the top's beat order

module top_sequencer_env #(
  parameter ORDERED = 1
) (
  input wire       clk,
  input wire       rst,
  input wire [2:0] part_id,
  input wire       beat_valid,
  input wire       beat_kind,
  input wire       beat_last,
  input wire       invert,
  input wire       dr_pull
);

  // Reset of four cycles from power-up, two quiet cycles after it
  // The interface's reset table asks for 32 cycles. No beat leaves in the first
  // two cycles after the reset, because CTRL.enable is 0 then and a write to it
  // must first pass the request synchronizer. A later core reset is not
  // modelled: until it reaches the partition two cycles after the top, the
  // partition sees no new beat, as in a stall, and then it clears every
  // register that the checks read.
  reg [2:0] boot = 3'd6;
  wire      settled = boot == 3'd0;

  always @(posedge clk)
    if (!settled)
      boot <= boot - 3'd1;

  always @(*) begin
    assume (rst == (boot > 3'd2));
    if (!settled)
      assume (!beat_valid);
  end

  // The partition index is tied at the top
  always @(posedge clk)
    if (boot != 3'd6)
      assume (part_id == $past(part_id));

  // Broadcast unit state, kept as the top keeps it
  reg [5:0] x_feature;
  reg [6:0] dy_feature;
  reg [1:0] x_credit;
  reg [3:0] dy_credit;
  reg       x_return;
  reg       dy_return;
  reg [1:0] lead;

  wire first_row = ~beat_kind & (x_feature[2:0] == 3'd0);
  wire own_row = x_feature[5:3] == part_id;
  wire credit_ok = beat_kind ? (dy_credit != 4'd0) : (~first_row | ~own_row | (x_credit != 2'd0));
  wire send = beat_valid & credit_ok & ~rst;
  wire [7:0] header = beat_kind ? {1'b1, dy_feature} : {1'b0, beat_last, x_feature};

  // Dense beat order: a block's dY beats follow all of its X beats, and X leads
  // dY by at most one block. lead counts the X blocks sent whole, less the dY
  // blocks sent whole. beat_last is left free.
  always @(*) begin
    if (ORDERED && send && beat_kind)
      assume (lead != 2'd0);
    if (send && !beat_kind)
      assume (lead != 2'd2);
  end

  wire x_block_done = send & ~beat_kind & (x_feature == 6'd63);
  wire dy_block_done = send & beat_kind & (dy_feature == 7'd127);

  always @(posedge clk)
    if (rst) begin
      x_feature <= 6'd0;
      dy_feature <= 7'd0;
      x_credit <= 2'd2;
      dy_credit <= 4'd8;
      x_return <= 1'b0;
      dy_return <= 1'b0;
      lead <= 2'd0;
    end else begin
      x_return <= cr_x;
      dy_return <= cr_dy;
      x_credit <= x_credit + {1'b0, x_return} - {1'b0, send & first_row & own_row};
      dy_credit <= dy_credit + {3'd0, dy_return} - {3'd0, send & beat_kind};
      if (send & ~beat_kind)
        x_feature <= x_feature + 6'd1;
      if (send & beat_kind)
        dy_feature <= dy_feature + 7'd1;
      lead <= lead + {1'b0, x_block_done} - {1'b0, dy_block_done};
    end

  // Bus registers, with the header coded by a free invert line
  reg       bc_valid;
  reg [7:0] bc_head;
  reg       bc_hinv;
  reg       part_rst_n;

  always @(posedge clk) begin
    bc_valid <= send;
    if (send) begin
      bc_head <= header ^ {8{invert}};
      bc_hinv <= invert;
    end
    part_rst_n <= ~rst;
  end

  // Partition, with the exposed nets
  wire       cr_x;
  wire       cr_dy;
  wire       decide;
  wire       dy_present;
  wire       drained;
  wire       pack_done;
  wire       run;
  wire       in_block;
  wire       window_end;
  wire       block_end;
  wire       next_new_block;
  wire       next_slot;
  wire [1:0] slot_full;
  wire       x_ready;
  wire       start;
  wire [3:0] dy_ready;
  wire [3:0] dy_held;
  wire [2:0] dy_credits;
  wire       window_end_s1;
  wire [4:0] window;
  wire       half;
  wire [2:0] group;
  wire [1:0] row;
  wire       read_slot;
  wire       write_slot;
  wire [2:0] rows_written;
  wire       x_write;
  wire       x_block_written;
  wire       dy_write;
  wire       rst_q;
  wire       bc_valid_q;

  wge_part u_part (
    .clk                          (clk),
    .rst_n                        (part_rst_n),
    .part_id                      (part_id),
    .bc_valid                     (bc_valid),
    .bc_data                      (128'd0),
    .bc_dinv                      (4'd0),
    .bc_head                      (bc_head),
    .bc_hinv                      (bc_hinv),
    .cr_x                         (cr_x),
    .cr_dy                        (cr_dy),
    .dr_rdy                       (),
    .dr_pull                      (dr_pull),
    .dr_valid                     (),
    .dr_data                      (),
    .test_mode                    (1'b0),
    .scan_en                      (1'b0),
    .scan_in                      (2'b00),
    .scan_out                     (),
    .\u_sequencer.decide          (decide),
    .\u_sequencer.dy_present      (dy_present),
    .\u_sequencer.drained         (drained),
    .\u_sequencer.pack_done       (pack_done),
    .\u_sequencer.run             (run),
    .\u_sequencer.in_block        (in_block),
    .\u_sequencer.window_end      (window_end),
    .\u_sequencer.block_end       (block_end),
    .\u_sequencer.next_new_block  (next_new_block),
    .\u_sequencer.next_slot       (next_slot),
    .\u_sequencer.slot_full       (slot_full),
    .\u_sequencer.x_ready         (x_ready),
    .\u_sequencer.start           (start),
    .\u_sequencer.dy_ready        (dy_ready),
    .\u_sequencer.dy_held         (dy_held),
    .\u_sequencer.dy_credits      (dy_credits),
    .\u_sequencer.window_end_s1   (window_end_s1),
    .\u_sequencer.window          (window),
    .\u_sequencer.half            (half),
    .\u_sequencer.group           (group),
    .\u_sequencer.row             (row),
    .\u_sequencer.read_slot       (read_slot),
    .\u_receiver.write_slot       (write_slot),
    .\u_receiver.rows_written     (rows_written),
    .x_write                      (x_write),
    .x_block_written              (x_block_written),
    .dy_write                     (dy_write),
    .rst_q                        (rst_q),
    .bc_valid_q                   (bc_valid_q)
  );

  // The new-block flag with the arms of its select swapped
  wire swapped_new_block = window_end ? ~in_block : block_end;
  wire swapped_start = decide & (~swapped_new_block | slot_full[next_slot]) & dy_present & drained & ~pack_done;

  // Checks once the reset has acted
  always @(*) begin
    if (settled) begin
      x_before_dy: assert (!(decide && next_new_block && dy_present) || slot_full[next_slot]);
      start_kept: assert (swapped_start == start);
    end
  end

  // A window starts, so the assumptions leave traffic possible
  always @(*) begin
    if (settled) begin
      window_started: cover (start);
    end
  end

  // Counts for the induction: blocks and dY beats as the top has sent them,
  // and as the partition has taken them
  reg [1:0] sent_dy_blocks;
  reg [1:0] taken_x_blocks;
  reg [1:0] ended_blocks;
  reg [8:0] taken_dy;

  always @(posedge clk)
    if (rst) begin
      sent_dy_blocks <= 2'd0;
      taken_x_blocks <= 2'd0;
      ended_blocks <= 2'd0;
      taken_dy <= 9'd0;
    end else begin
      if (dy_block_done)
        sent_dy_blocks <= sent_dy_blocks + 2'd1;
      if (x_block_written)
        taken_x_blocks <= taken_x_blocks + 2'd1;
      if (block_end)
        ended_blocks <= ended_blocks + 2'd1;
      if (dy_write)
        taken_dy <= taken_dy + 9'd1;
    end

  // Beats on the bus, not yet at the receiver
  wire [7:0] bus_head = bc_head ^ {8{bc_hinv}};
  wire       bus_dy = bc_valid & bus_head[7];
  wire       bus_own_row = bc_valid & ~bus_head[7] & (bus_head[5:3] == part_id);
  wire       bus_own_last = bus_own_row & (bus_head[2:0] == 3'd7);

  // Own X blocks sent whole and begun, and own rows sent in the current block
  wire [1:0] sent_x_blocks = sent_dy_blocks + lead + {1'b0, x_feature[5:3] > part_id};
  wire [1:0] begun_x_blocks = sent_x_blocks + {1'b0, (x_feature[5:3] == part_id) & (x_feature[2:0] != 3'd0)};
  wire [2:0] sent_rows = (x_feature[5:3] == part_id) ? x_feature[2:0] : 3'd0;

  wire [1:0] held_blocks = taken_x_blocks - ended_blocks;
  wire [8:0] consumed = {ended_blocks, 7'd0} + {1'b0, ({1'b0, window} + {5'd0, run}), 2'b00};
  wire [8:0] ready_count = taken_dy - consumed;
  wire [1:0] taken_lead = taken_x_blocks - taken_dy[8:7];

  // Reset sequence, cycle by cycle
  always @(*) begin
    if (boot <= 3'd5) begin
      reset_top: assert (part_rst_n == (boot < 3'd2));
      reset_bus: assert (boot == 3'd0 || !bc_valid);
    end
    if (boot <= 3'd4)
      reset_partition: assert (rst_q == (boot == 3'd0));
    if (boot != 3'd0 && boot <= 3'd5)
      reset_state_top: assert (x_feature == 6'd0 && dy_feature == 7'd0 && x_credit == 2'd2 && dy_credit == 4'd8
                               && !x_return && !dy_return && lead == 2'd0 && sent_dy_blocks == 2'd0
                               && taken_x_blocks == 2'd0 && ended_blocks == 2'd0 && taken_dy == 9'd0);
    if (boot != 3'd0 && boot <= 3'd3)
      reset_state_partition: assert (!run && !in_block && window == 5'd0 && !half && group == 3'd0 && row == 2'd0
                                     && !read_slot && slot_full == 2'd0 && dy_ready == 4'd0 && dy_held == 4'd0
                                     && dy_credits == 3'd0 && !cr_x && !cr_dy && !window_end_s1 && !write_slot
                                     && rows_written == 3'd0 && !bc_valid_q);
  end

  // Invariants that make the checks inductive
  always @(*) begin
    if (settled) begin
      // Top order and credits
      lead_range: assert (lead != 2'd3);
      x_started: assert (x_feature == 6'd0 || lead != 2'd2);
      dy_started: assert (dy_feature == 7'd0 || lead != 2'd0);
      x_credit_sum: assert ({2'd0, x_credit} + {3'd0, x_return} + {3'd0, cr_x} + {2'd0, begun_x_blocks - ended_blocks} == 4'd2);
      dy_credit_sum: assert ({2'd0, dy_credit} + {5'd0, dy_return} + {5'd0, cr_dy} + {3'd0, dy_credits} + {2'd0, dy_held}
                             + {5'd0, bus_dy} + {5'd0, dy_write} == 6'd8);

      // Beats in flight
      dy_in_flight: assert ({sent_dy_blocks, dy_feature} == taken_dy + {8'd0, bus_dy} + {8'd0, dy_write});
      x_in_flight: assert (sent_x_blocks == taken_x_blocks + {1'b0, bus_own_last} + {1'b0, x_block_written});
      rows_in_flight: assert (sent_rows == rows_written + {2'd0, bus_own_row} + {2'd0, x_write});

      // X slots
      slots_held: assert (held_blocks != 2'd3);
      slot_read: assert (slot_full[read_slot] == (held_blocks != 2'd0));
      slot_other: assert (slot_full[~read_slot] == (held_blocks == 2'd2));
      read_slot_count: assert (read_slot == ended_blocks[0]);
      write_slot_count: assert (write_slot == taken_x_blocks[0]);

      // dY entries
      dy_held_count: assert ({1'b0, dy_held} == {1'b0, dy_ready} + {2'd0, run, 2'b00} + {2'd0, window_end_s1, 2'b00});
      dy_ready_count: assert (ready_count == {5'd0, dy_ready});
      dy_after_x: assert (taken_lead != 2'd3 && (taken_dy[6:0] == 7'd0 || taken_lead != 2'd0));

      // Schedule position
      run_in_block: assert (!run || in_block);
      idle_position: assert (run || (row == 2'd0 && group == 3'd0 && !half));
      idle_window: assert (in_block || window == 5'd0);
    end
  end

endmodule
