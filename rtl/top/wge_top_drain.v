// Drain scheduler and assembler

module wge_top_drain (
  input  wire          clk,
  input  wire          rst,
  input  wire          scan_en,

  input  wire [7:0]    dr_rdy,
  input  wire [7:0]    dr_valid,
  input  wire [1023:0] dr_data,
  output reg  [7:0]    dr_pull,

  output wire          drn_valid,
  input  wire          drn_ready,
  output reg  [255:0]  drn_data,
  output reg           drn_last,

  output wire          tile_done
);

  reg [7:0]    announce_q;
  reg [3:0]    pair_valid;
  reg [511:0]  pair_data;
  reg [1:0]    side_valid;
  reg [255:0]  side_data;

  reg [15:0]   announced;
  reg [3:0]    side_turn;
  reg [1:0]    pulled_last;
  reg [5:0]    outstanding;

  reg [1:0]    half;
  reg [3:0]    write_slot;
  reg [3:0]    read_slot;
  reg [5:0]    complete;
  wire [1023:0] stored_low;
  wire [1023:0] stored_high;

  reg          out_valid;
  reg          out_side;
  reg [9:0]    out_count;

  integer p;
  integer s;

  // Register each pair of neighbouring links on arrival
  // A link's data is 0 unless its valid is 1, and only one partition of a row
  // drives at a time, so an OR joins them. Pair q joins partitions 2q and 2q+1,
  // which lie side by side in one row. Its register sits between their pins,
  // so one 128-bit bus, not two, runs along the spine from each pair.
  always @(posedge clk) begin
    for (p = 0; p < 4; p = p + 1) begin
      pair_data[128*p +: 128] <= dr_data[256*p +: 128] | dr_data[256*p+128 +: 128];
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      announce_q <= 8'd0;
      pair_valid <= 4'd0;
    end else begin
      announce_q <= dr_rdy;
      for (p = 0; p < 4; p = p + 1) begin
        pair_valid[p] <= dr_valid[2*p] | dr_valid[2*p+1];
      end
    end
  end

  // Join the two pairs of each row into the side bus and register it
  // The north row is pairs 0 and 1 (partitions 0 to 3), the south row pairs 2 and 3.
  always @(posedge clk) begin
    side_data[127:0]   <= pair_data[127:0]   | pair_data[255:128];
    side_data[255:128] <= pair_data[383:256] | pair_data[511:384];
  end

  always @(posedge clk) begin
    if (rst) begin
      side_valid <= 2'b00;
    end else begin
      side_valid <= {pair_valid[2] | pair_valid[3], pair_valid[0] | pair_valid[1]};
    end
  end

  // Output register, loaded alternately from the north and south stores
  wire       out_free = ~out_valid | drn_ready;
  wire [2:0] head_complete = out_side ? complete[5:3] : complete[2:0];
  wire       out_load = out_free & (head_complete != 3'd0);
  wire [2:0] head_slot = {out_side, out_side ? read_slot[3:2] : read_slot[1:0]};
  wire [1:0] leaving = out_load ? (out_side ? 2'b10 : 2'b01) : 2'b00;

  // Free a slot for pulling one cycle after it leaves
  // drn_ready enters at the north edge and the pull registers sit in the spine, so the
  // slot count takes the registered leave to keep that path within one register stage.
  reg [1:0] left;

  always @(posedge clk) begin
    if (rst) begin
      left <= 2'b00;
    end else begin
      left <= leaving;
    end
  end

  // Pull in drain order, one beat per side every other cycle, with room for the beat
  reg [7:0] pull_next;
  reg [1:0] pull_side;
  reg [2:0] owner;

  always @(*) begin
    pull_next = 8'd0;
    pull_side = 2'b00;
    for (s = 0; s < 2; s = s + 1) begin
      owner = {s[0], side_turn[2*s +: 2]};
      if ((announced[2*owner +: 2] != 2'd0) & ~pulled_last[s] & ((outstanding[3*s +: 3] != 3'd4) | left[s])) begin
        pull_next[owner] = 1'b1;
        pull_side[s] = 1'b1;
      end
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      dr_pull <= 8'd0;
      announced <= 16'd0;
      side_turn <= 4'd0;
      pulled_last <= 2'b00;
      outstanding <= 6'd0;
    end else begin
      dr_pull <= pull_next;
      pulled_last <= pull_side;
      for (p = 0; p < 8; p = p + 1) begin
        announced[2*p +: 2] <= announced[2*p +: 2] + {1'b0, announce_q[p]} - {1'b0, pull_next[p]};
      end
      for (s = 0; s < 2; s = s + 1) begin
        side_turn[2*s +: 2] <= side_turn[2*s +: 2] + {1'b0, pull_side[s]};
        outstanding[3*s +: 3] <= outstanding[3*s +: 3] + {2'd0, pull_side[s]} - {2'd0, left[s]};
      end
    end
  end

  // Store each half-beat as it arrives, rows 0 to 3 first, behind one clock gate per half
  genvar g;

  generate
    for (g = 0; g < 8; g = g + 1) begin : g_store
      localparam integer SIDE = g / 4;
      localparam integer SLOT = g % 4;

      wire side_hit = side_valid[SIDE] & (write_slot[2*SIDE +: 2] == SLOT[1:0]);
      wire low_clk;
      wire high_clk;
      reg [127:0] low;
      reg [127:0] high;

      wge_clock_gate u_low_gate (
        .clk       (clk),
        .enable    ((side_hit & ~half[SIDE]) | rst),
        .scan_en   (scan_en),
        .gated_clk (low_clk)
      );

      wge_clock_gate u_high_gate (
        .clk       (clk),
        .enable    ((side_hit & half[SIDE]) | rst),
        .scan_en   (scan_en),
        .gated_clk (high_clk)
      );

      always @(posedge low_clk) begin
        low <= side_data[128*SIDE +: 128];
      end

      always @(posedge high_clk) begin
        high <= side_data[128*SIDE +: 128];
      end

      assign stored_low[128*g +: 128] = low;
      assign stored_high[128*g +: 128] = high;
    end
  endgenerate

  always @(posedge clk) begin
    if (rst) begin
      half <= 2'b00;
      write_slot <= 4'd0;
      read_slot <= 4'd0;
      complete <= 6'd0;
    end else begin
      for (s = 0; s < 2; s = s + 1) begin
        if (side_valid[s]) begin
          half[s] <= ~half[s];
        end
        if (side_valid[s] & half[s]) begin
          write_slot[2*s +: 2] <= write_slot[2*s +: 2] + 2'd1;
        end
        if (leaving[s]) begin
          read_slot[2*s +: 2] <= read_slot[2*s +: 2] + 2'd1;
        end
        complete[3*s +: 3] <= complete[3*s +: 3] + {2'd0, side_valid[s] & half[s]} - {2'd0, leaving[s]};
      end
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      out_side <= 1'b0;
      out_count <= 10'd0;
      drn_last <= 1'b0;
    end else begin
      if (out_load) begin
        out_valid <= 1'b1;
        out_side <= ~out_side;
        out_count <= out_count + 10'd1;
        drn_last <= (out_count == 10'd1023);
      end else if (drn_ready) begin
        out_valid <= 1'b0;
      end
    end
  end

  wire out_clk;

  wge_clock_gate u_out_gate (
    .clk       (clk),
    .enable    (out_load | rst),
    .scan_en   (scan_en),
    .gated_clk (out_clk)
  );

  always @(posedge out_clk) begin
    drn_data <= {stored_high[128*head_slot +: 128], stored_low[128*head_slot +: 128]};
  end

  assign drn_valid = out_valid;
  assign tile_done = out_valid & drn_ready & drn_last;

endmodule
