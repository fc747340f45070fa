// Partition broadcast and credits

module wge_top_broadcast (
  input  wire         clk,
  input  wire         rst,

  input  wire         beat_valid,
  input  wire [127:0] beat_data,
  input  wire         beat_kind,
  input  wire         beat_last,
  output wire         beat_send,

  input  wire [7:0]   cr_x,
  input  wire [7:0]   cr_dy,

  output reg          bc_valid,
  output reg  [127:0] bc_data,
  output reg  [3:0]   bc_dinv,
  output reg  [7:0]   bc_head,
  output reg          bc_hinv,

  output wire         block_sent
);

  reg [7:0]  x_return;
  reg [7:0]  dy_return;
  reg [15:0] x_credit;
  reg [31:0] dy_credit;
  reg [5:0]  x_feature;
  reg [6:0]  dy_feature;

  // Credit pulses, registered on arrival
  always @(posedge clk) begin
    if (rst) begin
      x_return <= 8'd0;
      dy_return <= 8'd0;
    end else begin
      x_return <= cr_x;
      dy_return <= cr_dy;
    end
  end

  // Features follow from the beat order of each kind
  wire [7:0] header = beat_kind ? {1'b1, dy_feature} : {1'b0, beat_last, x_feature};
  wire       first_row = ~beat_kind & (x_feature[2:0] == 3'd0);
  wire [2:0] row_owner = x_feature[5:3];

  reg [7:0] x_ready;
  reg [7:0] dy_ready;
  integer p;

  always @(*) begin
    for (p = 0; p < 8; p = p + 1) begin
      x_ready[p] = (x_credit[2*p +: 2] != 2'd0);
      dy_ready[p] = (dy_credit[4*p +: 4] != 4'd0);
    end
  end

  wire credit_ok = beat_kind ? (&dy_ready) : (~first_row | x_ready[row_owner]);

  assign beat_send = beat_valid & credit_ok;
  assign block_sent = beat_send & beat_kind & (dy_feature == 7'd127);

  // Update the credit counters
  reg [15:0] x_credit_next;
  reg [31:0] dy_credit_next;

  always @(*) begin
    for (p = 0; p < 8; p = p + 1) begin
      x_credit_next[2*p +: 2] = x_credit[2*p +: 2] + {1'b0, x_return[p]} - {1'b0, beat_send & first_row & (row_owner == p[2:0])};
      dy_credit_next[4*p +: 4] = dy_credit[4*p +: 4] + {3'd0, dy_return[p]} - {3'd0, beat_send & beat_kind};
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      x_credit <= {8{2'd2}};
      dy_credit <= {8{4'd8}};
      x_feature <= 6'd0;
      dy_feature <= 7'd0;
    end else begin
      x_credit <= x_credit_next;
      dy_credit <= dy_credit_next;
      if (beat_send & beat_kind) begin
        dy_feature <= dy_feature + 7'd1;
      end
      if (beat_send & ~beat_kind) begin
        x_feature <= x_feature + 6'd1;
      end
    end
  end

  // Code each segment against the lines it leaves behind
  wire [127:0] data_next;
  wire [3:0]   dinv_next;
  wire [7:0]   head_next;
  wire         hinv_next;

  genvar g;

  generate
    for (g = 0; g < 4; g = g + 1) begin : g_segment
      wge_top_bus_invert #(.WIDTH(32)) u_encoder (
        .data        (beat_data[32*g +: 32]),
        .lines       (bc_data[32*g +: 32]),
        .invert      (bc_dinv[g]),
        .lines_next  (data_next[32*g +: 32]),
        .invert_next (dinv_next[g])
      );
    end
  endgenerate

  wge_top_bus_invert #(.WIDTH(8)) u_header_encoder (
    .data        (header),
    .lines       (bc_head),
    .invert      (bc_hinv),
    .lines_next  (head_next),
    .invert_next (hinv_next)
  );

  // Bus registers hold their lines while idle
  always @(posedge clk) begin
    if (rst) begin
      bc_valid <= 1'b0;
      bc_data <= 128'd0;
      bc_dinv <= 4'd0;
      bc_head <= 8'd0;
      bc_hinv <= 1'b0;
    end else begin
      bc_valid <= beat_send;
      if (beat_send) begin
        bc_data <= data_next;
        bc_dinv <= dinv_next;
        bc_head <= head_next;
        bc_hinv <= hinv_next;
      end
    end
  end

  // Checks
  wire reset_seen;

  wge_check_arm u_check_arm (
    .clk   (clk),
    .reset (rst),
    .armed (reset_seen)
  );

  // Credits stay within each partition's free space
  always @(posedge clk) begin
    if (reset_seen && !rst) begin
      for (p = 0; p < 8; p = p + 1) begin
        assert (x_credit[2*p +: 2] <= 2'd2);
        assert (dy_credit[4*p +: 4] <= 4'd8);
      end
    end
  end

  // Toggle bound of the bus coding: from one cycle to the next, the bus lines
  // toggle at most 16 of a data segment's 33, 4 of the header's 9 and 69 of
  // all 142 (the four segments, the header and bc_valid)
  reg [141:0] bus_before;
  reg [7:0]   bus_toggles;
  reg [7:0]   segment_toggles;
  integer     segment;
  integer     line;

  always @(posedge clk) begin
    if (reset_seen && !rst) begin
      bus_toggles = 8'd0;
      for (segment = 0; segment < 4; segment = segment + 1) begin
        segment_toggles = {7'd0, bc_dinv[segment] ^ bus_before[128 + segment]};
        for (line = 0; line < 32; line = line + 1) begin
          segment_toggles = segment_toggles + {7'd0, bc_data[32*segment + line] ^ bus_before[32*segment + line]};
        end
        assert (segment_toggles <= 8'd16);
        bus_toggles = bus_toggles + segment_toggles;
      end
      segment_toggles = {7'd0, bc_hinv ^ bus_before[140]};
      for (line = 0; line < 8; line = line + 1) begin
        segment_toggles = segment_toggles + {7'd0, bc_head[line] ^ bus_before[132 + line]};
      end
      assert (segment_toggles <= 8'd4);
      bus_toggles = bus_toggles + segment_toggles + {7'd0, bc_valid ^ bus_before[141]};
      assert (bus_toggles <= 8'd69);
    end
    bus_before <= {bc_valid, bc_hinv, bc_head, bc_dinv, bc_data};
  end

endmodule
